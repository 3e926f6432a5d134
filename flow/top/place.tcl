source $::env(FLOW_DIR)/top/common.tcl
read_db $build/scan/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reports $build/place
file mkdir $reports

source $flow_dir/top/spine.tcl

# CONSTRAINTS
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}
set_opt_config -default_max_fanout $max_fanout

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
puts [format "STAGE global placement at %d s" [expr {[clock seconds] - $stage_start}]]

source $flow_dir/top/scan_stitch.tcl

# SPINE NETS
# A net whose pins lie further apart than spine_span runs along a band or
# over the partitions, where the top has only M6 and M7. Such nets get that
# layer range, which the estimates, the repairs and the router all follow;
# the rest keep the platform's signal wire RC.
set clock_nets [sta::find_all_clk_nets]
set spine_nets [list]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [sta::db_net_to_sta $net] in $clock_nets} {
    continue
  }
  set xs [list]
  set ys [list]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > $spine_span * $dbu} {
    lappend spine_nets [sta::db_net_to_sta $net]
  }
}
set_net_routing -layers $spine_layers $spine_nets
puts "SPINE [llength $spine_nets] nets longer than $spine_span um route on $spine_layers"

# CONSTRAINT CHECKS
# Every endpoint must be constrained, now that the scan ports drive flops.
# The synchronizers' first stages are bounded by the set_max_delay from the
# asynchronous reset pins, which this check does not count, so only their D
# pins may be listed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set unexpected [list]
foreach line [split $findings \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] || [string match *sync_stage1*/D $line]} {
    continue
  }
  lappend unexpected $line
}
if {[llength $unexpected]} {
  puts $findings
  fatal "the constraints leave endpoints unconstrained or clocks undefined (see above)"
}

# TIMING REPAIR
# Ideal clocks at the slow corner; the SDC carries derates and uncertainty.
# Long wires get repeaters every repeater_distance, and scan_en, which the
# functional mode holds at 0, gets its buffer tree here too.
estimate_parasitics -placement
repair_design -max_wire_length $repeater_distance -case_ports
repair_timing -setup -setup_margin 0
if {[sta::worst_slack_cmd max] < 0} {
  puts "REPAIR setup still fails, so SLVT is freed for a second pass"
  unset_dont_use *_SL
  repair_timing -setup -setup_margin 0
}
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "STAGE detailed placement at %d s" [expr {[clock seconds] - $stage_start}]]

# SCAN ENABLE TREE
# Walk the buffer tree from the port and count the scan enables it reaches.
set frontier [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set enables 0
set depth 0
while {[llength $frontier]} {
  set next [list]
  foreach net $frontier {
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] in {SE scan_en}} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
  incr depth
}
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" || ([[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL")} {
    incr expected
  }
}
puts "SCAN scan_en tree: $buffers buffers, $depth levels, at most $widest loads a net, $enables of $expected enables reached"
if {$enables != $expected} {
  fatal "scan_en reaches $enables of $expected scan enable pins"
}
if {$widest > $max_fanout} {
  fatal "scan_en has a net with $widest loads, over $max_fanout"
}

# TIMING REPORTS
# The timer returns seconds; the SDC works in ps.
proc timing_summary {handle label} {
  puts $handle [format "%s_wns_ps %.1f" $label [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $handle [format "%s_tns_ps %.1f" $label [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $handle [format "%s_hold_wns_ps %.1f" $label [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
set handle [open $reports/timing.rpt w]
puts $handle "partition_views [expr {[llength $timing_views] ? $timing_views : "none"}]"
timing_summary $handle placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/hold.rpt
report_design_area > $reports/area.rpt

set flavours [dict create R 0 L 0 SL 0]
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set vt_handle [open $reports/vt.rpt w]
dict for {flavour count} $flavours {
  puts $vt_handle [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $vt_handle "cells $cells"
close $vt_handle
puts [format "CELLS top cells after placement: %d, taps %d, SLVT %.1f%%" $cells $taps \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# CONGESTION
# A global route for the report only; the routed design comes later. Its
# layers give the spine nets' parasitics a second estimate, by route.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
puts [format "STAGE global route at %d s" [expr {[clock seconds] - $stage_start}]]
source $flow_dir/top/cuts.tcl

estimate_parasitics -global_routing
timing_summary $handle global_route
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths_global_route.rpt

write_verilog $reports/placed.v
save_stage placed $reports
