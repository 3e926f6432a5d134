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
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}

# PARTITION VIEWS
# Each partition comes as an abstract LEF and, once it is placed, a timing
# view at SS. A partition without a timing view is a black box for timing.
set timing_views [list]
foreach partition {rme_link rme_bank} {
  set view $::env(FLOW_ABSTRACTS)/$partition
  if {![file exists $view.lef]} {
    fatal "no abstract $view.lef"
  }
  read_lef $view.lef
  if {[file exists $view.lib]} {
    read_liberty $view.lib
    lappend timing_views $partition
  }
}
puts "VIEWS partitions with timing views: [expr {[llength $timing_views] ? $timing_views : "none"}]"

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
  if {[regexp {WARNING STA-} $text]} {
    fatal "$file names objects that do not exist or sets nothing (see the warnings above)"
  }
}
