# SCAN STITCH
# The scan flops are split by x into one band per chain, with equal counts.
# Each chain climbs the west half of its band and comes down the east half,
# row strip by row strip in a serpentine, so that it starts and ends near the
# scan pins on the south edge. SDFH has only QN, so each stage inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(2.16 * $dbu)}]

set flops [list]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set total [llength $flops]
if {$total < $scan_chains} {
  fatal "only $total scan flops for $scan_chains chains"
}

proc serpentine {flops strip upward} {
  set keyed [list]
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 == ($upward ? 0 : 1) ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Flops behind one clock gate are kept together along the walk: the chain
# meets a gate's group at its first flop and takes all of it there. Between
# two gated branches the tree shares little path, so derates and skew count
# almost in full on the shift hold check, and such neighbours took most of
# the hold buffers. Ungated flops keep the serpentine order.
proc group_by_gate {insts} {
  set root [[$::block findBTerm clk] getNet]
  set order [list]
  set groups [dict create]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq $root || $net eq "NULL" ? [$inst getName] : [$net getName]}]
    if {![dict exists $groups $key]} {
      lappend order $key
    }
    dict lappend groups $key $inst
  }
  set result [list]
  foreach key $order {
    lappend result {*}[dict get $groups $key]
  }
  return $result
}

set flops [lsort -integer -index 1 $flops]
set chains [list]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  lappend chains [group_by_gate [concat [serpentine [lrange $band 0 [expr {$half - 1}]] $strip 1] \
                                       [serpentine [lrange $band $half end] $strip 0]]]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fatal "$level has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0.0
  set previous ""
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([[$inst getBBox] xCenter] - [[$previous getBBox] xCenter]) + \
                                  abs([[$inst getBBox] yCenter] - [[$previous getBBox] yCenter])}]
    }
    set previous $inst
  }

  # scan_out is tied low in the RTL: drop the tie and drive the port from the
  # last flop.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      set driver [$pin getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        $pin disconnect
        set still_used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set still_used 1
          }
        }
        if {!$still_used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    $scan_out disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts [format "SCAN chain %d: %d flops, from %s to %s, %.0f um between neighbours" $chain \
    [llength [lindex $chains $chain]] [[lindex $chains $chain 0] getName] [$previous getName] \
    [expr {$length / $dbu}]]
}

# DEAD TIES
# Synthesis may drive a tied scan_out through a buffer. Once the port moves
# to the chain, such buffers and their tie drive nothing, and the net left
# behind still carries the port's name, which reads as a second driver of
# the port. They are removed until none is left.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set nets [lmap pin [$inst getITerms] {$pin getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set changed 1
  }
}
puts "SCAN $removed dead tie and buffer cells removed"
