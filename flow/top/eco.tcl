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
read_built_constraints $::env(FLOW_SDC)
extract_for_timing $reports/routed.spef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* SDF*}
hook_repair_settings
set_opt_config -area_per_period $area_per_period
report_corner_slacks routed

# PORT HOLD GUARD
# The data inputs' earliest arrivals are moved eco_port_hold_guard ps sooner
# (settings.tcl), against the same reference registers as in the SDC, so the
# routed repair gives paths from the ports that much more hold. Their latest
# arrivals stay. rst_n and reg_rst_n have no hold check, and scan_en is held
# at 0 in this mode.
foreach {ports reference} [list $axi_inputs $clk_outside $flit_inputs $clk_outside [get_ports scan_in] $clk_outside \
    $csr_inputs $reg_clk_outside] {
  set_input_delay {*}$reference -min [expr {-$eco_port_hold_guard}] $ports
}
puts "ECO data inputs' earliest arrivals $eco_port_hold_guard ps sooner for the routed repair"
report_corner_slacks guarded

# SLACK FOR POWER
# The repairs before routing free SLVT once setup fails, and leave about half
# of the cells SLVT against a cap of 25%. repair_timing -recover_power gave
# nothing back here once setup was met.
recover_vt $vt_recovery_thresholds $eco_setup_margin
report_corner_slacks recovered

# TIMING REPAIR ON THE ROUTES
hook_repair_routed $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]
report_corner_slacks repaired

save_stage eco
