source $::env(FLOW_DIR)/top/common.tcl
source $flow_dir/top/clock_report.tcl
read_db $build/eco/eco.odb
set block [ord::get_db_block]
set reports $build/final
file mkdir $reports

# FILL
# Every gap in the rows gets a filler of the flavour beside it, so that wells
# and rails run through.
filler_placement $filler_cells
global_connect
check_placement -verbose

# OUTPUTS
# Written ahead of extraction, which drops the router's patches from the
# database.
write_db $reports/final.odb
write_def $reports/final.def
write_verilog $reports/final.v

# EXTRACTION
# The kit has one set of extraction rules, which serves both corners.
read_built_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
# Shorts or opens left by the router are judged by the route stage and by
# sign-off; extraction keeps going over them, so that timing is still read.
extract_for_timing $reports/$level.spef
puts [format "STAGE extraction at %d s" [expr {[clock seconds] - $stage_start}]]

# REPORTS
report_corner_slacks final
report_clock_tree $reports/tree.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/paths_hold.rpt
# The worst slow-corner path to each endpoint, for the path classes
report_checks -path_delay max -scenes SS -group_path_count 2000 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
hook_report_failing_paths $reports/setup_split.tsv SS 50
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
puts [format "STAGE final done in %d s" [expr {[clock seconds] - $stage_start}]]
