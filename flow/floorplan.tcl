source $::env(FLOW_DIR)/common.tcl

# NETLIST
read_verilog $::env(FLOW_NETLIST)
link_design $level
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# MEASURED AREA
# Flops are counted at the size of their scan twin, because every one of
# them is swapped before placement.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      fatal "no scan twin $twin in the libraries"
    }
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# OUTLINE
set core_height [expr {$die_height - 2 * $core_inset}]
set needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
# A partition whose outline is fixed in its settings keeps it, and its
# utilization follows the netlist.
if {[info exists die_width]} {
  set core_width [expr {$die_width - 2 * $core_inset}]
} else {
  set core_width [snap_up [expr {$needed / $core_height}] $outline_grid]
  set die_width [expr {$core_width + 2 * $core_inset}]
}
set core_llx $core_inset
set core_lly $core_inset
set core_urx [expr {$die_width - $core_inset}]
set core_ury [expr {$die_height - $core_inset}]

puts "OUTLINE netlist: $cells cells, $flops flops, $macros macros"
puts [format "OUTLINE cells %.1f um2 + scan growth %.1f um2 + macros %.1f um2 = %.1f um2" \
  $cell_area $scan_growth $macro_area [expr {$cell_area + $scan_growth + $macro_area}]]
puts [format "OUTLINE core needed at %.0f%%: %.1f um2, height %.2f um, so width %.2f / %.2f = %.2f um, rounded up to %.3f um" \
  [expr {100 * $utilization}] $needed $core_height $needed $core_height [expr {$needed / $core_height}] $core_width]
puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
set site_width 0.054
set macro_master_object [$db findMaster $macro_master]
source $flow_dir/$level/macros.tcl

# Every macro must sit inside the core, on the manufacturing grid, with its
# M4 pins on M4 tracks, and overlap no other macro.
set placed_macros [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  if {$llx < $core_llx - 1e-6 || $lly < $core_lly - 1e-6 || $urx > $core_urx + 1e-6 || $ury > $core_ury + 1e-6} {
    fatal "macro [$inst getName] at ($llx $lly $urx $ury) lies outside the core"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    fatal "macro [$inst getName] at y $lly is off the M4 track grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fatal "macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
  puts [format "MACRO %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] $llx $lly $urx $ury]
}

# KEEP-OUTS
# Rows are cut around each macro by its halo.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
source $flow_dir/pins.tcl

save_stage floorplan
