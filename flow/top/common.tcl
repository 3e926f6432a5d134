# SETTINGS
foreach name {FLOW_PLATFORM FLOW_DIR FLOW_BUILD FLOW_THREADS FLOW_ABSTRACTS FLOW_HOOKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ERROR: $name is not set"
    exit 1
  }
}
set level rme_top
set platform $::env(FLOW_PLATFORM)
set flow_dir $::env(FLOW_DIR)
set build $::env(FLOW_BUILD)
source $flow_dir/top/settings.tcl
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
set stage_start [clock seconds]

proc fatal {message} {
  puts stderr "ERROR: $message"
  exit 1
}


# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Stages up to placement time SS alone; later ones SS and FF together
# (FLOW_CORNERS).
set corners SS
if {[info exists ::env(FLOW_CORNERS)] && [string trim $::env(FLOW_CORNERS)] ne ""} {
  set corners $::env(FLOW_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
# Extracts the routed wires, reads them back as SPEF and the SDC again.
# Timed straight from the extraction, both corners read FF-like clock
# arrivals (routed setup -32 ps where the SPEF gave +11). Port budgets count
# from the mean flop arrival at the time the SDC is read, so it is read
# again once the wires have parasitics.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
  read_built_constraints $::env(FLOW_SDC)
}

proc corner_option {corner} {
  return [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
}
# The kit has two SIMPLE RVT FF libraries; the older one is the platform's
# (211120), and the newer lacks some XOR and XNOR arcs.
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}[corner_option $corner] [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
}

# PARTITION VIEWS
# Each partition comes as an abstract LEF and a timing view for each corner
# (LEVEL_ss.lib and so on). A partition without the view of a corner is a
# black box for timing there.
set timing_views [list]
foreach partition {rme_link rme_bank} {
  set view $::env(FLOW_ABSTRACTS)/$partition
  if {![file exists $view.lef]} {
    fatal "no abstract $view.lef"
  }
  read_lef $view.lef
  foreach corner $corners {
    set file ${view}_[string tolower $corner].lib
    if {[file exists $file]} {
      read_liberty {*}[corner_option $corner] $file
      lappend timing_views $partition/$corner
    }
  }
}
puts "VIEWS partition timing views: [expr {[llength $timing_views] ? $timing_views : "none"}]"

# HELPERS
proc save_stage {name {folder ""}} {
  if {$folder eq ""} {
    set folder $::build/$name
  }
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
  puts [format "STAGE %s done in %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Reads a constraint file and stops on any name that matches nothing.
proc read_constraints {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fatal "reading $file: $message"
  }
  # STA-1122 and STA-1140 come from the FF libraries (an arc that one corner
  # lacks) and name nothing in the file.
  if {[regexp {WARNING STA-(?!1122|1140)} $text]} {
    fatal "$file names objects that do not exist or sets nothing (see the warnings above)"
  }
}

# Constraints of a stage after the tree: port budgets count from the mean
# flop arrival, and clocks are propagated.
proc read_built_constraints {file} {
  set ::clock_tree_built 1
  read_constraints $file
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack at each corner over every path group, one line
# each, also kept in ::corner_slacks.
proc report_corner_slacks {label} {
  foreach corner $::corners {
    set line "TIMING $label $corner"
    foreach side {max min} name {setup hold} {
      sta::redirect_string_begin
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
      set text [sta::redirect_string_end]
      # One line a path group; the worst of them counts.
      set values [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text]
      set slack [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
      dict set ::corner_slacks $label $corner $name $slack
      append line "  $name $slack"
    }
    puts $line
  }
}

# SLACK FOR POWER
# Cells with slack to spare go back from SLVT to LVT, whose cells have the
# same footprint and pins, so no wire moves. A pass that lowers setup below
# the margin is undone.
proc slvt_cells {} {
  set cells [list]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![string match clk* $name]
        && ![string match *clock_delay* $name]} {
      lappend cells $name
    }
  }
  return $cells
}

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_vt {thresholds margin} {
  foreach threshold $thresholds {
    set before [expr {1e12 * [sta::worst_slack_cmd max]}]
    set swapped [list]
    foreach name [slvt_cells] {
      if {[cell_slack $name] > $threshold} {
        set master [get_property [get_cells $name] ref_name]
        replace_cell [get_cells $name] [regsub {_SL$} $master _L]
        lappend swapped [list $name $master]
      }
    }
    set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
    if {$worst < $margin && $worst < $before - 0.05} {
      foreach entry $swapped {
        replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
      }
      puts [format "VT %d cells with over %.0f ps to LVT took setup to %.1f ps, undone" [llength $swapped] $threshold $worst]
      break
    }
    puts [format "VT %d cells with over %.0f ps to LVT, setup %.1f ps, %d SLVT cells left" [llength $swapped] $threshold $worst [llength [slvt_cells]]]
  }
}
