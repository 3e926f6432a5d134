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
hook_estimate_rules $platform/rcx_patterns.rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* *_SL}
set_max_fanout $max_fanout [current_design]
hook_repair_settings
set_opt_config -area_per_period $area_per_period

# PORT BUFFERS
# Every port gets a buffer of its own, which repair keeps. The flit ports'
# buffers stand in the strip between the west die edge and u_link.
set_opt_config -keep_port_buffers 1
buffer_ports

# GLOBAL PLACEMENT
# Timing weights the nets, but the placer adds no buffers: they would belong
# to no band and end in the channels.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
release_bands
puts [format "STAGE global placement at %d s" [expr {[clock seconds] - $stage_start}]]

source $flow_dir/top/scan_stitch.tcl

# SPINE NETS
# A net whose pins lie further apart than spine_span runs along a band, on
# M4 and M6 there, or over the partitions, where the top has only M6 and M7.
# Such nets get M4 to M7, which the estimates, the repairs and the router
# all follow; the rest keep the platform's signal wire RC. M4 stays in the
# range because without it every hop between two cells of a band climbs to
# M6 over a partition and back.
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
hook_net_layers $spine_nets $spine_layers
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
# Repair uses RVT and LVT, with a second pass where setup still fails, since
# a pass can stop a few ps short on one span (-11 ps on u_link/rrsp_data[193]
# from u_bank3 on one layout). SLVT is freed once, where setup fails after
# that, and on that layout took 43% of the cells.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $margin
  }
  if {[sta::worst_slack_cmd max] < 0 && ![info exists ::slvt_freed]} {
    puts "REPAIR setup still fails, so SLVT is freed for a second pass"
    # Freeing SLVT must not free its fractional-drive cells, which stay barred.
    unset_dont_use *_SL
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
    set ::slvt_freed 1
    repair_timing -setup -setup_margin $margin
  }
}

# Ideal clocks at the slow corner; the SDC carries derates and uncertainty.
# Long wires get repeaters every repeater_distance. The functional mode holds
# scan_en at 0, and a constant net gets no buffers, so scan_en is freed for
# the first repair to build its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $repeater_distance
set_case_analysis 0 [get_ports scan_en]
repair_setup $placement_setup_margin
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]

# SCAN ENABLE PORT BUFFER
# buffer_ports passes over an input held by case analysis, but scan_en
# switches in scan_shift mode, so its port gets a buffer of its own that
# takes every load of the port's net.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [list]
foreach iterm [$enable_net getITerms] {
  lappend enable_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
lassign [[$block findBTerm scan_en] getFirstPinLocation] found enable_x enable_y
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $enable_loads \
  -location [list [expr {$enable_x / double($dbu)}] [expr {$enable_y / double($dbu)}]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_port_net

# DETAILED PLACEMENT
# Repair puts buffers along the routes, some of them over the partitions,
# and legalization moves those into the bands. A second repair mends what
# the moves cost.
proc over_partitions {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach partition $::partition_boxes {
      if {[$box xCenter] > [$partition xMin] && [$box xCenter] < [$partition xMax] &&
          [$box yCenter] > [$partition yMin] && [$box yCenter] < [$partition yMax]} {
        incr count
        break
      }
    }
  }
  return $count
}
puts "SPINE cells over the partitions before legalization: [over_partitions]"
detailed_placement
estimate_parasitics -placement
puts [format "REPAIR after legalization: WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
repair_design -max_wire_length $repeater_distance
repair_setup $placement_setup_margin
puts "SPINE cells over the partitions before the second legalization: [over_partitions]"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts [format "STAGE detailed placement at %d s" [expr {[clock seconds] - $stage_start}]]

# TIMING AT PLACEMENT
# The timer returns seconds; the SDC works in ps.
proc timing_summary {handle label} {
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  puts $handle [format "%s_wns_ps %.1f" $label $wns]
  puts $handle [format "%s_tns_ps %.1f" $label [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $handle [format "%s_hold_wns_ps %.1f" $label [expr {1e12 * [sta::worst_slack_cmd min]}]]
  puts [format "TIMING %s: WNS %.1f ps" $label $wns]
}
set timing_handle [open $reports/timing.rpt w]
puts $timing_handle "partition_views [expr {[llength $timing_views] ? $timing_views : "none"}]"
timing_summary $timing_handle placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths_placement.rpt

# GLOBAL ROUTE
# The route gives each net its layers and detours, which the placement
# estimate leaves out: a wire between two cells of a band climbs to an M6
# track over the partitions and comes back down. Setup is repaired once more
# on the estimates by route, and the route is brought up to date. The routed
# design comes later.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $timing_handle global_route
# Nets that the repair changes are timed by placement until they are routed
# again, so the repair aims for route_setup_margin of slack. Later rounds
# keep the buffers and sizes that stand, because each full round moves so
# many nets that their new routes undo part of the gain.
proc route_round {label margin args} {
  repair_timing -setup -setup_margin $margin {*}$args
  global_route -start_incremental
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "REPAIR %s on the global route: WNS %.1f ps" $label [expr {1e12 * [sta::worst_slack_cmd max]}]]
}
route_round "round 1" $route_setup_margin
for {set round 2} {$round <= $route_repair_rounds && [sta::worst_slack_cmd max] < 0} {incr round} {
  route_round "round $round" $route_setup_margin -skip_buffer_removal -skip_size_down
}
# Where SLVT was freed, the cells with slack to spare on the global routes go
# back to LVT here already: one 941 ps layout ended placement with 31% SLVT
# after a response span had read -95 ps on the estimates.
if {[info exists ::slvt_freed]} {
  recover_vt $vt_recovery_thresholds $route_setup_margin
}
global_connect
puts [format "STAGE global route at %d s" [expr {[clock seconds] - $stage_start}]]
timing_summary $timing_handle repaired
close $timing_handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/hold.rpt
report_design_area > $reports/area.rpt
hook_report_net_layers $reports/spine_layers.rpt
source $flow_dir/top/cuts.tcl

# CELLS
set flavours [dict create R 0 L 0 SL 0]
set cells 0
set taps 0
set in_channels 0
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
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel west east
    if {[microns [$box xMin]] >= $west && [microns [$box xMax]] <= $east &&
        [$box yMin] > [[lindex $partition_boxes 0] yMin] && [$box yMax] < [[lindex $partition_boxes 0] yMax]} {
      incr in_channels
    }
  }
}
set vt_handle [open $reports/vt.rpt w]
dict for {flavour count} $flavours {
  puts $vt_handle [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $vt_handle "cells $cells"
close $vt_handle
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "CELLS top cells: %d, taps %d, SLVT %.1f%%, %d cells in the channels" $cells $taps $slvt_share $in_channels]
if {$slvt_share > $slvt_limit} {
  fatal [format "SLVT takes %.1f%% of the cells, over the limit of %.0f%%" $slvt_share $slvt_limit]
}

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

write_verilog $reports/placed.v
save_stage placed $reports
