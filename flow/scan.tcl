source $::env(FLOW_DIR)/common.tcl
read_db $build/pdn/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  fatal "$level has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# FLOP SWAP
# Each flop is rebuilt under its own name as its scan twin. The twin has only
# QN as well, so the function is unchanged. SI stays open until the chains
# are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      fatal "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set twin_master [$db findMaster $twin]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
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

# CLOCK GATES
# A gate whose SE is open or tied gets scan_en, so that shift clocks every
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
