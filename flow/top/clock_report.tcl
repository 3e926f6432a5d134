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

# Offset of the top's mean flop arrival from the middle of each partition's
# flops at one corner, as a dict of instance names.
proc partition_clock_offsets {corner} {
  set block [ord::get_db_block]
  set arrivals [list]
  set partitions [list]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend partitions [list [$inst getName] [$master getName]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set arrival [clock_arrival [get_pins [$inst getName]/CLK] $corner]
      if {$arrival ne "" && [lindex $arrival 0] eq "clk"} {
        lappend arrivals [lindex $arrival 1]
      }
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set offsets [dict create]
  foreach entry $partitions {
    lassign $entry name master
    lassign [clock_edge [get_pins $name/clk] $corner] clock arrival slew
    set tables [view_insertion $::env(FLOW_ABSTRACTS)/${master}_[string tolower $corner].lib]
    set middle [expr {([table_value {*}[dict get $tables min] $slew] + [table_value {*}[dict get $tables max] $slew]) / 2.0}]
    set mean [view_mean_insertion $::env(FLOW_ABSTRACTS)/${master}_[string tolower $corner].clock $slew]
    dict set offsets $name [expr {$top_mean - $arrival - $mean}]
  }
  return $offsets
}

# PARTITION CLOCK BALANCE
# A partition whose flops come early on average is fed through buffers at its
# clock pin until the mean of its flops comes within half a buffer of the
# top's mean at SS, or for a partition in partition_early_limit until it is
# no longer early. A buffer at a pin only delays, so a partition that the
# builder leaves late stays so. Giving the top's own leaf buffers a buffer
# each ahead of them, to move the top's flops later instead, was tried: it
# moved them 46 ps and raised their skew from 28 to 60 ps.
proc balance_partition_clocks {estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set pass 0} {$pass < $::partition_delay_passes} {incr pass} {
    set added 0
    dict for {name offset} [partition_clock_offsets SS] {
      set limit [expr {$::partition_delay_step / 2.0}]
      if {[dict exists $::partition_early_limit $name]} {
        set limit [dict get $::partition_early_limit $name]
      }
      if {$offset <= $limit} {
        continue
      }
      set iterm [[$block findInst $name] findITerm clk]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $::partition_delay_cell -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      incr added
    }
    if {!$added} {
      break
    }
    estimate_parasitics $estimate
  }

  dict for {name offset} [partition_clock_offsets SS] {
    puts [format "CTS %s flops' mean %+.1f ps from the top's mean at SS" $name [expr {-$offset}]]
  }
}
