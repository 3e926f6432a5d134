# SPINE BANDS
# The request side (ingress queues, request arbiter, request stations) lies
# in the north band; the response side, the register block and the clock root
# lie in the south band. Each station takes the rows of its band next to its
# own bank, over the bank's width, and the rest of each side the other rows
# of its band over the whole die. Global placement keeps every cell in its
# region; the regions are dropped after it, because the legalizer keeps
# cells of no group out of every region, and the buffers that repair adds
# along the wires would be pushed away from them.
set core [$block getCoreArea]
set partition_boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_boxes [$inst getBBox]
  }
}
set partition_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partition_boxes]
set channels [list]
for {set i 1} {$i < [llength $partition_boxes]} {incr i} {
  lappend channels [list [microns [[lindex $partition_boxes [expr {$i - 1}]] xMax]] [microns [[lindex $partition_boxes $i] xMin]]]
}
set link_box [[$block findInst $link_instance] getBBox]
set bands [dict create \
  north [list [expr {[$link_box yMax] + round($partition_halo * $dbu)}] [$core yMax]] \
  south [list [$core yMin] [expr {[$link_box yMin] - round($partition_halo * $dbu)}]]]

set member [dict create]
proc seed_band {band patterns} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::member $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set ::member $inst $band
        incr count
        break
      }
    }
  }
  if {!$count} {
    fatal "no instance matches $patterns"
  }
}

# Names are flat for flattened modules (u_csr.name) and hierarchical for the
# stations, which synthesis keeps (u_rsp_station0/name).
seed_band north {u_ingress_l.* u_ingress_r.* u_req_arb.* u_req_station?/*}
seed_band south {u_rsp_station?/* u_rsp_arb.* u_csr.* u_clock_divider.* u_core_reset_sync.* u_reg_reset_sync.*
  top_rst_n_q* bank_rst_n_q* link_rst_n_q*}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]}]
}

proc output_loads {inst} {
  set loads [list]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

# Gates whose loads all lie in one band join it, a few levels back.
for {set level 0} {$level < 6} {incr level} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $member $inst] || ![is_logic $inst]} {
      continue
    }
    set owners [lsort -unique [lmap load [output_loads $inst] {
      expr {[dict exists $member $load] ? [dict get $member $load] : "-"}
    }]]
    if {[llength $owners] == 1 && $owners ne "-"} {
      dict set member $inst $owners
      incr joined
    }
  }
  if {!$joined} {
    break
  }
}

# The rest go where most of their neighbours are.
set undecided 0
foreach inst [$block getInsts] {
  if {[dict exists $member $inst] || ![is_logic $inst]} {
    continue
  }
  set votes [dict create north 0 south 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $member $neighbour]} {
        dict incr votes [dict get $member $neighbour]
      }
    }
  }
  dict set member $inst [expr {[dict get $votes north] > [dict get $votes south] ? "north" : "south"}]
  incr undecided
}

proc group_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

# The station rows are as many as the largest station needs at the region
# density, with room to grow.
set groups [dict create]
dict for {inst band} $member {
  if {[regexp {^u_(req|rsp)_station(\d)/} [$inst getName] -> side index]} {
    dict lappend groups ${side}_station$index $inst
  } else {
    dict lappend groups ${band}_rest $inst
  }
}
set row [expr {round(0.27 * $dbu)}]
set region_boxes [dict create]
set station_rows 0
foreach name [dict keys $groups *_station*] {
  set width [expr {[[lindex $partition_boxes 1] dx] / double($dbu)}]
  set rows [expr {int(ceil($region_growth * [group_area [dict get $groups $name]] / ($region_density * $width * 0.27)))}]
  set station_rows [expr {max($station_rows, $rows)}]
}
lassign [dict get $bands north] north_y1 north_y2
lassign [dict get $bands south] south_y1 south_y2
set north_split [expr {$north_y1 + $station_rows * $row}]
set south_split [expr {$south_y2 - $station_rows * $row}]
dict set region_boxes north_rest [list [$core xMin] $north_split [$core xMax] $north_y2]
dict set region_boxes south_rest [list [$core xMin] $south_y1 [$core xMax] $south_split]
foreach partition [lrange $partition_boxes 1 end] index {0 1 2 3} {
  dict set region_boxes req_station$index [list [$partition xMin] $north_y1 [$partition xMax] $north_split]
  dict set region_boxes rsp_station$index [list [$partition xMin] $south_split [$partition xMax] $south_y2]
}
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $groups $name] {
    $group addInst $inst
  }
  lassign $box x1 y1 x2 y2
  puts [format "SPINE region %-13s x %6.1f to %6.1f, y %6.2f to %6.2f um: %5d cells, %4.0f um2" $name \
    [microns $x1] [microns $x2] [microns $y1] [microns $y2] [llength [dict get $groups $name]] [group_area [dict get $groups $name]]]
}
puts "SPINE $undecided cells placed by their neighbours"

proc release_bands {} {
  dict for {name box} $::region_boxes {
    set group [$::block findGroup $name]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$::block findRegion $name]
  }
}
