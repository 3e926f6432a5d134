source $::env(FLOW_DIR)/top/common.tcl
read_db $build/route/routed.odb
set block [ord::get_db_block]
set reports $build/eco
file mkdir $reports

# CONSTRAINTS
# Read once the wires are extracted, since the port budgets count from the
# mean flop arrival at that time.
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
read_built_constraints $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* SDF*}
hook_repair_settings
set_opt_config -area_per_period $area_per_period
report_corner_slacks routed

# SLACK FOR POWER
# The repairs before routing freed SLVT once setup failed, and left 46% of
# the cells SLVT against a cap of 25%. Slack beyond the margin goes back to
# smaller and slower cells (18% SLVT on the same layout), and the moved
# cells are routed again.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
read_built_constraints $::env(FLOW_SDC)
report_corner_slacks recovered

# TIMING REPAIR ON THE ROUTES
hook_repair_routed $eco_setup_margin $hold_margin $platform/rcx_patterns.rules
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]
report_corner_slacks repaired

save_stage eco
