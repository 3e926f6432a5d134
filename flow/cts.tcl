source $::env(FLOW_DIR)/common.tcl
source $flow_dir/clock_report.tcl
read_db $build/place/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/cts
file mkdir $reports

# CONSTRAINTS
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use [concat $::env(FLOW_DONT_USE) {ICG* DFF* SDF* *_SL}]

# SRAM CLOCK GATES
# Every macro clock pin has a clock gate of its own. The gates' clock inputs
# are taken off the clock before the tree is built. Left on, the builder
# balances the macros against the flops, and their 50 ps hold would then need
# delay cells on every address and data input.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set ram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      fatal "macro [$inst getName] has no clock pin $name on a net"
    }
    set gate [net_driver [$pin getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      fatal "clock pin $name of macro [$inst getName] is not driven by a clock gate"
    }
    if {[llength [[$pin getNet] getITerms]] != 2} {
      fatal "clock gate [$gate getName] drives more than [$inst getName]/$name"
    }
    set clock_input [$gate findITerm CLK]
    lappend ram_gates [list $pin $gate [[$clock_input getNet] getName]]
    $clock_input disconnect
  }
}
puts "CTS the clock gates of [llength $ram_gates] macro clock pins taken off the tree"

# CLOCK TREE
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement
puts [format "STAGE clock tree at %d s" [expr {[clock seconds] - $stage_start}]]

# SRAM CLOCK TAPS
# Each macro clock pin gets a buffer beside it, since its 25 fF load is too
# much for the clock gate, and the gate stands next to the buffer, fed from a
# net of the tree. Up to eight nets are timed, and the one that brings the
# pin closest to the mean flop arrival less the lead is kept.
report_clock_tree $reports/tree_before_taps.rpt SS
set flop_arrivals [dict get $::clock_tree_arrivals SS flops]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / double([llength $flop_arrivals])}]
set target [expr {$flop_mean - $ram_clock_lead}]

# Nets of the tree below a root net, through buffers only, so that no tap
# inverts the clock or hangs behind another gate.
proc tree_nets {root} {
  set found [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$pin isInputSignal] && [string match BUF* [$master getName]]} {
          set out [[$pin getInst] findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    lappend found {*}$next
    set frontier $next
  }
  return $found
}

# Arrival of a net's driver, or of the port for the root net.
proc net_arrival {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [clock_pin_arrival [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] SS]
    }
  }
  return 0.0
}

set ram_master [[ord::get_db] findMaster $ram_clock_buffer]
set index 0
foreach entry $ram_gates {
  lassign $entry pin gate root_name
  set macro_name [[$pin getInst] getName]
  set pin_name [[$pin getMTerm] getName]

  # Buffer beside the pin and the gate beside the buffer, inside the core.
  set box [$pin getBBox]
  set step [expr {round(3.0 * $dbu) * ([$box xCenter] < [[$block getCoreArea] xCenter] ? 1 : -1)}]
  set buffer [odb::dbInst_create $block $ram_master ram_clock_buffer_$index]
  $buffer setLocation [expr {[$box xCenter] + $step}] [$box yCenter]
  $buffer setPlacementStatus PLACED
  set gated [$pin getNet]
  $pin disconnect
  set tap [odb::dbNet_create $block ram_clock_$index]
  $tap setSigType CLOCK
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $tap
  $pin connect $tap
  $gate setLocation [expr {[$box xCenter] + 2 * $step}] [$box yCenter]
  $gate setPlacementStatus PLACED
  set clock_pin [sta::find_pin "$macro_name/$pin_name"]
  set input [$gate findITerm CLK]

  set arrivals {}
  foreach net [tree_nets [$block findNet $root_name]] {
    set arrival [net_arrival $net]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival $net]
    }
  }

  # The delay from the driver of the chosen net to the macro pin is learnt
  # from each net that is timed, and the next net is picked with it.
  set offset 70.0
  set best ""
  for {set trial 0} {$trial < 8 && [llength $arrivals]} {incr trial} {
    set ranked [lsort -real -index 0 [lmap item $arrivals {
      list [expr {abs([lindex $item 0] + $offset - $target)}] {*}$item
    }]]
    lassign [lindex $ranked 0] -> driver_arrival net
    set arrivals [lmap item [lrange $ranked 1 end] {lrange $item 1 2}]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_pin_arrival $clock_pin SS]
    set offset [expr {$arrival - $driver_arrival}]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  puts [format "CTS %s/%s clocked through %s from %s at %.1f ps (flop mean %.1f, target %.1f)" \
    $macro_name $pin_name [$gate getName] [[lindex $best 1] getName] [lindex $best 0] $flop_mean $target]
  incr index
}
global_connect
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets now count from the mean flop arrival, so the constraints are
# read again with the tree built.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
repair_scan_enable
repair_design
set_opt_config -area_per_period $area_per_period
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack_cmd max] < 0} {
  puts "REPAIR setup still fails, so SLVT is freed for a second pass"
  # Freeing SLVT must not free its fractional-drive cells, which stay barred.
  unset_dont_use *_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
  repair_timing -setup -setup_margin $setup_margin
}

# LATE CLOCK GATES
swap_late_clock_gates -placement $setup_margin

# Hold repair keeps the setup margin in hand. Without it, the input paths
# that need hold buffers (a minimum input delay of 0 against gated flops)
# were padded to within 1 ps of setup, and sign-off read -3 to -5 ps.
guard_port_hold 1
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
guard_port_hold 0

# SHIFT PATHS
# SI pins are timed in both modes, since a constant on SE leaves their hold
# check in place. With scan_en free the paths from scan_en are timed too, and
# they get a smaller margin of their own.
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $shift_hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports scan_en]
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# REPORTS
report_clock_tree $reports/tree.rpt $corners
report_corner_slacks
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths_hold.rpt
report_design_area > $reports/area.rpt
report_electrical $reports/electrical.rpt

save_stage cts
