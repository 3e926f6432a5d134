# CLOCKS
source constraints/rme_grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]

# The register clock is the output of the divider's clock gate, which passes
# every other clk pulse.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_divider.u_reg_clk_gate.u_icg/GCLK]

source constraints/rme_margins.sdc

# MODE
# Functional mode holds the scan chains and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronizers instead of their test bypass.
set_case_analysis 0 [get_ports test_mode]

source constraints/rme_ports.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# FLIT LINK
set flit_inputs [get_ports {flit_rx_valid flit_rx_vc flit_rx_hdr flit_rx_strb flit_rx_data flit_tx_credit}]
set flit_outputs [get_ports {flit_rx_credit flit_tx_valid flit_tx_vc flit_tx_hdr flit_tx_strb flit_tx_data flit_ready}]
set_input_delay {*}$clk_outside -max 376 $flit_inputs
set_input_delay {*}$clk_outside -min 0 $flit_inputs
set_output_delay {*}$clk_outside -max 376 $flit_outputs
set_output_delay {*}$clk_outside -min 0 $flit_outputs

# AXI5
set axi_inputs [get_ports {axi_aw* axi_w* axi_bready axi_ar* axi_rready} -filter "direction == input"]
set axi_outputs [get_ports {axi_awready axi_wready axi_b* axi_arready axi_r*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 470 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 470 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# AXI4-LITE
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$reg_clk_outside -max 847 $csr_inputs
set_input_delay {*}$reg_clk_outside -min 0 $csr_inputs
set_output_delay {*}$reg_clk_outside -max 847 $csr_outputs
set_output_delay {*}$reg_clk_outside -min 0 $csr_outputs

# REGISTER CLOCK PHASE
# reg_phase is a clk register sampled by the register master on clk, so it
# takes the core-clock budget of the AXI5 port.
set_output_delay {*}$clk_outside -max 470 [get_ports reg_phase]
set_output_delay {*}$clk_outside -min 0 [get_ports reg_phase]

# SCAN
# The chains only shift in scan_shift mode. Here the scan ports take the flit
# budget (40% of the period), so that no endpoint is left without one.
set_input_delay {*}$clk_outside -max 376 [get_ports scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in]
set_output_delay {*}$clk_outside -max 376 [get_ports scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out]
# scan_en is held at 0 above. Its delays time its tree into every flop and
# clock gate where the layout flow lifts that constant to repair the shift
# paths, since scan_shift mode times it as an input.
set_input_delay {*}$clk_outside -max 376 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# RESETS
# rst_n and reg_rst_n are asynchronous at the pins and enter two-flop
# synchronizers, so they get a one-cycle bound and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $clk_period
# Hold is not checked on the asynchronous reset pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
