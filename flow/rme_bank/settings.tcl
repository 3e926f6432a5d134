# OUTLINE
# Sizes are multiples of 0.432 um, the least common multiple of the site
# width and the M3 to M5 track pitches, so that every copy of the partition
# lands on the top's grids. Both partitions are 105.84 um tall (392 rows, and
# a multiple of 2.16 um), which brings the die to about 5:1. The 2.16 um inset
# is eight rows and keeps macro pins on M4 tracks.
set utilization 0.53
set utilization_tolerance 0.01
set die_height 105.84
# The outline is release 1.0's, from 53% of that netlist, so that every
# release and speed grade drops into the same slot.
set die_width 132.624
set core_inset 2.16
set outline_grid 0.432

# MACROS
set macro_master fakeram_256x64
set macro_count 4
set macro_halo_x 2.16
set macro_halo_y 0.54
set macro_edges {{west MY 2} {east R0 2}}
# The two SRAMs of a column stand apart by ten M4 tracks. Abutted, the wire
# from the lowest pin of the upper one (rd_out[0], 48 nm above its edge)
# breaks M4 spacing to the lower one's obstruction.
set macro_stack_gap 0.48

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set pin_length 0.4

# POWER
# The M5 straps stand 1.28 um or more from the SRAMs' pin edges (x 18.9 and
# 113.724 um). At an offset of 1.5 um a strap crossed the east pair 48 nm
# inside the pin edge, and its M4 pads stood 31 nm from the ends of the pin
# wires, under the kit's 40 nm line-end spacing.
set supply_pin_layer M5
set strap_offset 0.108
set tap_distance 25

# SCAN
set scan_chains 4
set scan_enable_fanout 64

# PLACEMENT
# Repair aims this far above zero slack, because detailed placement and the
# legalizer's moves give some of it back.
set setup_margin 10
set place_density 0.64
set place_routability_driven 0

# CLOCK TREE
# The SRAM clock pins come off the tree this far ahead of the mean flop, so
# that their 50 ps hold is met by the tree and not by delay cells.
set clock_max_skew 20
set clock_max_slew 45
set ram_clock_lead 50
set ram_clock_buffer BUFx4_ASAP7_75t_R
set macro_clock_pins {clk}

# TIMING REPAIR AFTER THE TREE
# Area is cheap here (the rows are under two thirds full), so setup repair
# may spend 20% of area on 1% of period. Hold repair pads only the ends
# under its margin, with delay cells: the router's default padding of ends
# that meet the margin left 1,683 hold buffers, most on request and internal
# paths with over 30 ps to spare at the final layout. Sign-off reads hold
# within 0.2 ps of the flow's final figure, so the margin is the hold slack
# that the layout keeps.
set hold_margin 13
set hold_missed_only 1
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set shift_hold_margin 3
set area_per_period 20

# ROUTING
# Capacity held back on M2 to M5 for the global route, as at placement.
# Repair on the global routes aims 10 ps high, because extraction took about
# 5 ps off the input paths into the queue (req_strb to u_input_queue.tail).
set route_adjustment 0.3
set route_setup_margin 10

# ECO
# The routed repair keeps the setup slack of release 1.2.1 (+9.1 ps), since
# hold repair on the routes takes setup down to this margin.
set eco_setup_margin 10

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
