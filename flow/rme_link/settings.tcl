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
# release and speed grade drops into the same slot. The AXI5 skid registers
# of release 2.0 would need 3.456 um more at 53%.
set die_width 126.576
set core_inset 2.16
set outline_grid 0.432

# MACROS
set macro_master fakeregfile_128x64
set macro_count 4
set macro_halo_x 2.16
set macro_halo_y 2.16
# Edge, orientation, count and distance from the core edge.
set macro_edges {{north R0 2 10.8} {north MY 2 10.8}}
set rob_west_share 0.12
# The gap keeps the east pair's pin edges over 2 um from the M5 straps that
# cross the macros.
set rob_pair_gap 27.648

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set pin_length 0.4

# POWER
set supply_pin_layer M5
set strap_offset 1.5
set tap_distance 25

# SCAN
set scan_chains 4
set scan_enable_fanout 64

# PLACEMENT
# Repair aims this far above zero slack, because detailed placement and the
# legalizer's moves give some of it back.
set setup_margin 10
set place_density 0.56
set place_routability_driven 1

# CLOCK TREE
# The register-file clock pins come off the tree this far ahead of the mean
# flop, so that their 50 ps hold is met by the tree and not by delay cells.
set clock_max_skew 20
set clock_max_slew 45
set ram_clock_lead 50
set ram_clock_buffer BUFx4_ASAP7_75t_R
set macro_clock_pins {rclk wclk}

# TIMING REPAIR AFTER THE TREE
# Area is cheap here (the rows are under two thirds full), so setup repair
# may spend 20% of area on 1% of period. Hold repair pads only the ends that
# miss the margin, with buffers. The router's default padding went 26 ps past
# the margin on the ports' flops (1,460 buffers at 941 ps). At 16 ps flat
# timing still reads hold inside the link 9 ps or more at FF, where it reads
# about 12 ps worse than the link's own timing on the flit and write buffer
# ports (run record "Speed grade").
set hold_margin 16
set hold_missed_only 1
# The AXI5 handshake inputs take 25 ps more hold here than their budget
# asks. axi_rready sets the select of the 256 R data registers, the top's
# worst setup path, and the late-clocked registers among its ends made the
# top pad the port net itself (16 ps at FF, 34 ps at SS) for hold. Padded
# here, each end gets its own buffer where its setup allows. At 833 ps the
# valids keep their budget: padded, axi_arvalid left the AR buffer's count
# 0.5 ps of setup.
set port_hold_guard 25
set port_hold_guard_ports {axi_rready axi_bready axi_awvalid axi_wvalid axi_arvalid}
set port_hold_guard_ports_1200 {axi_rready axi_bready}
set hold_delay_cells {}
# The shift paths, repaired with scan_en free, take 8 ps: at 3 ps sign-off
# read scan_en at one SE pin 0.7 ps short in scan_shift at FF at 833 ps,
# once the link was laid out in its release 1.0 outline.
set shift_hold_margin 8
set area_per_period 20

# ROUTING
# Capacity held back on M2 to M5 for the global route. The link is crowded
# along its north edge and keeps back less. Repair on the global routes aims
# 12 ps high, as a margin for extraction.
set route_adjustment 0.1
set route_setup_margin 12

# ECO
# The routed repair keeps the setup slack of release 1.2.1 (+20.2 ps), since
# hold repair on the routes takes setup down to this margin.
set eco_setup_margin 20

# FILL
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
