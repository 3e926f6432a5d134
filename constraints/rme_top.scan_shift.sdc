# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# scan_en holds the divider's clock gate open, so the register clock is clk
# itself at the gate's output.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 3} [get_pins u_clock_divider.u_reg_clk_gate.u_icg/GCLK]

source constraints/rme_margins.sdc

# MODE
# scan_en is timed as an input at the shift clock, so that its tree to every
# flop and clock gate is checked. The tester drives the resets directly
# through the synchronizers' bypass.
set_case_analysis 1 [get_ports test_mode]

source constraints/rme_ports.sdc

# PORT BUDGETS
# Every port is timed at 40% of the shift period against clk.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set timed_inputs [delete_from_list [all_inputs] [get_ports {clk test_mode rst_n reg_rst_n}]]
set_input_delay {*}$clk_outside -max 4000 $timed_inputs
set_input_delay {*}$clk_outside -min 0 $timed_inputs
set_output_delay {*}$clk_outside -max 4000 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]

# RESETS
# The resets stay asynchronous at the pins in shift mode and reach the flops
# through the synchronizers' bypass, so they get a bound of half the shift
# period and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 5000
# Hold is not checked on the asynchronous reset pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
