# SETTINGS
proc fatal {message} {
  puts stderr "ERROR: $message"
  exit 1
}
foreach name {VIEWS_LEVEL VIEWS_CORNER VIEWS_PLATFORM VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_MACROS VIEWS_SLEWS VIEWS_TIMING} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fatal "$name is not set"
  }
}
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  fatal "SDC_NO_DRIVERS must be set, as for the timing views"
}
set level $::env(VIEWS_LEVEL)
set corner [string toupper $::env(VIEWS_CORNER)]
set platform $::env(VIEWS_PLATFORM)
set macros $::env(VIEWS_MACROS)
set slews $::env(VIEWS_SLEWS)

# LIBRARIES
# Every Vt of the corner, as in the flow's sessions. The kit has two SIMPLE
# RVT FF files, and the first in name order is the one the views were made
# with.
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      fatal "no $group $flavour Liberty at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
if {[catch {read_verilog $::env(VIEWS_NETLIST)} message] || [catch {link_design $level} message]} {
  fatal "netlist: $message"
}
# The SDC is read before the clock is propagated, so its port budgets carry
# no reference pin, and they can be replaced below.
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
  fatal "constraints: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(VIEWS_SPEF)} message]} {
  fatal "parasitics: $message"
}

if {[llength [all_clocks]] != 1} {
  fatal "expected one clock, found [llength [all_clocks]]"
}
set clock [lindex [all_clocks] 0]
if {[lindex [$clock waveform] 0] != 0} {
  fatal "the clock's first edge is not at 0"
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fatal "the time unit is not 1 ps"
}
set period [expr {[$clock period] * 1e12}]

# PORT CONDITIONS
# Every data input is timed from 0 at the clock edge and every output
# against 0, so that a margin is read off the port's slack. The views leave
# clock uncertainty to the level that reads them, so it is taken out here.
set clock_ports {}
set data_inputs {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::find_pin [get_full_name $port]]]} {
    lappend clock_ports $port
  } else {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

proc macro_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  expr {[get_property [$pin instance] ref_name] in $::macros}
}

proc write_arrivals {out kind slew} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {!$::reach($name)} {
      continue
    }
    set line "arrival $kind $slew $name"
    foreach side {max min} {
      foreach rf {rise fall} {
        set path_end [lindex [find_timing_paths -${rf}_to $port -path_delay $side] 0]
        if {$path_end eq ""} {
          append line " ${side}_$rf none"
        } else {
          append line [format " %s_%s %.3f" $side $rf [expr {[$path_end data_arrival_time] * 1e12}]]
        }
      }
    }
    puts $out $line
  }
}

set out [open $::env(VIEWS_TIMING).new w]
puts $out "level $level"
puts $out "corner $corner"
puts $out "period [format %.3f $period]"
puts $out "clock [get_full_name $clock] [get_full_name $clock_ports]"
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $text -> unannotated] || ![regexp {Found (\d+) partially} $text -> partial]} {
  fatal "no parasitic annotation summary"
}
puts $out "unannotated $unannotated $partial"

# PORT CONES
# The registers or macros each port reaches, through enabled arcs, so that
# a port under case analysis has none.
foreach port $data_inputs {
  set name [get_full_name $port]
  set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  set macro 0
  set feed 0
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      set feed 1
    } elseif {[macro_pin $pin]} {
      set macro 1
    }
  }
  set reach($name) [llength $ends]
  puts $out "input $name ends [llength $ends] macro $macro feed $feed"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set starts [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  set macro 0
  set feed 0
  foreach pin $starts {
    if {[$pin is_top_level_port]} {
      set feed 1
    } elseif {[macro_pin $pin]} {
      set macro 1
    }
  }
  set reach($name) [llength $starts]
  puts $out "output $name starts [llength $starts] macro $macro feed $feed\
    load [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]"
}

# MARGINS AND ARRIVALS
# Setup is the period less the worst setup slack from the port, hold the
# negated hold slack, so both count from the clock edge at the clk port as
# the view's constraint tables do.
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  puts $out "slew $slew [format %.3f [get_property [lindex $clock_ports 0] slew_max_rise]]"
  foreach port $data_inputs {
    set name [get_full_name $port]
    if {!$reach($name)} {
      continue
    }
    set line "margin $slew $name"
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]
      if {abs($setup) > 1e6 || abs($hold) > 1e6} {
        append line " setup_$rf none hold_$rf none"
      } else {
        append line [format " setup_%s %.3f hold_%s %.3f" $rf [expr {$period - $setup}] $rf [expr {-$hold}]]
      }
    }
    puts $out $line
  }
  write_arrivals $out derated $slew
}

# A view's clock-to-output arcs are delay arcs, which the reading level
# derates again with its own OCV factors, so they are also timed here
# without derates. Setup and hold are check arcs, which keep the derates.
unset_timing_derate
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  write_arrivals $out nominal $slew
}
puts $out "end"
close $out
file rename -force $::env(VIEWS_TIMING).new $::env(VIEWS_TIMING)
puts "VIEWS $level $corner timing of [llength $data_inputs] inputs and [llength [all_outputs]] outputs at slews $slews"
