# OUTLINE
# Partitions stand in one row between the two bands; u_link abuts the west
# die edge and the banks follow to the east in order.
set core_inset 1.08
set band_height 14.04
set channel_width 10.368
set channel_limit 12.0
set partition_grid 0.432
set link_instance u_link
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set partition_halo 0.54
# The flit ports face u_link's pins across this strip, whose rows take the
# ports' buffers. With u_link on the die edge each port lay on its partition
# pin, and sign-off's extraction stopped on a port inside a pin of the
# partition.
set link_edge_gap 4.32

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set partition_layers {M1 M2 M3 M4 M5}
set partition_blockage_inset 1.0
set pin_length 0.4

# POWER
set tap_distance 25
set band_strap_pitch 5.4
# M8 and M9 carry no signals, so their straps are as wide as the deck allows
# (2 um) less a margin. A denser M8 would add via stacks on the M6 and M7
# tracks over the partitions.
set m8_width 1.9
set m8_pitch 12.0
set m9_width 1.9
set m9_pitch 6.4
set stack_max_rows 6
set bump_pitch 50.0
set bump_pad 16.0
set source_step 1.6

# PLACEMENT
set place_density 0.55
set max_fanout 64
set slvt_limit 25
set region_density 0.5
set region_growth 1.5

# SPINE
set spine_span 50.0
set spine_layers M4-M7
set repeater_distance 120.0
# The placement estimate leaves out the climbs between the bands' cells and
# the M6 tracks over the partitions, which the global route shows.
set placement_setup_margin 150
set route_repair_rounds 3

# SCAN
# The top's chains; the last one takes the register clock's flops.
set scan_chain_ports {20 21 22 23}

# CLOCK TREE
# The partitions' clock pins are sinks whose delay inside comes from their
# timing views, so the tree clocks them ahead of the top's flops.
set clock_max_skew 25
set clock_max_slew 45
set clock_wire_layer M5
# Clock nets keep to low-resistance layers, since the tree is built with M5
# wire values. Left to the global router, the top's flops came 160 ps later
# on the global route than the tree had them, and 80 ps later with these.
set clock_layers M5-M7
# Each partition's mean flop arrival is brought this late after the top's
# mean at SS by sizing the buffers that feed its pin alone. At FF the
# partitions come 8 to 14 ps earlier against the top's flops than at SS, so
# the top's mean lies 10 to 14 ps later against the block's at FF than at SS,
# and the targets put it near the middle (at -1 and 20 ps the gated macro
# clocks' partitions left it 4.4 ps before at SS and 9.8 ps after at FF).
# u_link captures every bank's responses straight from the banks' output
# queues, and the AXI5 inputs reach it with no room for an earlier clock,
# while its flit outputs allow it up to 30 ps late.
set partition_clock_target {u_bank0 2 u_bank1 2 u_bank2 2 u_bank3 2 u_link 23}
# The same at FF. Sized for SS alone, the feed buffers of the 1.2 layouts
# left the banks 6 to 18 ps early at FF (top's mean 8.7 ps after the block's
# in flat timing) and, with weaker buffers after a new placement, 14 to 26 ps
# early (12.1 ps after). The link is held near its 1.2 figure, since the AXI5
# inputs reach it with little hold to spare at FF. The sizes are chosen for
# the least worst distance over both corners. The banks are held 4 ps
# later at FF than in 1.2.1: with the partitions' new budgets the top's mean
# came 10.7 to 11.1 ps after the block's at FF in flat timing.
set partition_clock_target_ff {u_bank0 -4 u_bank1 -4 u_bank2 -4 u_bank3 -4 u_link 1}
set partition_clock_step 30
set partition_clock_tolerance 2.5
set partition_clock_slew 40
set partition_clock_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# TIMING REPAIR AFTER THE TREE
# Flat timing reads hold inside a partition a few ps worse than its views
# do, so hold gets a margin on top of the SDC's uncertainty. Sign-off reads
# the top's own clock branches up to 7 ps later than the flow at FF (a long
# trunk is one lumped segment in its extraction), and the routed repair on
# the crowded top stops short of its margin, so the margin here is the one
# that the routed repair aims for, less 2 ps. Since the link pads only its
# misses, both are 5 ps lower than in release 1.3, and sign-off still read
# 7.7 ps of hold at 941 ps (run record "Speed grade"). The shift paths,
# repaired with scan_en free only here, keep 15 ps: at 10 ps flat timing
# read the register inputs 6.8 ps short in scan_shift at FF on one 833 ps
# layout, where the register clock comes 64 ps after the reference.
set setup_margin 10
set hold_margin 11
set shift_hold_margin 15
# The top's own cells are a small share of its area, and repair stopped at
# a tenth of that per call. On the global routes of the first full run, 100
# took the worst span from -217 to -78 ps in one pass, where 20 reached -240.
set area_per_period 100
# The repairs on the global routes, in placement's rounds and after the
# tree, aim for the goals' setup floor of 5 ps. The nets that they change
# are timed by placement until routed again, and the routed repair and the
# ECO close what detailed routing then takes.
set route_setup_margin 5
set route_adjustment 0.3
set route_hold_margin -0.001

# ECO
set eco_setup_margin 2
# Sign-off's own extraction read hold at the ports up to 5 ps worse than the
# flow's (axi_rready into u_link at FF), so the routed repair aims further.
set eco_hold_margin 13
# The routed repair can read each data input's earliest arrival this much
# sooner than the SDC gives, for a gap between the flow's hold at the AXI5
# inputs into u_link and sign-off's. Release 1.3 took 6 ps with an 18 ps
# margin (gap 4.8 ps on axi_rready). The 13 ps margin now covers that gap
# alone, and the 6 ps guard had left a 35 ps hold buffer on axi_rready,
# the worst setup path at 941 ps in sign-off (+5.8 ps) and flat timing.
set eco_port_hold_guard 0
# SLVT cells whose slack is over each figure in turn go back to LVT.
set vt_recovery_thresholds {200 100 60 40 25}

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
