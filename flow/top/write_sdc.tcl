# Hand-off constraints of one mode (FLOW_SDC) as the routed top is timed:
# clocks propagated and the port budgets written out as numbers, so that the
# file reads without this project's helpers. One mode a session.
source $::env(FLOW_DIR)/top/common.tcl
read_db $build/final/final.odb
source $platform/setRC.tcl
read_spef $build/final/rme_top.spef
read_built_constraints $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(FLOW_SDC_OUT)
puts "VIEWS rme_top constraints $::env(FLOW_SDC_OUT)"
