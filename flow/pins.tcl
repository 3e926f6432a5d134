# PIN ORDER
# A section line gives an edge, the span along it as shares of the edge
# (from its west or south end) and the layers, which take the pins in turn.
# Indented lines list the ports in order. A bus without a range takes all
# its bits from bit 0 up.
set order_file $flow_dir/$level/pin_order.txt
set tech [$db getTech]
set ports [dict create]
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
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
  lassign $line edge from to
  if {$edge ni {north south east west} || ![string is double -strict $from] || ![string is double -strict $to]} {
    fatal "$order_file: cannot read the section line '$line'"
  }
  lappend sections [dict create edge $edge from $from to $to layers [lrange $line 3 end] tokens {}]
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
  fatal "pin order names $token, which is no port of $::level"
}

# Macros close to an edge leave no room to turn a pin's wire along it, so
# no pin may sit in the shadow of such a macro.
set shadows [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near [expr {2 * $core_inset * $dbu}]
  if {[$box yMax] >= $die_height * $dbu - $near} {
    lappend shadows [list north [$box xMin] [$box xMax] [$inst getName]]
  }
  if {[$box yMin] <= $near} {
    lappend shadows [list south [$box xMin] [$box xMax] [$inst getName]]
  }
  if {[$box xMin] <= $near} {
    lappend shadows [list west [$box yMin] [$box yMax] [$inst getName]]
  }
  if {[$box xMax] >= $die_width * $dbu - $near} {
    lappend shadows [list east [$box yMin] [$box yMax] [$inst getName]]
  }
}

set placed [dict create]
set taken [dict create]
foreach section $sections {
  set edge [dict get $section edge]
  set layers [dict get $section layers]
  set names [concat {*}[lmap token [dict get $section tokens] {expand_port $token}]]
  set vertical [expr {$edge in {north south}}]
  set length [expr {$vertical ? $die_width : $die_height}]
  set start [expr {[dict get $section from] * $length}]
  set span [expr {([dict get $section to] - [dict get $section from]) * $length}]
  set count [llength $names]

  set index -1
  foreach name $names {
    incr index
    if {[dict exists $placed $name]} {
      fatal "pin order places $name twice"
    }
    if {![dict exists $ports $name]} {
      fatal "pin order names $name, which is no port of $level"
    }
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin lines step
    set position [expr {round(($start + ($index + 0.5) * $span / $count) * $dbu)}]
    set position [expr {$origin + round(double($position - $origin) / $step) * $step}]
    dict lappend taken "$edge $layer_name" [list $position $step $name]
    foreach shadow $shadows {
      lassign $shadow shadow_edge low high macro
      if {$shadow_edge eq $edge && $position >= $low && $position <= $high} {
        fatal "pin $name lies in the shadow of $macro on the $edge edge"
      }
    }

    set width [expr {[$layer getWidth] / double($dbu)}]
    set along [expr {$position / double($dbu)}]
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

# PIN PITCH
# Two pins on one layer must leave a free track between them, so that each
# can be reached from inside without blocking its neighbour.
dict for {key entries} $taken {
  set entries [lsort -integer -index 0 $entries]
  set least ""
  for {set i 1} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries [expr {$i - 1}]] previous step previous_name
    lassign [lindex $entries $i] position step name
    set gap [expr {$position - $previous}]
    if {$gap < 2 * $step} {
      fatal "pins $previous_name and $name on $key are [expr {$gap / double($dbu)}] um apart, under two tracks"
    }
    if {$least eq "" || $gap < $least} {
      set least $gap
    }
  }
  puts [format "PINS %s: %d pins, closest %.3f um apart (track %.3f um)" $key [llength $entries] \
    [expr {$least eq "" ? 0 : $least / double($dbu)}] [expr {$step / double($dbu)}]]
}

foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    fatal "port [$bterm getName] is in no section of $order_file"
  }
}
