# SETTINGS
foreach name {FLOW_LEVEL FLOW_PLATFORM FLOW_DIR FLOW_BUILD FLOW_THREADS} {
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

foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib

# PROCEDURES
proc fatal {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc save_stage {name} {
  set folder $::build/$name
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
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
  if {[regexp {WARNING STA-} $text]} {
    fatal "$file names objects that do not exist or sets nothing (see the warnings above)"
  }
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
