# PIN ORDER
# A section line gives an edge and either the span along it as shares of
# the edge with the layers that take the pins in turn, or 'align INSTANCE'.
# Indented lines list ports; a bus without a range takes all its bits.
set order_file $flow_dir/top/pin_order.txt
set tech [$db getTech]
set ports [dict create]
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set ports $name $bterm
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  }
}

set sections [list]
set handle [open $order_file]
foreach line [split [read $handle] \n] {
  regsub {#.*$} $line {} line
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string is space [string index $line 0]]} {
    if {![llength $sections]} {
      fatal "$order_file: ports before the first section"
    }
    set last [lindex $sections end]
    dict lappend last tokens {*}$line
    lset sections end $last
    continue
  }
  set edge [lindex $line 0]
  if {$edge ni {north south east west}} {
    fatal "$order_file: cannot read the section line '$line'"
  }
  if {[lindex $line 1] eq "align"} {
    lappend sections [dict create edge $edge align [lindex $line 2] tokens {}]
    continue
  }
  lassign $line edge from to
  if {![string is double -strict $from] || ![string is double -strict $to] || [llength $line] < 4} {
    fatal "$order_file: cannot read the section line '$line'"
  }
  lappend sections [dict create edge $edge align "" from $from to $to layers [lrange $line 3 end] tokens {}]
}
close $handle

proc expand_port {token} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $token -> base high low]} {
    set names [list]
    for {set index [expr {min($low, $high)}]} {$index <= max($low, $high)} {incr index} {
      lappend names "$base\[$index\]"
    }
    return $names
  }
  if {[dict exists $::ports $token]} {
    return [list $token]
  }
  if {[dict exists $::buses $token]} {
    return [lmap index [lsort -integer [dict get $::buses $token]] {string cat $token "\[$index\]"}]
  }
  fatal "pin order names $token, which is no port of rme_top"
}

# The pin shape of an instance on the net of a port.
proc facing_pin {bterm instance_name} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fatal "port [$bterm getName] is on no net"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne $instance_name} {
      continue
    }
    set inst [$iterm getInst]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        return [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  fatal "port [$bterm getName] reaches no pin of $instance_name"
}

set die_width_dbu [expr {round($die_width * $dbu)}]
set die_height_dbu [expr {round($die_height * $dbu)}]
set placed [dict create]
foreach section $sections {
  set edge [dict get $section edge]
  set names [concat {*}[lmap token [dict get $section tokens] {expand_port $token}]]
  foreach name $names {
    if {[dict exists $placed $name]} {
      fatal "pin order places $name twice"
    }
  }

  if {[dict get $section align] ne ""} {
    set instance_name [dict get $section align]
    foreach name $names {
      lassign [facing_pin [dict get $ports $name] $instance_name] layer_name x1 y1 x2 y2
      set width [expr {$x2 - $x1}]
      set height [expr {$y2 - $y1}]
      switch $edge {
        west {
          if {$x1 != [[[$block findInst $instance_name] getBBox] xMin]} {
            fatal "$instance_name pin for $name is not on its west edge"
          }
          set center [list [expr {round($pin_length * $dbu) / 2}] [expr {$y1 + $height / 2}]]
          set width [expr {round($pin_length * $dbu)}]
        }
        east {
          set center [list [expr {$die_width_dbu - round($pin_length * $dbu) / 2}] [expr {$y1 + $height / 2}]]
          set height [expr {round([[$tech findLayer $layer_name] getWidth])}]
          set width [expr {round($pin_length * $dbu)}]
        }
        north {
          set center [list [expr {$x1 + $width / 2}] [expr {$die_height_dbu - round($pin_length * $dbu) / 2}]]
          set height [expr {round($pin_length * $dbu)}]
        }
        south {
          set center [list [expr {$x1 + $width / 2}] [expr {round($pin_length * $dbu) / 2}]]
          set height [expr {round($pin_length * $dbu)}]
        }
      }
      place_pin -pin_name $name -layer $layer_name \
        -location [lmap value $center {expr {$value / double($dbu)}}] \
        -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
      dict set placed $name $edge
    }
    puts [format "PINS %-5s %d pins aligned to %s" $edge [llength $names] $instance_name]
    continue
  }

  set layers [dict get $section layers]
  set vertical [expr {$edge in {north south}}]
  set length [expr {$vertical ? $die_width : $die_height}]
  set start [expr {[dict get $section from] * $length}]
  set span [expr {([dict get $section to] - [dict get $section from]) * $length}]
  set count [llength $names]
  set index -1
  foreach name $names {
    incr index
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin lines step
    set position [expr {round(($start + ($index + 0.5) * $span / $count) * $dbu)}]
    set position [expr {$origin + round(double($position - $origin) / $step) * $step}]
    set along [expr {$position / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {$die_height - $pin_length / 2}]] }
      south { set location [list $along [expr {$pin_length / 2}]] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $along] }
      west  { set location [list [expr {$pin_length / 2}] $along] }
    }
    set size [expr {$vertical ? [list $width $pin_length] : [list $pin_length $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    dict set placed $name $edge
  }
  puts [format "PINS %-5s %.3f to %.3f um, %d pins on %s" $edge $start [expr {$start + $span}] $count $layers]
}

# PIN CHECKS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    fatal "port [$bterm getName] is in no section of $order_file"
  }
}
set western_fifth [expr {$die_width / 5}]
set east_pins 0
set axi_east 0.0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMax] >= $die_width_dbu} {
    incr east_pins
  }
  if {[string match axi_* [$bterm getName]]} {
    set axi_east [expr {max($axi_east, [$box xMax] / double($dbu))}]
  }
}
if {$east_pins} {
  fatal "$east_pins pins lie on the east edge"
}
if {$axi_east > $western_fifth} {
  fatal [format "AXI5 pins reach x %.3f um, past the western fifth at %.3f um" $axi_east $western_fifth]
}
puts [format "PINS AXI5 pins end at x %.3f um, the western fifth at %.3f um" $axi_east $western_fifth]

# PIN PITCH
# Two pins on one layer must leave a free track between them, so that each
# can be reached from inside without blocking its neighbour.
set taken [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set center [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set side [expr {$vertical ? ([$box yMin] == 0 ? "south" : "north") : ([$box xMin] == 0 ? "west" : "east")}]
      dict lappend taken "$side [$layer getName]" [list $center [$layer getPitch] [$bterm getName]]
    }
  }
}
dict for {key entries} $taken {
  set entries [lsort -integer -index 0 $entries]
  set least ""
  for {set i 1} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries [expr {$i - 1}]] previous step previous_name
    lassign [lindex $entries $i] position step name
    set gap [expr {$position - $previous}]
    if {$gap < 2 * $step} {
      fatal "pins $previous_name and $name on $key are [microns $gap] um apart, under two tracks"
    }
    if {$least eq "" || $gap < $least} {
      set least $gap
    }
  }
  puts [format "PINS %s: %d pins, closest %.3f um apart" $key [llength $entries] [expr {$least eq "" ? 0 : [microns $least]}]]
}
