source $::env(FLOW_DIR)/common.tcl
read_db $build/grt/grt.odb
set block [ord::get_db_block]
set reports $build/route
file mkdir $reports

# DETAILED ROUTE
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

save_stage route routed
