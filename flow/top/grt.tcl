source $::env(FLOW_DIR)/top/common.tcl
source $flow_dir/top/clock_report.tcl
read_db $build/cts/cts.odb
set block [ord::get_db_block]
set reports $build/grt
file mkdir $reports

# CONSTRAINTS
read_built_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
hook_estimate_rules $platform/rcx_patterns.rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* SDF* *_SL}
set_max_fanout $max_fanout [current_design]
hook_repair_settings

# GLOBAL ROUTE
# No overflow is allowed here, so the route stops on congestion.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# Port budgets count from the mean flop arrival at the time the SDC is
# read, so it is read again once the wires have parasitics. Read without
# them, the mean came out 10 ps early and the flow timed the input paths
# 10 ps better than sign-off did.
read_built_constraints $::env(FLOW_SDC)
puts [format "STAGE global route at %d s" [expr {[clock seconds] - $stage_start}]]
report_corner_slacks routed

# PARTITION CLOCK BALANCE
# The partitions' clock pins moved by up to 25 ps from the tree's placement
# estimates to the global routes, so they are balanced again on the routes.
global_route -start_incremental
balance_partition_clocks -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_after_balance.rpt
estimate_parasitics -global_routing
read_built_constraints $::env(FLOW_SDC)
report_corner_slacks balanced

# TIMING REPAIR
# Wires on their global routes replace the placement estimates. Cells that
# repair adds or moves are routed again incrementally, and later rounds time
# those new routes. SLVT is freed after the first round if setup still fails.
proc route_round {label} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::route_setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/congestion_after_repair.rpt
  estimate_parasitics -global_routing
  report_corner_slacks $label
}
# A later round reroutes the nets that the one before changed, and on the
# first full run it lost slack as often as it gained (-157 ps after round 2,
# -254 after round 3), so a round that loses is taken back.
set_opt_config -area_per_period $area_per_period
route_round "round 1"
for {set round 2} {$round <= $route_repair_rounds && [sta::worst_slack_cmd max] < 0} {incr round} {
  set before [sta::worst_slack_cmd max]
  hook_begin_trial
  if {$round == 2} {
    # Freeing SLVT must not free its fractional-drive cells, which stay barred.
    unset_dont_use *_SL
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
  }
  route_round "round $round"
  set gained [expr {[sta::worst_slack_cmd max] > $before}]
  hook_end_trial $gained
  if {!$gained} {
    puts "REPAIR round $round lost slack and is taken back"
    break
  }
}

# HOLD
global_route -start_incremental
# The ECO stage repairs hold to the full margin on extracted wires. Here only
# real misses are mended: at a margin of 3 ps the repair also padded ends
# that met narrowly, and the global routes took 1,500 hold buffers.
repair_timing -hold -hold_margin $route_hold_margin

# SHIFT PATHS
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
global_connect
estimate_parasitics -global_routing
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]

# REPORTS
report_corner_slacks repaired
report_clock_tree $reports/tree.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths_hold.rpt
# The worst slow-corner path to each endpoint, for the path classes
report_checks -path_delay max -scenes SS -group_path_count 2000 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
hook_report_failing_paths $reports/setup_split.tsv SS 50
report_design_area > $reports/area.rpt

save_stage grt
