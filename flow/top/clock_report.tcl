# CLOCK TREE REPORT
# Arrival of the rising edge at each clock pin of the top, by corner: the
# top's flops by clock, the clock gates, and the partitions' clock pins. A
# partition pin is also given with the delay inside the partition, from the
# min and max_clock_tree_path arcs of its timing view at the pin's slew, so
# that its flops can be set beside the top's.

# Arrival of the rising edge at a pin, and the clock that brings it.
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# The same with the slew at the pin.
proc clock_edge {pin corner} {
  set arrival [clock_arrival $pin $corner]
  if {$arrival eq ""} {
    return ""
  }
  sta::redirect_string_begin
  report_checks -scenes $corner -path_delay max -through $pin -format full -fields slew -digits 2
  set path [sta::redirect_string_end]
  set slew 0.0
  foreach line [split $path \n] {
    if {[string match "*[get_full_name $pin] (*" $line] && [regexp {^\s*([0-9.]+)\s} $line -> value]} {
      set slew $value
      break
    }
  }
  return [list {*}$arrival $slew]
}

# Linear look-up in a one-dimensional Liberty table.
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Rising min and max_clock_tree_path tables of a view's clk pin.
proc view_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set tables [dict create]
  foreach kind {min max} {
    set arc [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $arc $text -> template values]} {
      fatal "$file has no ${kind}_clock_tree_path arc"
    }
    set table [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $table $text -> index]} {
      fatal "$file has no template $template"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

# A partition's mean flop arrival behind its clock pin at a slew, from the
# insertion table written with its views.
proc view_mean_insertion {file slew} {
  if {![file exists $file]} {
    fatal "$file is missing: the partition's views hold no clock insertion"
  }
  set handle [open $file]
  set slews [list]
  set means [list]
  foreach line [split [read $handle] \n] {
    if {[regexp {slew_ps ([0-9.]+) .* mean_ps ([-0-9.]+)} $line -> x y]} {
      lappend slews $x
      lappend means $y
    }
  }
  close $handle
  if {[llength $slews] < 2} {
    fatal "$file has no insertion table"
  }
  return [table_value $slews $means $slew]
}

# A partition's flop count, from the insertion table written with its views.
proc view_flop_count {file} {
  if {![file exists $file]} {
    fatal "$file is missing: the partition's views hold no clock insertion"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {flops ([0-9]+)} $text -> count] || $count == 0} {
    fatal "$file gives no flop count"
  }
  return $count
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  format "%5d pins  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $count $low $mean $high [expr {$high - $low}]
}

proc report_clock_tree {file} {
  set block [ord::get_db_block]
  set flops [list]
  set gates [list]
  set partitions [list]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend partitions [list [$inst getName] [$master getName]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates [$inst getName]/CLK
    } elseif {[$master isSequential]} {
      lappend flops [$inst getName]/CLK
    }
  }

  set ::clock_tree_arrivals [dict create]
  set handle [open $file w]
  foreach corner $::corners {
    puts $handle "corner $corner"
    set groups [dict create]
    foreach name $flops {
      set edge [clock_edge [get_pins $name] $corner]
      if {$edge ne ""} {
        dict lappend groups "flops on [lindex $edge 0]" [lindex $edge 1]
      }
    }
    foreach name $gates {
      set edge [clock_edge [get_pins $name] $corner]
      if {$edge ne ""} {
        dict lappend groups "gates on [lindex $edge 0]" [lindex $edge 1]
      }
    }
    dict for {group values} $groups {
      puts $handle [format "  %-18s %s" $group [summary $values]]
      dict set ::clock_tree_arrivals $corner $group $values
    }

    set top_flops [dict get $groups "flops on clk"]
    set top_mean [expr {[tcl::mathop::+ {*}$top_flops] / double([llength $top_flops])}]
    foreach entry [lsort -index 0 $partitions] {
      lassign $entry name master
      set view $::env(FLOW_ABSTRACTS)/${master}_[string tolower $corner].lib
      set edge [clock_edge [get_pins $name/clk] $corner]
      if {$edge eq ""} {
        fatal "no clock arrives at $name/clk at $corner"
      }
      lassign $edge clock arrival slew
      set tables [view_insertion $view]
      set inside_min [table_value {*}[dict get $tables min] $slew]
      set inside_max [table_value {*}[dict get $tables max] $slew]
      puts $handle [format "  partition %-8s pin %6.1f ps (slew %5.1f), inside %6.1f to %6.1f, its flops %6.1f to %6.1f, top flop mean %+6.1f from their middle" \
        $name $arrival $slew $inside_min $inside_max [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}] \
        [expr {$top_mean - $arrival - ($inside_min + $inside_max) / 2.0}]]
      dict lappend ::clock_tree_arrivals $corner partitions [list $name $arrival $inside_min $inside_max]
    }
  }
  close $handle
}

# Mean clock arrival over the top's own flops on clk at one corner.
proc top_flop_mean {corner} {
  set arrivals [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] $corner]
    if {$arrival ne "" && [lindex $arrival 0] eq "clk"} {
      lappend arrivals [lindex $arrival 1]
    }
  }
  set ::top_flop_count [llength $arrivals]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# How late a partition's mean flop arrival lies after a given mean of the
