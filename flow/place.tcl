source $::env(FLOW_DIR)/common.tcl
read_db $build/scan/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/place
file mkdir $reports

# CONSTRAINTS
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Repair bars what synthesis bars, adds no flops or clock gates, and uses RVT
# and LVT only. SLVT is freed below if setup still fails.
if {![info exists ::env(FLOW_DONT_USE)] || [string trim $::env(FLOW_DONT_USE)] eq ""} {
  fatal "FLOW_DONT_USE is not set"
}
set_dont_use [concat $::env(FLOW_DONT_USE) {ICG* DFF* SDF* *_SL}]

# GLOBAL PLACEMENT
set options [list -timing_driven -density $place_density]
if {$place_routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options
puts [format "STAGE global placement at %d s" [expr {[clock seconds] - $stage_start}]]

source $flow_dir/scan_stitch.tcl

# CONSTRAINT CHECKS
# Every endpoint must be constrained, now that the scan ports drive flops.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
if {[string trim $findings] ne ""} {
  puts $findings
  fatal "the constraints leave endpoints unconstrained or clocks undefined (see above)"
}

# TIMING REPAIR
# Ideal clocks at the slow corner. The SDC carries derates and uncertainty.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[sta::worst_slack_cmd max] < 0} {
  puts "REPAIR setup still fails, so SLVT is freed for a second pass"
  unset_dont_use *_SL
  repair_timing -setup -setup_margin $setup_margin
}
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
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Buffers from repair join the grid here.
global_connect
check_supplies

# SCAN ENABLE TREE
# Walk the buffer tree from the port and count the scan enables it reaches.
set net [[$block findBTerm scan_en] getNet]
set frontier [list $net]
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
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
  incr depth
}
puts "SCAN scan_en tree: $buffers buffers, $depth levels, at most $widest loads a net, $enables enables reached"
set expected 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL"} {
    incr expected
  }
}
if {$enables != $expected} {
  fatal "scan_en reaches $enables of $expected scan enable pins"
}
if {$widest > $scan_enable_fanout} {
  fatal "scan_en has a net with $widest loads, over $scan_enable_fanout"
}

# REPORTS
report_worst_slack -max -digits 1 > $reports/timing.rpt
report_tns -max -digits 1 >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt

# Worst path of each kind: port to register, register to register, register
# to port.
set kinds [dict create \
  inputs [list -from [all_inputs] -to [all_registers -data_pins]] \
  registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  outputs [list -from [all_registers -clock_pins] -to [all_outputs]]]
dict for {kind options} $kinds {
  report_checks -path_delay max {*}$options -fields {fanout cap slew} -digits 1 > $reports/paths_$kind.rpt
}
report_design_area > $reports/area.rpt

set flavours [dict create R 0 L 0 SL 0]
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set handle [open $reports/vt.rpt w]
dict for {flavour count} $flavours {
  puts $handle [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
}
puts $handle "cells $logic"
close $handle

# CONGESTION
# A global route for the report only. The routed design comes later.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
puts [format "STAGE global route at %d s" [expr {[clock seconds] - $stage_start}]]

# OUTPUTS
write_verilog $reports/placed.v
write_db $reports/placed.odb
write_def $reports/placed.def
puts [format "STAGE place done in %d s" [expr {[clock seconds] - $stage_start}]]
