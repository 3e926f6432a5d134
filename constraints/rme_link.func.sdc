# CLOCKS
source constraints/rme_grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]

source constraints/rme_margins.sdc

# The register-file macros have one Liberty view for every corner, so they
# are derated by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode holds the scan chains and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

source constraints/rme_ports.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# FLIT LINK
# These pins face the top's flit ports across a strip with one buffer a
# port, so the top's 376 ps holds here, counted from the top's mean flop
# arrival. The top's tree brings this partition's mean 20 ps after the top's
# at SS and about 5 ps after at FF. Inputs are taken from 5 ps early to 80 ps
# late. Outputs leave 20 ps for that offset and 20 ps for the top's port
# buffer, and are held 20 ps past the clock; the 80 ps held before the top's
# clocks were balanced took eight hold buffers on each output.
# The inputs were held from 30 ps early until release 1.2.1. Flat timing of
# that release read 41.5 ps of hold to spare at FF on every path through
# these pins (131 ps at SS), and the receive registers behind them took 2,400
# hold buffers; the earliest input is now taken 25 ps later. The outputs
# leave the top 24 ps more (440 ps): in flat timing at 833 ps the gated
# transmit registers here launched 118 ps after the block's reference
# register, and the top's port paths from these pins missed by 9 ps.
set_input_delay {*}$clk_outside -max 456 [get_ports {flit_rx_valid flit_rx_vc flit_rx_hdr flit_rx_strb flit_rx_data flit_tx_credit}]
set_input_delay {*}$clk_outside -min -5 [get_ports {flit_rx_valid flit_rx_vc flit_rx_hdr flit_rx_strb flit_rx_data flit_tx_credit}]
set_output_delay {*}$clk_outside -max 440 [get_ports {flit_rx_credit flit_tx_valid flit_tx_vc flit_tx_hdr flit_tx_strb flit_tx_data flit_ready}]
set_output_delay {*}$clk_outside -min -20 [get_ports {flit_rx_credit flit_tx_valid flit_tx_vc flit_tx_hdr flit_tx_strb flit_tx_data flit_ready}]

# AXI5
# Inputs leave the top its 470 ps, 50 ps for the port buffer and the wire
# across the north band (48 ps at SS on the 833 ps layouts, where 505 ps
# left the AXI5 inputs 5 to 12 ps short in flat timing), and 12 ps that the
# top's own timing of axi_wvalid lost to derates on the two clock paths.
# They come at least 10 ps late:
# the top's port buffer and wire took 12.6 to 25 ps at FF on the 833 ps
# layout, and at 0 ps the hold buffers that the R registers took here cost
# the AXI5 inputs 79 ps at SS in flat timing (run record "Speed grade").
set_input_delay {*}$clk_outside -max 532 [get_ports {axi_aw* axi_w* axi_bready axi_ar* axi_rready} -filter "direction == input"]
set axi_input_min 10
set_input_delay {*}$clk_outside -min $axi_input_min [get_ports {axi_aw* axi_w* axi_bready axi_ar* axi_rready} -filter "direction == input"]
set_output_delay {*}$clk_outside -max 490 [get_ports {axi_awready axi_wready axi_b* axi_arready axi_r*} -filter "direction == output"]
set_output_delay {*}$clk_outside -min 0 [get_ports {axi_awready axi_wready axi_b* axi_arready axi_r*} -filter "direction == output"]

# REQUEST PORTS
# The requests end in the top's ingress queues beside this partition, whose
# paths from these pins had over 120 ps to spare at 713 ps, so they leave
# 80 ps of that to the port registers here. The credits come back from the
# queues' registers, over 215 ps away at FF in flat timing of release 1.2.1,
# so they are held 60 ps. The link keeps 308 ps ahead of the request pins
# and 278 ps behind the credit pins at every grade.
set_output_delay {*}$clk_outside -max [expr {$clk_period - 308}] [get_ports {lreq_* rreq_*} -filter "direction == output"]
set_output_delay {*}$clk_outside -min 0 [get_ports {lreq_* rreq_*} -filter "direction == output"]
set_input_delay {*}$clk_outside -max [expr {$clk_period - 278}] [get_ports {lreq_credit rreq_credit}]
set_input_delay {*}$clk_outside -min 60 [get_ports {lreq_credit rreq_credit}]

# RESPONSE PORTS
# The response lanes end here after a span. The registers at the pins leave
# 20 ps of the span's 250 to the top. Their earliest arrival is 70 ps: flat
# timing of release 1.2.1, with 30 ps here, read at least 63 ps of hold to
# spare at FF on the paths from the banks' output queues through these pins
# (143 ps at SS), where the registers behind them took 1,220 hold buffers.
# The link keeps 258 ps behind these pins and 228 ps ahead of the credit at
# every grade.
set_input_delay {*}$clk_outside -max [expr {$clk_period - 258}] [get_ports {lrsp_* rrsp_*} -filter "direction == input"]
set_input_delay {*}$clk_outside -min 70 [get_ports {lrsp_* rrsp_*} -filter "direction == input"]
set_output_delay {*}$clk_outside -max [expr {$clk_period - 228}] [get_ports rrsp_credit]
set_output_delay {*}$clk_outside -min 0 [get_ports rrsp_credit]

# CONFIGURATION
# From the top's control register, over 78 ps away at FF in flat timing of
# release 1.2.1. The link keeps 278 ps behind them at every grade.
set_input_delay {*}$clk_outside -max [expr {$clk_period - 278}] [get_ports {cfg_enable cfg_socket_id}]
set_input_delay {*}$clk_outside -min 30 [get_ports {cfg_enable cfg_socket_id}]

# RESET
set_input_delay {*}$clk_outside -max 400 [get_ports {rst_n rst_joint_n}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rst_n rst_joint_n}]

# SCAN
set_input_delay {*}$clk_outside -max 376 [get_ports scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in]
set_output_delay {*}$clk_outside -max 376 [get_ports scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out]
# scan_en is held at 0 above. Its delays time its tree into every flop and
# clock gate where the layout flow lifts that constant to repair the shift
# paths, since scan_shift mode times it as an input.
set_input_delay {*}$clk_outside -max 376 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