# top's flops, with the slew at its clock pin.
proc partition_lateness {name corner top_mean} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  lassign [clock_edge [get_pins $name/clk] $corner] clock arrival slew
  set mean [view_mean_insertion $::env(FLOW_ABSTRACTS)/[$master getName]_[string tolower $corner].clock $slew]
  return [list [expr {$arrival + $mean - $top_mean}] $slew]
}

# Buffers that feed a partition's clock pin alone, from the pin upwards.
proc partition_clock_chain {name} {
  set chain [list]
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# PARTITION CLOCK BALANCE
# The tree builder balances a partition's pin on the middle of its view's
# clock-tree arcs, while most of its flops sit behind clock gates and come
# later. Left so, the partitions' means lay from 9 ps early to 28 ps late
# against the top's at SS, and the top's mean 10.3 ps before the block's.
# The buffers that feed one partition's pin alone are sized here, and one is
# added or taken out where sizes cannot reach, until the partition's mean
# lies near its target after the top's at every corner of the session:
# partition_clock_target at SS, partition_clock_target_ff at FF. Sized at SS
# alone, weak buffers (BUFx3, BUFx4 at a slew of 21 ps) met the SS target and
# left banks up to 26 ps early at FF, and the top's mean 12.1 ps after the
# block's there. A whole buffer more or less moved a partition by about
# 30 ps (partition_clock_step); sizes move it by a few.
proc partition_clock_target {name corner} {
  if {$corner eq "FF"} {
    return [dict get $::partition_clock_target_ff $name]
  }
  return [dict get $::partition_clock_target $name]
}

# The worst distance from the targets over the corners, and the mean signed
# error, which tells whether a buffer is missing or one too many.
proc partition_clock_score {name top_means} {
  set score 0.0
  set errors [list]
  foreach corner $::corners {
    lassign [partition_lateness $name $corner [dict get $top_means $corner]] late slew
    set error [expr {$late - [partition_clock_target $name $corner]}]
    lappend errors $error
    set score [expr {max($score, abs($error))}]
    if {$slew > $::partition_clock_slew} {
      set score [expr {$score + 1000.0}]
    }
  }
  return [list $score [expr {[tcl::mathop::+ {*}$errors] / double([llength $errors])}]]
}

proc size_partition_chain {name top_means} {
  set best [partition_clock_score $name $top_means]
  for {set round 0} {$round < 2} {incr round} {
    set changed 0
    foreach inst [partition_clock_chain $name] {
      set instance [$inst getName]
      set kept [[$inst getMaster] getName]
      foreach cell $::partition_clock_sizes {
        if {$cell eq $kept} {
          continue
        }
        replace_cell $instance $cell
        set trial [partition_clock_score $name $top_means]
        if {[lindex $trial 0] < [lindex $best 0] - 0.05} {
          set best $trial
          set kept $cell
          set changed 1
        }
      }
      replace_cell $instance $kept
    }
    if {!$changed} {
      break
    }
  }
  return $best
}

proc balance_partition_clocks {estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_means [dict create]
  foreach corner $::corners {
    dict set top_means $corner [top_flop_mean $corner]
  }
  set partitions [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getName]
    }
  }
  foreach name [lsort $partitions] {
    for {set pass 0} {$pass < 4} {incr pass} {
      if {![llength [partition_clock_chain $name]]} {
        set best [list 1e9 -1e9]
      } else {
        set best [size_partition_chain $name $top_means]
      }
      lassign $best score error
      if {$score <= $::partition_clock_tolerance} {
        break
      }
      if {$error < -$::partition_clock_step / 2.0} {
        set iterm [[$block findInst $name] findITerm clk]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell [lindex $::partition_clock_sizes 0] -load_pins [get_pins $name/clk] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]] \
          -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        puts "CTS $name: a buffer is added ahead of its clock pin"
      } elseif {$error > $::partition_clock_step / 2.0} {
        set added [list]
        foreach inst [partition_clock_chain $name] {
          if {[string match ${name}_clock_delay* [$inst getName]]} {
            lappend added [$inst getName]
          }
        }
        if {![llength $added]} {
          break
        }
        remove_buffers [lindex $added 0]
        puts "CTS $name: the added buffer [lindex $added 0] is taken out"
      } else {
        break
      }
      estimate_parasitics $estimate
    }
  }
  estimate_parasitics $estimate

  foreach corner $::corners {
    set top_mean [top_flop_mean $corner]
    set weighted [expr {$top_mean * $::top_flop_count}]
    set count $::top_flop_count
    foreach name [lsort $partitions] {
      set master [[[$block findInst $name] getMaster] getName]
      lassign [partition_lateness $name $corner $top_mean] late slew
      set flops [view_flop_count $::env(FLOW_ABSTRACTS)/${master}_[string tolower $corner].clock]
      set weighted [expr {$weighted + $flops * ($top_mean + $late)}]
      incr count $flops
      set cells [lmap inst [partition_clock_chain $name] {[$inst getMaster] getName}]
      puts [format "CTS %s %s flops' mean %+.1f ps from the top's mean (slew %.1f ps), fed by %s" $corner $name $late $slew [join $cells ", "]]
    }
    puts [format "CTS %s top's mean %+.1f ps from the block's" $corner [expr {$top_mean - $weighted / $count}]]
  }
}
