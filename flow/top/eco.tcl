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

# TIMING REPAIR ON THE ROUTES
hook_repair_routed $eco_setup_margin $hold_margin $platform/rcx_patterns.rules
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]
report_corner_slacks repaired

save_stage eco
