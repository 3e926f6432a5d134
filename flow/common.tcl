# SETTINGS
foreach name {FLOW_LEVEL FLOW_PLATFORM FLOW_DIR FLOW_BUILD FLOW_THREADS FLOW_HOOKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ERROR: $name is not set"
    exit 1
  }
}
set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_PLATFORM)
set flow_dir $::env(FLOW_DIR)
set build $::env(FLOW_BUILD)
source $flow_dir/$level/settings.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
set stage_start [clock seconds]

# LIBRARIES
# Every Vt is read, so that any flavour that synthesis picked links. Repair
# takes its cells from the dont_use list of each stage.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# Stages after placement time SS and FF together (FLOW_CORNERS); the macro
# has one view, read at every corner.
set corners SS
if {[info exists ::env(FLOW_CORNERS)] && [string trim $::env(FLOW_CORNERS)] ne ""} {
  set corners $::env(FLOW_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/$macro_master.lib
}

# PROCEDURES
proc fatal {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc save_stage {name {file ""}} {
  if {$file eq ""} {
    set file $name
  }
  set folder $::build/$name
  file mkdir $folder
  write_db $folder/$file.odb
  write_def $folder/$file.def
  puts [format "STAGE %s done in %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# Reads a constraint file and stops on any warning, such as a name that
# matches nothing or a command that sets nothing.
proc read_constraints {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fatal "reading $file: $message"
  }
  # STA-1122 and STA-1140 come from the FF libraries (an arc that one corner
  # lacks, a macro view read at each corner) and name nothing in the file.
  if {[regexp {WARNING STA-(?!1122|1140)} $text]} {
    fatal "$file names objects that do not exist or sets nothing (see the warnings above)"
  }
}

# Clock insertion from the clk port to the flops in the session's one
# corner, at a few input slews: min, max and mean over every flop of the
# middle of early and late arrival. Most flops sit behind clock gates, so the
# mean lies well above the middle of the timing view's clock tree arcs, and
# the top balances its own flops to this mean.
proc write_clock_insertion {file} {
  set pins [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set pin [get_pins -quiet [$inst getName]/CLK]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  set handle [open $file w]
  foreach slew {5 10 20 30 40} {
    set_input_transition $slew [get_ports clk]
    set arrivals [list]
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late ne "" && $early ne "" && abs($late) < 1e9} {
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $arrivals]} {
      fatal "no flop has a clock arrival for $file"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts $handle [format "slew_ps %d flops %d min_ps %.2f max_ps %.2f mean_ps %.2f" $slew [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
  close $handle
  set_input_transition 0 [get_ports clk]
}

# Every supply pin must be on a net, and each supply net one connected grid.
proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fatal "supply $net: $message"
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    fatal "$unconnected supply pins are on no net"
  }
}

# The scan twin of a flop master, or "" for a cell that is no flop.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_.*)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

# Worst setup and hold slack and setup TNS at each corner, one line each.
proc report_corner_slacks {} {
  foreach corner $::corners {
    set line "TIMING $corner"
    foreach side {max min} label {setup hold} {
      sta::redirect_string_begin
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
      set text [sta::redirect_string_end]
      set slack "none"
      regexp {(-?[0-9]+\.[0-9]+)} $text -> slack
      append line "  $label $slack"
    }
    puts $line
  }
}

# Constraints of a stage after the tree: port budgets count from the mean
# flop arrival, and clocks are propagated.
proc read_built_constraints {file} {
  set ::clock_tree_built 1
  read_constraints $file
  set_propagated_clock [all_clocks]
}

# LATE CLOCK GATES
# A gate sits about 80 ps up the tree from its flops, so enables that come
# from late ports (req_valid) miss its setup by a few ps, which repair can't
# mend. Such a gate becomes its LVT twin, whose setup is about 17 ps shorter
# at SS. The function and the footprint stay, and so does the tree.
proc swap_late_clock_gates {estimate margin} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ICG*_ASAP7_75t_R $master_name]} {
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -scenes SS -to [sta::find_pin "[$inst getName]/ENA"] -format slack_only -digits 1
    set text [sta::redirect_string_end]
    if {[regexp {(-?[0-9]+\.[0-9]+)} $text -> slack] && $slack < $margin} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master_name _L]]
      incr swapped
    }
  }
  puts "REPAIR $swapped clock gates swapped to LVT"
  if {$swapped} {
    estimate_parasitics $estimate
    repair_timing -setup -setup_margin $margin
  }
}

# SCAN ENABLE REPAIR
# The functional constraints hold scan_en at 0, and repair leaves the nets of
# a port under case analysis alone, so after placement the scan_en tree was
# never buffered for slew (0.46 ns at SS on the link). It is repaired with the
# constant lifted, which also covers shift mode, where scan_en switches.
proc repair_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Slew, capacitance and fanout misses on every net, scan_en included, written
# to a report and counted in the stage log.
proc report_electrical {file} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 [get_ports scan_en]
  set handle [open $file]
  set misses [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  puts "ELECTRICAL $misses pins over a slew, capacitance or fanout limit with scan_en free"
}

# PORT HOLD GUARD
# A level may give some inputs more hold than its SDC asks (port_hold_guard
# ps on port_hold_guard_ports, or on port_hold_guard_ports_GRADE where the
# grade has its own list, settings.tcl) for the span of a hold repair:
# their earliest arrival moves that much sooner against the same reference,
# and the latest stays.
proc guard_port_hold {on} {
  if {![info exists ::port_hold_guard] || $::port_hold_guard == 0} {
    return
  }
  set ports $::port_hold_guard_ports
  if {[info exists ::env(GRADE)] && [info exists ::port_hold_guard_ports_$::env(GRADE)]} {
    set ports [set ::port_hold_guard_ports_$::env(GRADE)]
  }
  set guard [expr {$on ? $::port_hold_guard : 0}]
  set_input_delay {*}$::clk_outside -min [expr {$::axi_input_min - $guard}] [get_ports $ports]
  if {$on} {
    puts "HOLD inputs $ports repaired $guard ps sooner than the SDC gives"
  }
}

# HOLD REPAIR
# Where the level's settings allow it (hold_delay_cells), hold repair may use
# the kit's delay cells, which the platform's *xp* pattern bars everywhere
# else: at FF (Liberty, second slew, least load) HB4xp67 gives 35 ps for
# 0.102 um2 where BUFx2 gives 14 ps for 0.073 um2. With hold_missed_only the
# repair pads only the ends under its margin.
proc repair_hold {args} {
  if {[llength $::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  if {$::hold_missed_only} {
    hook_repair_hold {*}$args
  } else {
    repair_timing -hold {*}$args
  }
  if {[llength $::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}
