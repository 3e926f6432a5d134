source $::env(FLOW_DIR)/top/common.tcl
source $flow_dir/top/clock_report.tcl
read_db $build/place/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/cts
file mkdir $reports

# CONSTRAINTS
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
hook_estimate_rules $platform/rcx_patterns.rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* SDF* *_SL}
set_max_fanout $max_fanout [current_design]
hook_repair_settings

# CLOCK TREE
# One tree from the clk pin at the middle of the south edge. Its sinks are
# the top's flops and clock gates, the register clock gate with its 57 flops
# behind it, and the five partition clock pins, whose delay inside comes
# from the max_clock_tree_path arcs of their views. The builder balances
# each partition's pin plus that delay against the top's flops, since the
# spine's spans are launched in one level and captured in the other.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# PARTITION CLOCK BALANCE
# The builder leaves each partition's flops 9 ps early to 28 ps late against
# the top's on average. The buffers that feed a partition's pin alone are
# sized to bring each to its target, here and again on the global routes
# (balance_partition_clocks in clock_report.tcl).
estimate_parasitics -placement
balance_partition_clocks -placement
hook_net_layers [sta::find_all_clk_nets] $clock_layers

# CLOCK WIRES
# The nets above the tree's leaves cross up to 700 um of die. They take twice
# the spacing on the clock layers, for less coupling; the leaves keep the
# default rule to reach the crowded bands. Twice the width was tried: the
# router kept the least width wherever the cuts below could not widen, and
# the trunks came out 60 ps slower than the tree had them.
set ndr_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -spacing [list $ndr_layers *2]
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
  set db_net [$block findNet [get_full_name $net]]
  set leaf 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$db_net getName]
    incr trunk_nets
  }
}
puts "CTS $trunk_nets clock nets above the leaves take the rule clock_trunk"
estimate_parasitics -placement
puts [format "STAGE clock tree at %d s" [expr {[clock seconds] - $stage_start}]]
report_clock_tree $reports/tree_built.rpt
report_corner_slacks tree

# TIMING REPAIR
# Port budgets count from the mean flop arrival once the tree is built, so
# the constraints are read again.
read_built_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $repeater_distance
set_case_analysis 0 [get_ports scan_en]
set_opt_config -area_per_period $area_per_period
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack_cmd max] < 0} {
  puts "REPAIR setup still fails, so SLVT is freed for a second pass"
  # Freeing SLVT must not free its fractional-drive cells, which stay barred.
  unset_dont_use *_SL
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# SHIFT PATHS
# With scan_en open the chains' SI paths are timed too. They take most of
# the hold buffers, so they get a smaller margin of their own.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin
set_case_analysis 0 [get_ports scan_en]
puts [format "STAGE repair at %d s" [expr {[clock seconds] - $stage_start}]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_corner_slacks repaired
report_clock_tree $reports/tree.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths_hold.rpt
report_design_area > $reports/area.rpt

save_stage cts
