# ROUTER HOOKS
# The layout scripts keep to OpenROAD's commands. Where a step needs the
# router's own commands, the scripts call these procs instead.

# Gives nets a range of routing layers, which the estimates, the repairs and
# the global router follow. Nets behind new buffers take it over.
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Drops the layer ranges of every signal net ahead of detailed routing. The
# global routes keep their layers, but a net held to M4 and above had to
# climb from each cell pin in a stack of vias, which the detailed router
# could not fit in the bands (256,000 markers after its first pass against
# 10,700 without the ranges).
proc hook_reset_net_layers {} {
  set nets [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend nets [sta::db_net_to_sta $net]
    }
  }
  set_net_routing -reset $nets
}

# Lists the nets given a layer range whose global routes leave it.
proc hook_report_net_layers {file} {
  report_net_routing -violators > $file
}

# Repairs buffer every wire into or over a hardened block against crosstalk
# noise, which no sign-off limit asks for. At the top that is every spine
# wire (18,000 buffers in one trial), so these cures are turned off.
proc hook_repair_settings {} {
  set_signoff_parts -noise_cures 0
}

# Repairs setup and hold on the routed design with extracted parasitics,
# and routes and extracts again after each round; a round that loses is
# undone.
# With missed_only, hold repair pads only the ends under the margin (see
# hook_repair_hold).
proc hook_repair_routed {setup_margin hold_margin rules {missed_only 0}} {
  set hold_args [expr {$missed_only ? "-hold_missed_only" : ""}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args $hold_args
}

# Hold repair pads only the ends that miss the margin. By default the
# router's repair also keeps slack in hand at ends that meet it: on the
# bank's global routes it found 6 ends under the margin and added 751
# buffers, most on request inputs with over 30 ps to spare.
proc hook_repair_hold {args} {
  repair_timing -hold -hold_missed_only {*}$args
}

# Opens a trial of layout edits that can be taken back, wires and all.
proc hook_begin_trial {} {
  begin_trial
}

# Keeps the edits since hook_begin_trial, or takes them back.
proc hook_end_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Estimates forecast the extraction rules from here on. Without them the
# top's clock tree read 652 ps at global route where extraction gave 542, so
# repair on the routes worked against a clock 100 ps too late.
proc hook_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# Timing views are read by static timers that time each input of a gate on
# its own, as sign-off times the netlists. The router's timer times the
# inputs of a gate that carry one signal as switching together, which makes
# the gate later: rst_n reaches two or three inputs of 27 gates in a bank, so
# its setup in the bank's SS view was 11.8 ps over the netlist's. The views'
# sessions time each input on its own.
proc hook_view_inputs_one_by_one {} {
  set_joint_inputs 0
}

# Lists the worst late path to each end that has less slack than the bound,
# with its time split into logic, repeaters and wire and what the best wires
# would take, one line an end.
proc hook_report_failing_paths {file scene slack_max} {
  report_failing_paths -scene $scene -slack_max $slack_max -bits -format tsv -file $file
}
