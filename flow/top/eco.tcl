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
# of the cells SLVT against a cap of 25%. Cells with slack to spare go back
# to LVT, whose cells have the same footprint and pins, so no wire moves. A
# pass that lowers setup below the margin is undone. repair_timing
# -recover_power gave nothing back here once setup was met.
proc slvt_cells {} {
  set cells [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![string match clk* $name]
        && ![string match *clock_delay* $name]} {
      lappend cells $name
    }
  }
  return $cells
}

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set total [llength [[ord::get_db_block] getInsts]]
foreach threshold $vt_recovery_thresholds {
  set before [expr {1e12 * [sta::worst_slack_cmd max]}]
  set swapped [list]
  foreach name [slvt_cells] {
    if {[cell_slack $name] > $threshold} {
      set master [get_property [get_cells $name] ref_name]
      replace_cell [get_cells $name] [regsub {_SL$} $master _L]
      lappend swapped [list $name $master]
    }
  }
  set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
  if {$worst < $eco_setup_margin && $worst < $before - 0.05} {
    foreach entry $swapped {
      replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
    }
    puts [format "VT %d cells with over %.0f ps to LVT took setup to %.1f ps, undone" [llength $swapped] $threshold $worst]
    break
  }
  puts [format "VT %d cells with over %.0f ps to LVT, setup %.1f ps, %d SLVT cells left" [llength $swapped] $threshold $worst [llength [slvt_cells]]]
}
report_corner_slacks recovered

# TIMING REPAIR ON THE ROUTES
hook_repair_routed $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]
report_corner_slacks repaired

save_stage eco
