# SETTINGS
proc fatal {message} {
  puts stderr "ERROR: $message"
  exit 1
}
foreach name {CLOCK_PLATFORM CLOCK_CORNER CLOCK_MODE CLOCK_TOP CLOCK_PARTITIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fatal "$name is not set"
  }
}
set platform $::env(CLOCK_PLATFORM)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set started [clock seconds]

proc need {file} {
  if {![file exists $file]} {
    fatal "missing $file"
  }
  return $file
}

# LIBRARIES
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # Where the kit has two issues of a library, the older is the platform's.
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      fatal "no $group $flavour library at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
# CLOCK_TOP holds the top's final.v and rme_top.spef, each partition folder
# MASTER.v and MASTER.spef, as for flat timing.
set top $::env(CLOCK_TOP)
set partitions [dict create]
foreach entry $::env(CLOCK_PARTITIONS) {
  lassign [split $entry :] master folder
  dict set partitions $master $folder
  read_verilog [need $folder/$master.v]
}
read_verilog [need $top/final.v]
link_design rme_top

read_spef [need $top/rme_top.spef]
set instances [list]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $partitions $master]} {
    read_spef -path [get_full_name $inst] [dict get $partitions $master]/$master.spef
    lappend instances [get_full_name $inst]
  }
}
if {[llength $instances] != 5} {
  fatal "expected five partition instances, found [llength $instances]"
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc constraints/rme_top.$mode.sdc
if {[catch {read_sdc [need $sdc]} message]} {
  fatal "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
# Arrivals are read straight from the search, which has to be brought up to
# date after the clocks are propagated.
sta::worst_slack_cmd max

# ARRIVALS
# The rising edge at each register clock pin, midway between its early and
# late arrival, as the tree reports and sign-off count it. Macro and clock
# gate clock pins are left out.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {1e12 * ([$early arrival] + [$late arrival]) / 2.0}]
}

# The edge at the clk port is time zero. The SDC's driving cell and the wire
# from the pin delay it before the root of the tree, so the arrival at the
# root's input is given too, and arrivals are also counted from there.
set at_root ""
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set arrival [rise_arrival $pin]
  if {$arrival ne "" && ($at_root eq "" || $arrival > $at_root)} {
    set at_root $arrival
    set root_name [get_full_name $pin]
  }
}
if {$at_root eq ""} {
  fatal "no rising edge reaches a load of the clk port"
}

# Registers behind the register clock gate are reg_clk's alone, although
# clk reaches them too.
set on_reg_clk [dict create]
foreach pin [all_registers -clock [get_clocks reg_clk] -rise_clock [get_clocks reg_clk] -edge_triggered -clock_pins] {
  dict set on_reg_clk [get_full_name $pin] 1
}

set groups [dict create]
foreach clock_name {clk reg_clk} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$clock_name eq "clk" && [dict exists $on_reg_clk $name]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {[string match fake* $cell] || [string match ICG* $cell]} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set level top
    if {[regexp {^(u_link|u_bank[0-3])/} $name -> instance]} {
      set level $instance
    }
    dict lappend groups "$level $clock_name" $arrival
    if {$clock_name eq "clk"} {
      dict lappend groups "all clk" $arrival
    }
  }
}

# REPORT
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high]
}

puts [format "CLOCK %s %s clk port at 0.0 ps, root input %s at %.1f ps" $mode $corner $root_name $at_root]
foreach key [list "top clk" "top reg_clk" {*}[lmap instance [lsort $instances] {string cat $instance " clk"}] "all clk"] {
  if {![dict exists $groups $key]} {
    fatal "no register found for $key"
  }
  lassign [summary [dict get $groups $key]] count low mean high
  lassign $key level clock_name
  puts [format "CLOCK %s %s %-7s %-8s %6d flops  mean %6.1f ps (%6.1f after the root input)  min %6.1f  max %6.1f  skew %5.1f ps" \
    $mode $corner $clock_name $level $count $mean [expr {$mean - $at_root}] $low $high [expr {$high - $low}]]
}

# Offset of each partition's mean from the top's own mean, the reference of
# the top's port budgets.
lassign [summary [dict get $groups "top clk"]] count low top_mean high
foreach instance [lsort $instances] {
  lassign [summary [dict get $groups "$instance clk"]] count low mean high
  puts [format "CLOCK %s %s offset %-8s mean %+6.1f ps from the top's own flops" $mode $corner $instance [expr {$mean - $top_mean}]]
}

# The port budgets count from one register that the SDC took as nearest the
# mean, here over the flops of both levels. Reports show its late arrival.
set references [expr {[array exists ::clock_arrival::chosen] ? [lsort [array names ::clock_arrival::chosen]] : {}}]
if {![llength $references]} {
  puts [format "CLOCK %s %s budget reference: the SDC named none" $mode $corner]
}
foreach key $references {
  set pin $::clock_arrival::chosen($key)
  set vertex [lindex [$pin vertices] 0]
  set early [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]}]
  set late [expr {1e12 * [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
  puts [format "CLOCK %s %s budget reference %s: %s, early %.1f ps, late %.1f ps, midway %.1f ps" \
    $mode $corner [lindex [split $key ,] 0] [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
}
puts [format "CLOCK %s %s done in %d s" $mode $corner [expr {[clock seconds] - $started}]]
