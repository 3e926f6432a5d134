source $::env(FLOW_DIR)/top/common.tcl
read_db $build/grt/grt.odb
set block [ord::get_db_block]
set reports $build/route
file mkdir $reports

# DETAILED ROUTE
# Signals route on M2 to M7 with pin access on M1. Over the partitions the
# obstructions of their abstracts leave the top M6 and M7. The spine nets
# keep the upper layers of their global routes, but are free to reach their
# pins on M2 and M3.
hook_reset_net_layers
detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $reports/drc.rpt \
  -verbose 1
puts [format "STAGE detailed route at %d s" [expr {[clock seconds] - $stage_start}]]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing unless
# rules are added. It still runs, so that a change of LEF shows here.
check_antennas -report_file $reports/antenna.rpt

set markers 0
if {[file exists $reports/drc.rpt]} {
  set handle [open $reports/drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
puts "ROUTE $markers router markers left (see drc.rpt)"

save_stage routed $reports
