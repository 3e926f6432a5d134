# One corner a session (FLOW_CORNERS), from the SDC read with SDC_NO_DRIVERS:
# with several corners loaded the fast view takes the slow clock-to-output,
# and a driver on the clk port would be counted into every arc. Each input of
# a gate is timed on its own, as sign-off times the netlist: timed as
# switching together, the inputs of the 27 gates that rst_n reaches twice put
# 11.8 ps on its setup in the bank's SS view (run record "Reset arcs of
# the timing views").
source $::env(FLOW_DIR)/common.tcl
read_db $build/final/final.odb
set out $build/abstract
file mkdir $out
if {[llength $corners] != 1} {
  fatal "views are written one corner a session, not for $corners"
}
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  fatal "SDC_NO_DRIVERS must be set for the timing views"
}
set corner [string tolower $corners]

# TIMING VIEW
read_built_constraints $::env(FLOW_SDC)
read_spef $build/final/$level.spef
hook_view_inputs_one_by_one
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "VIEWS $level timing view $out/${level}_$corner.lib"
write_clock_insertion $out/${level}_$corner.clock
puts "VIEWS $level clock insertion $out/${level}_$corner.clock: [string trim [read [open $out/${level}_$corner.clock]]]"

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "VIEWS $level abstract $out/$level.lef"
}
puts [format "STAGE views %s done in %d s" $corner [expr {[clock seconds] - $stage_start}]]
