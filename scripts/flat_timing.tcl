# SETTINGS
proc fatal {message} {
  puts stderr "ERROR: $message"
  exit 1
}
foreach name {FLAT_PLATFORM FLAT_MODE FLAT_CORNER FLAT_OUT FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fatal "$name is not set"
  }
}
set platform $::env(FLAT_PLATFORM)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set started [clock seconds]
file mkdir [file dirname $out]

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
# The SRAM and register-file macros have a single view, read at every corner.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
# Each partition folder holds MASTER.v and MASTER.spef from its final stage.
set partitions [dict create]
foreach entry $::env(FLAT_PARTITIONS) {
  lassign [split $entry :] master folder
  dict set partitions $master $folder
  read_verilog [need $folder/$master.v]
}
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design rme_top

# PARASITICS
# The top's SPEF, then each partition's under every instance of it.
read_spef [need $::env(FLAT_TOP_SPEF)]
set instances 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $partitions $master]} {
    read_spef -path [get_full_name $inst] [dict get $partitions $master]/$master.spef
    puts "FLAT_SPEF [get_full_name $inst] $master"
    incr instances
  }
}
if {$instances != 5} {
  fatal "expected five partition instances (u_link, u_bank0 to u_bank3), found $instances"
}

# CONSTRAINTS
# The committed SDC of the mode, as after the clock tree.
set ::clock_tree_built 1
set sdc constraints/rme_top.$mode.sdc
sta::redirect_string_begin
set status [catch {read_sdc [need $sdc]} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  fatal "reading $sdc: $message"
}
# The SDC times the design for its port budgets, so warnings on parasitics
# come up here as well; they are judged below.
if {[regexp {WARNING STA-(?!1122|1140|3192|3366)} $text]} {
  fatal "$sdc names objects that do not exist or sets nothing (see the warnings above)"
}
foreach {-> count nets file} [regexp -all -inline {(\d+) loads of (\d+) nets are not joined to their drivers} $text] {
  puts "FLAT_NOTE $count loads of $nets nets in a SPEF are not joined to their drivers by resistors"
}
set_propagated_clock [all_clocks]

# ANNOTATION
# Every net with a driver and a load must carry parasitics from one of the
# SPEF files. Outputs that drive nothing (unused carry outputs of adders)
# have no wire to extract and are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fatal "could not read the parasitic annotation report"
}
set dangling 0
set missing [list]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fatal "unannotated driver $name is no pin of the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr dangling
  } else {
    lappend missing $name
  }
}
puts "FLAT_NOTE $dangling of $unannotated unannotated drivers drive no load"
if {[llength $missing]} {
  fatal "[llength $missing] drivers of loaded nets have no parasitics, first [lindex $missing 0]"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  puts "FLAT_NOTE $partial drivers have parasitics that reach only some of their loads"
}

# TIMING
# The timer returns seconds; the figures here are in ps.
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 > ${out}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 > ${out}_hold.rpt

proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
}
puts [format "FLAT %s %s setup %.1f ps (TNS %.1f), hold %.1f ps, %d s" $mode $corner $setup $tns $hold [expr {[clock seconds] - $started}]]

# Port paths count from the mean flop arrival, which flat takes over the
# flops of both levels and the top alone over its own, so the paths between
# registers are given apart.
proc register_slack {side} {
  set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.1f ps" [expr {1e12 * [[lindex $paths 0] slack]}]]
}
puts "FLAT $mode $corner between registers: setup [register_slack max], hold [register_slack min]"
puts "FLAT $mode $corner worst setup path: [worst_path max]"
puts "FLAT $mode $corner worst hold path: [worst_path min]"

# CLOCK REFERENCE
# Port budgets count from the mean flop arrival over every register of the
# assembled block. The top's own timing takes the mean over its own flops,
# so the two must agree for both to judge the ports alike.
set all_arrivals [list]
set top_arrivals [list]
foreach cell [all_registers -edge_triggered] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq ""} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e9} {
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  lappend all_arrivals $arrival
  if {[string first / [get_full_name $cell]] < 0} {
    lappend top_arrivals $arrival
  }
}
if {![llength $all_arrivals] || ![llength $top_arrivals]} {
  fatal "no flop clock arrivals to compare"
}
set all_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / double([llength $all_arrivals])}]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / double([llength $top_arrivals])}]
set offset [expr {$top_mean - $all_mean}]
puts [format "FLAT %s %s mean flop arrival: %.1f ps over all %d flops, %.1f ps over the top's %d, top %+.1f ps" \
  $mode $corner $all_mean [llength $all_arrivals] $top_mean [llength $top_arrivals] $offset]

# VERDICT
set misses [list]
if {$setup < 0} {
  lappend misses "setup"
}
if {$hold < 0} {
  lappend misses "hold"
}
if {abs($offset) > 10.0} {
  lappend misses "the top's mean flop arrival is over 10 ps from the flat mean"
}
puts "FLAT $mode $corner verdict [expr {[llength $misses] ? "FAIL: [join $misses {, }]" : "PASS"}]"
