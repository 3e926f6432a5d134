# REORDER BUFFER
# The four register files stand near the north edge under the AXI read data
# pins, in two back-to-back pairs: R0 with its pins facing west, then MY with
# its pins facing east. The gap between the pairs takes the logic of the two
# facing pin edges.
#
# The macros block M1 to M4, so every horizontal wire that passes the ROB
# must go above or below it. Standing against the north edge they left only
# the 2.16 um inset above them, and the AXI write data and the remote request
# data that cross the partition from west to east overflowed there. They now
# stand a channel below the core's north edge, which also holds the AXI
# port registers next to their pins.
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
set north_channel [lindex $macro_edges 0 3]
set top_y [snap_down [expr {$core_ury - $north_channel - $ram_height}] 0.048]
set west_x [snap [expr {$core_llx + $rob_west_share * $core_width}] $site_width]
set east_x [snap [expr {$west_x + 2 * $ram_width + $rob_pair_gap}] $site_width]

# PIN EDGES ON THE M5 GRID
# Each pin edge is set so that the nearest M5 track runs along the inner end
# of the pins, 24 nm from the supply bars. Where a track crossed the pins, the
# router dropped V4 vias onto them, and their 46 nm M4 pads came within 13 to
# 23 nm of the bars (M4 spacing is 24 nm). A pad on the inner track would come
# within 1 nm of a bar, so pin access comes in on M4 from outside. The first
# macro of a pair moves west and the second east, by under one track, so that
# they never overlap.
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set pin_depth [expr {round(0.024 * $dbu)}]
set ram_width_dbu [$macro_master_object getWidth]

proc align_pins {x orientation direction} {
  global track_pitch track_offset pin_depth ram_width_dbu
  set x [expr {round($x * $::dbu)}]
  set inner [expr {$orientation eq "R0" ? $x + $pin_depth : $x + $ram_width_dbu - $pin_depth}]
  set phase [expr {($inner - $track_offset) % $track_pitch}]
  if {$phase && $direction eq "up"} {
    set phase [expr {$phase - $track_pitch}]
  }
  return [expr {($x - $phase) / double($::dbu)}]
}

set x0 [align_pins $west_x R0 down]
set x1 [align_pins [expr {$x0 + $ram_width}] MY up]
set x2 [align_pins $east_x R0 down]
set x3 [align_pins [expr {$x2 + $ram_width}] MY up]
foreach entry $rams x [list $x0 $x1 $x2 $x3] orientation {R0 MY R0 MY} {
  place_macro -macro_name [lindex $entry 0] -location [list $x $top_y] -orientation $orientation
}

# PIN TRACK BLOCKAGES
# The router still dropped a via on the inner track of one or two pins a run,
# once the free tracks outside were used up, and patched its pad into a bar.
# A 24 nm M5 blockage along that track over the height of each macro takes
# the choice away. The track outside the pins stays 24 nm clear of it.
set m5 [[$db getTech] findLayer M5]
foreach entry $rams x [list $x0 $x1 $x2 $x3] orientation {R0 MY R0 MY} {
  set llx [expr {round($x * $dbu)}]
  set inner [expr {$orientation eq "R0" ? $llx + $pin_depth : $llx + $ram_width_dbu - $pin_depth}]
  set lly [expr {round($top_y * $dbu)}]
  odb::dbObstruction_create $block $m5 [expr {$inner - $track_offset}] $lly \
    [expr {$inner + $track_offset}] [expr {$lly + [$macro_master_object getHeight]}]
}
