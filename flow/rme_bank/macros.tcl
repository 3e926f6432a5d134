# SRAM COLUMNS
# Lanes 0 and 1 stand in the west column and lanes 2 and 3 in the east one,
# the lower lane on top. The west column is mirrored so that both pin edges
# face the logic between the columns.
set rams [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend rams [list [$inst getName] $inst]
  }
}
if {[llength $rams] != $macro_count} {
  fatal "expected $macro_count $macro_master, found [llength $rams]"
}
set rams [lsort -dictionary -index 0 $rams]

set ram_width [expr {[$macro_master_object getWidth] / double($dbu)}]
set ram_height [expr {[$macro_master_object getHeight] / double($dbu)}]
set stack_bottom [snap [expr {$core_lly + ($core_height - 2 * $ram_height - $macro_stack_gap) / 2}] 0.048]
set east_x [snap_down [expr {$core_urx - $ram_width}] $site_width]

foreach entry $rams column {west west east east} row {1 0 1 0} {
  set y [expr {$stack_bottom + $row * ($ram_height + $macro_stack_gap)}]
  if {$column eq "west"} {
    place_macro -macro_name [lindex $entry 0] -location [list $core_llx $y] -orientation MY
  } else {
    place_macro -macro_name [lindex $entry 0] -location [list $east_x $y] -orientation R0
  }
}

# SLOT BLOCKAGES
# The strips between each column and the core's north and south edges are
# too thin for useful logic, so global placement keeps out of them. Their
# rows stay, because their M2 rails tie the straps over the SRAMs to the
# grid, and the blockages are soft so that the taps in them stay legal.
set stack_top [expr {$stack_bottom + 2 * $ram_height + $macro_stack_gap}]
foreach {x1 x2} [list $core_llx [expr {$core_llx + $ram_width + $macro_halo_x}] \
                      [expr {$east_x - $macro_halo_x}] $core_urx] {
  foreach {y1 y2} [list $core_lly [expr {$stack_bottom - $macro_halo_y}] \
                        [expr {$stack_top + $macro_halo_y}] $core_ury] {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
  }
}
