source $::env(FLOW_DIR)/common.tcl
read_db $build/floorplan/floorplan.odb

# TAPS
# Taps every 25 um in each row keep every cell within the kit's 30 um
# latch-up distance. Endcaps close each row segment.
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on M1 and M2, vertical straps on M5 that also form the supply
# pins. M5 is free over the macros, so the straps cross them and reach their
# M4 supply bars through the macro grid below.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

save_stage pdn
