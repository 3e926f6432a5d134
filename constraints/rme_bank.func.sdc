# CLOCKS
source constraints/rme_grade.sdc
create_clock -name clk -period $clk_period [get_ports clk]

source constraints/rme_margins.sdc

# The SRAM macros have one Liberty view for every corner, so they are derated
# by 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds the scan chains and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

source constraints/rme_ports.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# REQUEST STATION
# Requests are launched by the lane launch registers at the west end and pass
# the combinational station above the bank, so they arrive as late as the far
# end of a spine span. The bank's input register captures them. They are
# held 60 ps: at 0 ps the input queue took most of the bank's hold buffers,
# and at 30 ps (until release 1.2.1) still 800 in each bank, where flat
# timing read at least 56 ps of hold to spare at FF on every path through
# these pins (102 ps at SS). The bank keeps 268 ps of the cycle behind these
# pins and 228 ps ahead of its outputs at every grade, and the top's spans
# take the rest.
set request_inputs [get_ports {req_valid req_lane req_row req_cmd req_atop req_size req_offset req_tag req_strb req_data}]
set_input_delay {*}$clk_outside -max [expr {$clk_period - 268}] $request_inputs
set_input_delay {*}$clk_outside -min 60 $request_inputs
set_output_delay {*}$clk_outside -max [expr {$clk_period - 228}] [get_ports req_credit]
set_output_delay {*}$clk_outside -min 0 [get_ports req_credit]

# RESPONSE STATION
# The grants come from the station's registers, over 94 ps away at FF in
# flat timing of release 1.2.1.
set_input_delay {*}$clk_outside -max 200 [get_ports {rsp_gnt_l rsp_gnt_r}]
set_input_delay {*}$clk_outside -min 30 [get_ports {rsp_gnt_l rsp_gnt_r}]
set_output_delay {*}$clk_outside -max [expr {$clk_period - 228}] [get_ports {rsp_ann_l rsp_ann_r rsp_l_tag rsp_l_status rsp_l_data rsp_r_tag rsp_r_status rsp_r_data}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rsp_ann_l rsp_ann_r rsp_l_tag rsp_l_status rsp_l_data rsp_r_tag rsp_r_status rsp_r_data}]

# RESET
set_input_delay {*}$clk_outside -max 400 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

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
