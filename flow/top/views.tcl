# Timing view of the routed top for one corner a session (FLOW_CORNERS),
# from the SDC read with SDC_NO_DRIVERS, and its abstract with the SS view.
# With several corners loaded the fast view takes the slow clock-to-output,
# and a driver on the clk port would be counted into every arc. Each input of
# a gate is timed on its own, as sign-off times the netlist.
source $::env(FLOW_DIR)/top/common.tcl
read_db $build/final/final.odb
set out $build/abstract_top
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
read_spef $build/final/rme_top.spef
hook_view_inputs_one_by_one
write_timing_model -library_name rme_top_$corner -cell_name rme_top $out/rme_top_$corner.lib
puts "VIEWS rme_top timing view $out/rme_top_$corner.lib"

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/rme_top.lef
  puts "VIEWS rme_top abstract $out/rme_top.lef"
}
puts [format "STAGE views %s done in %d s" $corner [expr {[clock seconds] - $stage_start}]]
