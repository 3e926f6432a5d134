# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

source constraints/rme_margins.sdc

# The register-file macros have one Liberty view for every corner, so they are derated
# by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/rme_ports.sdc

# PORT BUDGETS
# Every port is timed at 40% of the shift period against clk.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set timed_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$clk_outside -max 4000 $timed_inputs
set_input_delay {*}$clk_outside -min 0 $timed_inputs
set_output_delay {*}$clk_outside -max 4000 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
