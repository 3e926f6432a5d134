source $::env(FLOW_DIR)/top/common.tcl
read_db $build/floorplan/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, so that drop analysis can run on the grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TOP GRID
# Rails on M1 and M2 and M5 straps feed the top's cells in the bands and
# channels; the straps stop at the partitions, whose obstructions cover M5.
# M8 and M9 span the die. M8 straps lie in both bands and across the
# partitions, where stacked vias join them to the partitions' M5 pins. M9 is
# one even mesh, as dense over the partitions as over the channels, since the
# partitions draw most of the current.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $band_strap_pitch -offset 1.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$core_inset + 2.0}] -extend_to_boundary

set m9_count [expr {int($die_width / $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {($die_width - $m9_count * $m9_pitch) / 2}] \
  -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The cut pitches keep the stacked and M8 to M9 vias within the deck's cut
# spacing, which pdngen's default arrays break above M6.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_max_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
define_pdn_grid -name partitions -macro -cells {rme_link rme_bank} -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_max_rows

pdngen

# CHECKS
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fatal "supply $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  fatal "$unconnected supply pins are on no net"
}

# BUMPS
# Two rows of bumps, each rail on a 50 um pitch, the rails alternating along
# a row and swapped between rows. A bump feeds every M9 strap of its net that
# lies wholly under its pad, along the pad's length, so the sign-off sources
# are points every source_step along each such strap. One point a strap
# crowded the whole bump current into 1.6 um of M9 and read 4.6% of drop
# where the pad's length read 2.5% (same layout).
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
}

set middle [expr {$die_height / 2}]
set rows [list [list [expr {$middle - $bump_pitch / 2}] VDD VSS] [list [expr {$middle + $bump_pitch / 2}] VSS VDD]]
set sources [dict create VDD {} VSS {}]
set bumps [list]
foreach row $rows {
  lassign $row y first second
  set index 0
  for {set x [expr {$bump_pitch / 2}]} {$x <= $die_width - $bump_pitch / 4} {set x [expr {$x + $bump_pitch / 2}]} {
    set net_name [expr {$index % 2 ? $second : $first}]
    incr index
    set fed 0
    foreach strap [lsort -unique [dict get $straps $net_name]] {
      lassign $strap west east
      set center [expr {($west + $east) / 2}]
      if {abs($center - $x) <= ($bump_pad - $m9_width) / 2} {
        set reach [expr {$bump_pad / 2 - $source_step / 2}]
        for {set along [expr {-$reach}]} {$along <= $reach + 1e-6} {set along [expr {$along + $source_step}]} {
          dict lappend sources $net_name [list M9 [format %.3f $center] [format %.3f [expr {$y + $along}]]]
        }
        incr fed
      }
    }
    if {!$fed} {
      fatal [format "bump %s at (%.1f %.1f) has no M9 strap of its net under its pad" $net_name $x $y]
    }
    lappend bumps [list $net_name $x $y $fed]
  }
}

set handle [open $build/pdn/bumps.txt w]
puts $handle "# net x_um y_um straps_under_pad"
foreach bump $bumps {
  puts $handle [format "%s %.3f %.3f %d" {*}$bump]
}
close $handle
set handle [open $build/pdn/power_sources.toml w]
puts $handle "# Generated by flow/top/pdn.tcl: feed points on the M9 straps under each bump pad."
puts $handle {[power]}
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $sources $net_name] {format {["%s", %s, %s]} {*}$point}]
  puts $handle "sources.$net_name = \[[join $points {, }]\]"
}
close $handle
foreach net_name {VDD VSS} {
  set count [llength [lsearch -all -index 0 $bumps $net_name]]
  puts [format "GRID %s: %d bumps, %d feed points" $net_name $count [llength [dict get $sources $net_name]]]
}

save_stage pdn
