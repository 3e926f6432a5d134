# Reads a partition's stage database with that level's own libraries, and
# writes its abstract for the top. A timing view is written only from a
# placed database, at the slow corner alone, from the partition's SDC read
# with SDC_NO_DRIVERS so that the clock port's driver stays out of the arcs,
# and with each input of a gate timed on its own, as sign-off times netlists.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set out $::env(ABSTRACT_OUT)
file mkdir [file dirname $out]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out.lef
puts "ABSTRACT $level from $::env(ABSTRACT_DB) to $out.lef"

# TIMING VIEW
set cells 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
}
file delete -force ${out}_ss.lib
if {$cells > 0 && $placed == $cells} {
  set ::env(SDC_NO_DRIVERS) 1
  read_constraints $::env(FLOW_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  hook_view_inputs_one_by_one
  write_timing_model -library_name ${level}_ss -cell_name $level ${out}_ss.lib
  write_clock_insertion ${out}_ss.clock
  puts "ABSTRACT timing view ${out}_ss.lib at SS from the placed database"
} else {
  puts "ABSTRACT no timing view: $placed of $cells cells are placed"
}
puts [format "STAGE abstract %s done in %d s" $level [expr {[clock seconds] - $stage_start}]]
