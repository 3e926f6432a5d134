# SPINE CUTS
# Horizontal demand is the number of global-route guides on horizontal
# layers that cross a vertical cut; supply is the horizontal tracks across
# the cut that the partitions' obstructions leave free. Cuts stand at the
# middle of each partition and of each channel.
set tech [[ord::get_db] getTech]
set horizontal [list]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= [[$tech findLayer $min_routing_layer] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend horizontal $layer
  }
}

set boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [list [$inst getName] [$inst getBBox]]
  }
}
set boxes [lsort -integer -index 0 [lmap entry $boxes {list [[lindex $entry 1] xMin] {*}$entry}]]
set cuts [list]
set previous ""
foreach entry $boxes {
  lassign $entry west name box
  if {$previous ne ""} {
    lappend cuts [list "channel west of $name" [expr {($previous + [$box xMin]) / 2}]]
  }
  lappend cuts [list "middle of $name" [expr {([$box xMin] + [$box xMax]) / 2}]]
  set previous [$box xMax]
}

# Nets with pins on both sides of a cut must cross it, whatever their route.
set demand [dict create]
set crossing [dict create]
foreach cut $cuts {
  dict set demand [lindex $cut 1] [dict create]
  dict set crossing [lindex $cut 1] 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs [list]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    foreach cut $cuts {
      set x [lindex $cut 1]
      if {$west < $x && $east > $x} {
        dict incr crossing $x
      }
    }
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ni $horizontal} {
      continue
    }
    set box [$guide getBox]
    foreach cut $cuts {
      set x [lindex $cut 1]
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict update demand $x counts {
          dict incr counts [$layer getName]
        }
      }
    }
  }
}

set handle [open $reports/spine_cuts.rpt w]
puts $handle [format "%-28s %9s %8s %8s %8s %6s  %s" cut x_um nets guides tracks use_pct "guides/tracks by layer"]
set worst 0.0
foreach cut $cuts {
  lassign $cut label x
  set total_demand 0
  set total_tracks 0
  set by_layer [list]
  foreach layer $horizontal {
    set grid [$block findTrackGrid $layer]
    set tracks 0
    foreach y [$grid getGridY] {
      set blocked 0
      if {[$layer getName] in $partition_layers} {
        foreach entry $boxes {
          set box [lindex $entry 2]
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set blocked 1
            break
          }
        }
      }
      if {!$blocked} {
        incr tracks
      }
    }
    set count [expr {[dict exists $demand $x [$layer getName]] ? [dict get $demand $x [$layer getName]] : 0}]
    incr total_demand $count
    incr total_tracks $tracks
    lappend by_layer "[$layer getName] $count/$tracks"
  }
  set use [expr {100.0 * $total_demand / $total_tracks}]
  set worst [expr {max($worst, $use)}]
  puts $handle [format "%-28s %9.3f %8d %8d %8d %6.1f  %s" $label [microns $x] [dict get $crossing $x] \
    $total_demand $total_tracks $use [join $by_layer {, }]]
}
close $handle
puts [format "CUTS worst horizontal use across a vertical cut: %.1f%% (see spine_cuts.rpt)" $worst]
