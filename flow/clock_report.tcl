# CLOCK TREE REPORT
# Arrival of the rising clock edge at every clock pin of the tree, measured
# by the timer at each corner: flops, clock gates and macros apart, and the
# flops also by the number of tree cells between them and the clk port.

proc clock_pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Tree cells between a clock pin and the port.
proc clock_pin_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    incr depth
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $depth
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  format "%5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" $count $low $mean $high [expr {$high - $low}]
}

proc report_clock_tree {file corners} {
  set block [ord::get_db_block]
  set groups [dict create flops {} gates {} macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match ICG* $name]} {
      set kind gates
    } elseif {[$master isSequential]} {
      set kind flops
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin_name [$mterm getName]
      if {$kind eq "macros" ? $pin_name in $::macro_clock_pins : $pin_name eq "CLK"} {
        dict lappend groups $kind $iterm
      }
    }
  }

  set ::clock_tree_arrivals [dict create]
  set handle [open $file w]
  set buffers 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match ram_clock* [$inst getName]]} {
      incr buffers
    }
  }
  puts $handle "tree cells $buffers"
  foreach corner $corners {
    puts $handle "corner $corner"
    set by_depth [dict create]
    dict for {kind iterms} $groups {
      set values {}
      foreach iterm $iterms {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [clock_pin_arrival $pin $corner]
        if {$arrival eq ""} {
          continue
        }
        lappend values $arrival
        if {$kind eq "flops"} {
          dict lappend by_depth [clock_pin_depth $iterm] $arrival
        }
        if {$kind eq "macros"} {
          puts $handle [format "  macro %-36s %6.1f ps" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival]
        }
      }
      puts $handle [format "  %-7s %s" $kind [summary $values]]
      dict set ::clock_tree_arrivals $corner $kind $values
    }
    foreach depth [lsort -integer [dict keys $by_depth]] {
      puts $handle [format "  flops %2d cells deep: %s" $depth [summary [dict get $by_depth $depth]]]
    }
  }
  close $handle
}
