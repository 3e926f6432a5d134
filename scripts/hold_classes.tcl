# HOLD BUFFER CLASSES
# Run by the router's shell with a level's flow settings (FLOW_CORNERS="SS FF").
# Reads the final database and its extraction, then follows every hold buffer
# (an instance named holdN) forward through other hold buffers to the pins
# where its chain ends. Each chain end is timed at FF (worst hold path through
# it) and classed as:
#   scan input      the path ends on a flop's SI pin
#   port            the path ends on an output port
#   flop behind a port  it ends on a flop or macro data pin and starts at an input port
#   flop inside     it ends on a flop or macro data pin and starts at a flop
#   scan enable     it ends on an SE pin, untimed in functional mode
#   untimed         no functional hold path passes its end (shift paths only)
# A buffer counts in the class of the first chain end that it reaches. For
# each class: buffers, chain ends, the hold delay that the chain adds
# (its buffers' cell delays on the path), the slack left, the hold the path
# needed without the chain (chain delay less slack), and the launch and
# capture clock arrivals (propagated clock network delay; for a port, the
# latency that its delay is counted from).
# Writes CLASS lines to stdout and one line a chain end to HOLD_CLASSES_OUT.

if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne "rme_top"} {
  source $::env(FLOW_DIR)/common.tcl
} else {
  source $::env(FLOW_DIR)/top/common.tcl
}
read_db $build/final/final.odb
read_spef $build/final/$level.spef
read_built_constraints $::env(FLOW_SDC)

set ff_scene FF
if {[lsearch -exact $corners $ff_scene] < 0} {
  fatal "hold_classes needs corner FF loaded, not $corners"
}
set out_file $::env(HOLD_CLASSES_OUT)

set block [ord::get_db_block]
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}

# Loads of each hold buffer's output net.
set ends_of [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
}
if {$hold_count == 0} {
  fatal "no hold buffers in the final database"
}

# Walk forward from a hold buffer to the first non-hold loads.
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set net ""
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set load [$pin getInst]
      if {[is_hold $load]} {
        lappend todo $load
      } else {
        lappend ends "[$load getName]/[[$pin getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  return $ends
}

# Time one chain end at one corner: the worst hold path through it.
proc time_end_at {pin_name scene} {
  if {[string first / $pin_name] < 0} {
    set object [get_ports $pin_name]
  } else {
    set object [get_pins $pin_name]
  }
  sta::redirect_string_begin
  report_checks -path_delay min -through $object -scenes $scene -format full_clock -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_text]} {
    return ""
  }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    fatal "no slack read at $pin_name ($scene)"
  }
  # The path's lines: delay, time, edge, pin, cell. The last data pin before
  # the arrival time is the endpoint; clock network pins come before the
  # first data pin and after the arrival.
  set body [lindex [split $text "\n"] 0]
  set arrival_at [string first "data arrival time" $text]
  set data_text [string range $text 0 $arrival_at]
  set end_pin ""
  set chain 0.0
  set lines [split $data_text \n]
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> incr pin cell]} {
      set end_pin $pin
      set parts [split $pin /]
      if {[llength $parts] >= 2 && [regexp {^hold[0-9]+$} [lindex $parts end-1]] && [lindex $parts end] eq "Y"} {
        set chain [expr {$chain + $incr}]
      }
    }
  }
  # Clock arrivals: the pin line just before "input external delay" or the
  # launch flop's clock pin, and the capture flop's clock pin after the
  # arrival time.
  set launch ""
  set capture ""
  set previous ""
  foreach line $lines {
    if {[string match "*input external delay*" $line] || [regexp {/CLK \(} $line]} {
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)} $previous -> time] && [string match "*input external delay*" $line]} {
        set launch $time
      } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\^\s+\S+/CLK} $line -> time]} {
        set launch $time
      }
      if {$launch ne ""} {
        break
      }
    }
    set previous $line
  }
  foreach line [split [string range $text $arrival_at end] \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\^\s+\S+/(CLK|clk|rclk|wclk) \(} $line -> time]} {
      set capture $time
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+output external delay} $line -> time]} {
      set capture $time
    }
  }
  return [dict create start $start start_kind [expr {[string match "input port*" $start_text] ? "port" : "flop"}] \
    end $end_pin slack $slack chain $chain launch $launch capture $capture]
}

