source $::env(FLOW_DIR)/common.tcl
source $flow_dir/clock_report.tcl
read_db $build/cts/cts.odb
set block [ord::get_db_block]
set reports $build/grt
file mkdir $reports

# CONSTRAINTS
read_built_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use [concat $::env(FLOW_DONT_USE) {ICG* DFF* SDF*}]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# Port budgets count from the mean flop arrival at the time the SDC is
# read, so it is read again once the wires have parasitics. Read without
# them, the mean came out 10 ps early and the flow timed the input paths
# 10 ps better than sign-off did.
read_built_constraints $::env(FLOW_SDC)
puts [format "STAGE global route at %d s" [expr {[clock seconds] - $stage_start}]]
report_corner_slacks

# TIMING REPAIR
# Wires on their global routes replace the placement estimates. Cells that
# repair adds or moves are routed again incrementally.
global_route -start_incremental
repair_scan_enable
repair_design
set_opt_config -area_per_period $area_per_period
repair_timing -setup -setup_margin $route_setup_margin
swap_late_clock_gates -global_routing $route_setup_margin
# Hold repair keeps the setup margin in hand. Without it, the input paths
# that need hold buffers (a minimum input delay of 0 against gated flops)
# were padded to within 1 ps of setup, and sign-off read -3 to -5 ps.
guard_port_hold 1
repair_hold -hold_margin $hold_margin -setup_margin $route_setup_margin
guard_port_hold 0

# SHIFT PATHS
# SI pins are timed in both modes, since a constant on SE leaves their hold
# check in place. With scan_en free the paths from scan_en are timed too, and
# they get a smaller margin of their own.
unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $shift_hold_margin -setup_margin $route_setup_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
global_connect
check_supplies
estimate_parasitics -global_routing
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]

# REPORTS
report_corner_slacks
report_clock_tree $reports/tree.rpt $corners
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths_hold.rpt
# The worst slow-corner path to each endpoint, for the path classes
report_checks -path_delay max -scenes SS -group_path_count 2000 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
hook_report_failing_paths $reports/setup_split.tsv SS 50
report_design_area > $reports/area.rpt
report_electrical $reports/electrical.rpt

save_stage grt
