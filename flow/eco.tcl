source $::env(FLOW_DIR)/common.tcl
source $flow_dir/clock_report.tcl
read_db $build/route/routed.odb
set block [ord::get_db_block]
set reports $build/eco
file mkdir $reports

# CONSTRAINTS
# Read once the wires are extracted, since the port budgets count from the
# mean flop arrival at that time.
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
read_built_constraints $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use [concat $::env(FLOW_DONT_USE) {ICG* DFF* SDF*}]

# TIMING REPAIR ON THE ROUTES
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
guard_port_hold 1
hook_repair_routed $eco_setup_margin $hold_margin $platform/rcx_patterns.rules $hold_missed_only
guard_port_hold 0
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]
report_corner_slacks

save_stage eco