proc time_end {pin_name} {
  set ff [time_end_at $pin_name FF]
  set ss [time_end_at $pin_name SS]
  if {$ff eq "" || $ss eq ""} {
    return ""
  }
  dict set ff slack_ss [dict get $ss slack]
  dict set ff chain_ss [dict get $ss chain]
  return $ff
}

set stream [open $out_file w]
puts $stream "end\tclass\tbuffers\tstart\tendpoint\tslack_ff_ps\tchain_ff_ps\tneeded_ff_ps\tlaunch_ff_ps\tcapture_ff_ps\tslack_ss_ps\tchain_ss_ps\tneeded_ss_ps"
set timed [dict create]
set class_of_buffer [dict create]
set ends_by_class [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set ends [chain_ends $inst]
  if {![llength $ends]} {
    fatal "hold buffer [$inst getName] drives nothing"
  }
  set end [lindex $ends 0]
  if {![dict exists $timed $end]} {
    set timing [time_end $end]
    if {$timing eq ""} {
      # Functional mode holds scan_en by case analysis and has no hold check
      # from the asynchronous resets, so no path reaches these in this mode;
      # the flow repaired them with the constant lifted.
      set class [expr {[regexp {/SE$} $end] ? "scan enable" : "untimed"}]
      set timing [dict create start "" end $end slack 0 launch "" capture "" chain 0.0 slack_ss 0 chain_ss 0.0 start_kind "" class $class buffers 0]
      dict set timed $end $timing
    }
  }
  if {![dict exists $timed $end]} {
    set endpoint [dict get $timing end]
    if {[regexp {/SI$} $endpoint]} {
      set class "scan input"
    } elseif {[string first / $endpoint] < 0} {
      set class "port"
    } elseif {[dict get $timing start_kind] eq "port"} {
      set class "flop behind a port"
    } else {
      set class "flop inside"
    }
    dict set timing class $class
    dict set timing buffers 0
    dict set timed $end $timing
  }
  dict set timed $end buffers [expr {[dict get $timed $end buffers] + 1}]
  dict set class_of_buffer [$inst getName] [dict get $timed $end class]
}

set totals [dict create]
dict for {chain_end timing} $timed {
  foreach key {class buffers start end slack chain launch capture slack_ss chain_ss} {
    set $key [dict get $timing $key]
  }
  if {$slack eq ""} {
    fatal "no hold slack read at $chain_end"
  }
  set needed [expr {$chain - $slack}]
  set needed_ss [expr {$chain_ss - $slack_ss}]
  puts $stream [join [list $chain_end $class $buffers $start $end $slack [format %.2f $chain] [format %.2f $needed] $launch $capture $slack_ss [format %.2f $chain_ss] [format %.2f $needed_ss]] \t]
  foreach key {buffers ends needed needed_ss launch capture} value [list $buffers 1 $needed $needed_ss $launch $capture] {
    if {$value eq ""} {
      continue
    }
    foreach suffix {"" "#"} addend [list $value 1] {
      set name "$class/$key$suffix"
      if {![dict exists $totals $name]} {
        dict set totals $name 0.0
      }
      dict set totals $name [expr {[dict get $totals $name] + $addend}]
    }
  }
}
close $stream

proc class_mean {class key} {
  if {![dict exists $::totals "$class/$key#"]} {
    return "   n/a"
  }
  return [format %6.1f [expr {[dict get $::totals "$class/$key"] / [dict get $::totals "$class/$key#"]}]]
}

puts [format "CLASS %s: %d hold buffers, %d chain ends" $level $hold_count [dict size $timed]]
foreach class {"scan input" "flop behind a port" "flop inside" "port" "scan enable" "untimed"} {
  if {![dict exists $totals "$class/ends"]} {
    puts [format "CLASS %-18s %6d buffers %5d ends" $class 0 0]
    continue
  }
  puts [format "CLASS %-18s %6d buffers %5d ends  needed FF %s SS %s ps  launch %s capture %s ps at FF (means)" \
    $class [expr {int([dict get $totals "$class/buffers"])}] [expr {int([dict get $totals "$class/ends"])}] \
    [class_mean $class needed] [class_mean $class needed_ss] [class_mean $class launch] [class_mean $class capture]]
}
