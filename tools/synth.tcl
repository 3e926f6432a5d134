# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
if {$top eq "" || $out eq ""} { error "SYNTH_TOP and SYNTH_OUT must be set" }
file mkdir $out
set_thread_count [setting SYNTH_THREADS 1]

# LIBRARIES
# The first standard-cell library sets the units (ps, fF); macros come last.
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
if {[setting SYNTH_RC] ne ""} {
  flow_source [setting SYNTH_RC]
}

# Port budgets count from the mean clock arrival at the registers, so the
# estimated depth of the clock tree must not count at the ports.
set_layout_estimate -figures {latency 0}

# HIERARCHY
# The top keeps its stations as modules, so that the response lanes stay a
# chain of one AND-OR stage a bank and are not rebuilt into trees.
if {$top eq "rme_top"} {
  set_keep_hierarchy rme_req_station rme_rsp_station
}

# SOURCES
set options [list -top $top]
foreach dir [setting SYNTH_INCLUDE] {
  lappend options -include $dir
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_FILES]

# REGISTERS
# Registers keep their names and polarity, also constant and equal ones, so
# that the layout's scan swap and the register-by-register checks find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[setting SYNTH_RESETS] ne ""} {
  set_reset_inputs [setting SYNTH_RESETS]
}

# CLOCK GATING
if {[setting SYNTH_CLOCK_GATE] ne ""} {
  set except [list]
  if {[setting SYNTH_CLOCK_GATE_EXCEPT] ne ""} {
    set except [list -except [setting SYNTH_CLOCK_GATE_EXCEPT]]
  }
  set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 4] \
    -max_bits [setting SYNTH_CLOCK_GATE_MAX_BITS 0] {*}$except
}

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# REPORTS
write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 -digits 1 > $out/paths.txt
report_check_types > $out/electrical.txt

# Vt mix by cell name suffix; macros and black boxes are not counted.
array set vt {R 0 L 0 SL 0}
set others 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    incr vt($flavour)
  } else {
    incr others
  }
}
set total [expr {$vt(R) + $vt(L) + $vt(SL)}]
set report [open $out/vt.txt w]
puts $report "flavour cells share"
foreach flavour {R L SL} {
  puts $report [format "%s %d %.1f%%" $flavour $vt($flavour) [expr {$total ? 100.0 * $vt($flavour) / $total : 0}]]
}
puts $report "standard_cells $total"
puts $report "other_instances $others"
close $report
