# SCAN STITCH
# The register block's flops on reg_clk form one chain of their own, so that
# no chain changes clock. The clk flops are split by x into the other chains
# with equal counts. Each chain climbs the west half of its share and comes
# down the east half, strip by strip, so that it starts and ends in the south
# band near the scan pins. SDFH has only QN, so each stage inverts.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(2.16 * $dbu)}]

# A flop's clock is found by walking back through the clock gates to a net
# that no gate drives: the clk port's net, or the register clock gate's.
set register_gate ""
foreach inst [$block getInsts] {
  if {[string match *u_reg_clk_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set register_gate [[$inst findITerm GCLK] getNet]
  }
}
if {$register_gate eq "" || $register_gate eq "NULL"} {
  fatal "no register clock gate with a connected GCLK"
}
set clk_net [[$block findBTerm clk] getNet]

proc clock_root {net} {
  while {$net ne "NULL" && $net ne $::register_gate} {
    set gate ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        set gate [$pin getInst]
      }
    }
    if {$gate eq ""} {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

set core_flops [list]
set register_flops [list]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [$box xCenter] [$box yCenter]]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq $register_gate} {
    lappend register_flops $entry
  } elseif {$root eq $clk_net} {
    lappend core_flops $entry
  } else {
    fatal "scan flop [$inst getName] is clocked by neither clk nor the register clock"
  }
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

proc fold {flops strip} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $strip 1] \
                 [serpentine [lrange $flops $half end] $strip 0]]
}

# Flops behind one clock gate are kept together along the walk, as in the
# partitions: the chain meets a gate's group at its first flop and takes all
# of it there. The top's ingress entries (gated) lie among the request
# arbiter's lane registers (ungated), and in serpentine order 1,930 of their
# shift paths crossed between the two, with the capture clock 46 ps after the
# launch at FF, and took a hold buffer each. Ungated flops keep the
# serpentine order.
proc group_by_gate {insts roots} {
  set order [list]
  set groups [dict create]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" || $net in $roots ? [$inst getName] : [$net getName]}]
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

set core_chains [expr {[llength $scan_chain_ports] - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
if {$total < $core_chains || [llength $register_flops] == 0} {
  fatal "$total clk flops and [llength $register_flops] register-clock flops cannot fill the chains"
}
set chains [list]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [group_by_gate [fold [lrange $core_flops $first $last] $strip] [list $clk_net $register_gate]]
}
lappend chains [group_by_gate [fold $register_flops $strip] [list $clk_net $register_gate]]

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

foreach port $scan_chain_ports flops $chains {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fatal "rme_top has no scan_in\[$port\] or scan_out\[$port\] port"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set length 0.0
  set previous ""
  foreach inst $flops {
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
  if {[string match *sync_stage1* [$previous getName]]} {
    fatal "chain $port ends on the synchronizer stage [$previous getName]"
  }

  # scan_out is tied low in the RTL, behind the port buffer that placement
  # gave it. The buffer stays and takes the last flop in place of the tie,
  # whose cells go once nothing else reads them. A flop that drives the port
  # straight also drives logic, which sign-off's port buffer check fails.
  set port_net [$scan_out getNet]
  set port_buffer ""
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set port_buffer [$pin getInst]
      }
    }
  }
  if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    fatal "scan_out\[$port\] has no port buffer of its own"
  }
  set buffer_input [$port_buffer findITerm A]
  set tied [$buffer_input getNet]
  $buffer_input disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set driver ""
    foreach pin [$tied getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      set cell [[$driver getMaster] getName]
      if {[string match BUF* $cell]} {
        set next [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
      } elseif {![string match TIE* $cell]} {
        fatal "scan_out\[$port\] is driven by $cell [$driver getName], not by a tie"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
  $buffer_input connect $net
  puts [format "SCAN chain %d: %d flops on %s, from %s to %s, %.0f um between neighbours" $port [llength $flops] \
    [expr {$port == [lindex $scan_chain_ports end] ? "the register clock" : "clk"}] [[lindex $flops 0] getName] \
    [$previous getName] [expr {$length / $dbu}]]
}
