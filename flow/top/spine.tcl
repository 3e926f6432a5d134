# CHANNELS
# The top's cells stand in the two bands only. A placement blockage over each
# channel keeps the placer and the repairs out of it, so that its tracks stay
# free for the wires that climb to the link partition's east pins. No region
# is used: buffers that repair adds belong to no group, and the legalizer
# would keep such cells out of every region, away from their wires.
set channels [list]
set boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
set halo [expr {round($partition_halo * $dbu)}]
for {set i 1} {$i < [llength $boxes]} {incr i} {
  set west [lindex $boxes [expr {$i - 1}]]
  set east [lindex $boxes $i]
  set blockage [odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - $halo}] \
    [$east xMin] [expr {[$west yMax] + $halo}]]
  lappend channels [list [microns [$west xMax]] [microns [$east xMin]]]
}
puts "SPINE placement blockages over [llength $channels] channels: [join [lmap channel $channels {format {%.1f-%.1f um} {*}$channel}] {, }]"
