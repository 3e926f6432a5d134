# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

source constraints/rme_margins.sdc

# The register-file macros have one Liberty view for every corner, so they are derated
# by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source constraints/rme_ports.sdc

# PORT BUDGETS
# Every port, scan_en too, is timed at 40% of the shift period against clk,
# so that the scan enable's tree to every flop and clock gate is checked.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set timed_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$clk_outside -max 4000 $timed_inputs
set_input_delay {*}$clk_outside -min 0 $timed_inputs
# The response span, the credits and the configuration come from the same
# registers as in functional mode, so they are held as long.
set_input_delay {*}$clk_outside -min 70 [get_ports {lrsp_* rrsp_*} -filter "direction == input"]
set_input_delay {*}$clk_outside -min 60 [get_ports {lreq_credit rreq_credit}]
set_input_delay {*}$clk_outside -min 30 [get_ports {cfg_enable cfg_socket_id}]
# The AXI5 inputs pass the same port buffer as in functional mode.
set_input_delay {*}$clk_outside -min 10 [get_ports {axi_aw* axi_w* axi_bready axi_ar* axi_rready} -filter "direction == input"]
set_output_delay {*}$clk_outside -max 4000 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
