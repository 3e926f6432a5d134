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

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set partition_layers {M1 M2 M3 M4 M5}
set partition_blockage_inset 1.0
set pin_length 0.4

# POWER
set tap_distance 25
set band_strap_pitch 5.4
set m8_width 1.6
set m8_pitch 12.0
set m9_width 1.6
set m9_pitch 10.0
set m9_channel_pitch 5.4
set channel_strip_width 43.0
set stack_max_rows 2
set bump_pitch 50.0
set bump_pad 16.0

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
# the M6 tracks over the partitions, which the global route shows, and the
# repair on the route times the nets that it changes by placement.
set placement_setup_margin 150
set route_setup_margin 150
set route_repair_rounds 3

# SCAN
# The top's chains; the last one takes the register clock's flops.
set scan_chain_ports {20 21 22 23}
