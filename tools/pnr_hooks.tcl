# ROUTER HOOKS
# The layout scripts keep to OpenROAD's commands. Where a step needs the
# router's own commands, the scripts call these procs instead.

# Gives nets a range of routing layers, which the estimates, the repairs and
# the global router follow. Nets behind new buffers take it over.
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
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
