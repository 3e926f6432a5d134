source $::env(FLOW_DIR)/top/common.tcl
read_db $build/pdn/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fatal "rme_top has no connected scan_en port"
}
set enable [$enable_port getNet]

# FLOP SWAP
# Each flop is rebuilt under its own name as its scan twin, with QN like the
# plain flop, so the function is unchanged. The synchronizers' first stages
# stay plain flops, so no chain passes through a metastable stage.
set swapped [dict create]
set kept [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match *sync_stage1* $name]} {
    lappend kept $name
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    fatal "$name is a [$master getName], which has no scan twin"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  dict incr swapped "[$master getName] -> $twin"
}
dict for {change count} $swapped {
  puts "SCAN $count x $change"
}
if {[llength $kept] != 2} {
  fatal "expected the first stages of two reset synchronizers, found [llength $kept]: $kept"
}
puts "SCAN plain flops kept: [join $kept {, }]"

# CLOCK GATES
# The divider's gate takes scan_en on SE in the RTL. Gates that synthesis
# adds have SE tied low; each gets scan_en, so that shift clocks every
# register behind it.
set gates 0
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne "NULL" && [$net getName] eq [$enable getName]} {
    continue
  }
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    fatal "clock gate [$inst getName] has SE on [$net getName], which is neither scan_en nor a tie"
  }
  $se disconnect
  $se connect $enable
  incr retied
}
puts "SCAN $gates clock gates, $retied of them moved from a tie to scan_en"

global_connect
save_stage scan
