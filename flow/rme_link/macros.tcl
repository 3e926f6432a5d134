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

foreach entry $rams x [list $west_x [expr {$west_x + $ram_width}] $east_x [expr {$east_x + $ram_width}]] \
    orientation {R0 MY R0 MY} {
  place_macro -macro_name [lindex $entry 0] -location [list [snap $x $site_width] $top_y] -orientation $orientation
}
