source $::env(FLOW_DIR)/top/common.tcl

# NETLIST
read_verilog $::env(FLOW_NETLIST)
link_design rme_top
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set link ""
set banks [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rme_link"} {
    set link $inst
  } elseif {$master eq "rme_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {$link eq "" || [$link getName] ne $link_instance} {
  fatal "expected one rme_link instance named $link_instance"
}
if {[lmap inst $banks {$inst getName}] ne $bank_instances} {
  fatal "expected rme_bank instances $bank_instances, found [lmap inst $banks {$inst getName}]"
}
set link_width [microns [[$link getMaster] getWidth]]
set link_height [microns [[$link getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
puts [format "PARTITION rme_link %.3f x %.3f um, rme_bank %.3f x %.3f um" $link_width $link_height $bank_width $bank_height]

# OUTLINE
# Both bands and the partition row are whole rows, and every partition
# origin is on the common grid of the site and the M3 and M5 tracks.
set row_height 0.27
set partition_height [expr {max($link_height, $bank_height)}]
set partition_y [expr {$core_inset + $band_height}]
set die_height [expr {2 * ($core_inset + $band_height) + $partition_height}]
set positions [list [list $link $link_edge_gap]]
set x [snap_up [expr {$link_edge_gap + $link_width + $channel_width}] $partition_grid]
foreach bank $banks {
  lappend positions [list $bank $x]
  set x [snap_up [expr {$x + $bank_width + $channel_width}] $partition_grid]
}
set partitions_east [expr {[lindex $positions end 1] + $bank_width}]
set die_width [expr {$partitions_east + $core_inset}]
# u_link stands a strip of rows in from the west die edge, and the core
# starts at the die edge.
set core_llx 0.0
set core_lly $core_inset
set core_urx [expr {$die_width - $core_inset}]
set core_ury [expr {$die_height - $core_inset}]
if {abs(fmod($band_height / $row_height + 1e-9, 1.0)) > 1e-6 || abs(fmod($core_inset / $row_height + 1e-9, 1.0)) > 1e-6} {
  fatal "bands and inset must be whole rows of $row_height um"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "OUTLINE die %.3f x %.3f um (%.2f to 1), bands %.2f um, partitions from y %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $band_height $partition_y]

# PARTITION PLACEMENT
foreach entry $positions {
  lassign $entry inst x
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

set previous_east ""
set widest_channel 0.0
foreach entry $positions {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set llx [microns [$box xMin]]
  set lly [microns [$box yMin]]
  set urx [microns [$box xMax]]
  set ury [microns [$box yMax]]
  if {[$box xMin] % round($partition_grid * $dbu) != 0 || [$box yMin] % round($row_height * $dbu) != 0} {
    fatal "[$inst getName] at ($llx $lly) is off the site and track grid"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || $urx > $die_width + 1e-6 || $ury > $die_height + 1e-6} {
    fatal "[$inst getName] lies outside the die"
  }
  set channel ""
  if {$previous_east ne ""} {
    set channel [expr {$llx - $previous_east}]
    if {$channel < 0} {
      fatal "[$inst getName] overlaps its western neighbour"
    }
    set widest_channel [expr {max($widest_channel, $channel)}]
  }
  set previous_east $urx
  puts [format "PARTITION %-8s %s at (%.3f %.3f) to (%.3f %.3f)%s" [$inst getName] [$inst getOrient] \
    $llx $lly $urx $ury [expr {$channel eq "" ? "" : [format ", channel %.3f um to the west" $channel]}]]
}
if {$widest_channel > $channel_limit} {
  fatal [format "a channel of %.3f um is wider than %.1f um" $widest_channel $channel_limit]
}
if {[[$link getBBox] xMin] != round($link_edge_gap * $dbu)} {
  fatal "$link_instance does not stand $link_edge_gap um from the west die edge"
}

# KEEP-OUTS
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# The partitions route on M1 to M5, so the top keeps off those layers over
# them. The blockages stop short of the edges to leave the pins reachable.
set inset [expr {round($partition_blockage_inset * $dbu)}]
foreach entry $positions {
  set box [[lindex $entry 0] getBBox]
  foreach layer_name $partition_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# PINS
source $flow_dir/top/pins.tcl

save_stage floorplan
