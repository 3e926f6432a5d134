set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach partition {rme_link rme_bank} {
  read_lef $::env(FLOW_ABSTRACTS)/$partition.lef
}
read_def $::env(FLOW_DEF)

# The spine's wires on M6 and M7 over the partitions and bands; the grid and
# the layers below are hidden, since they would cover everything.
set layers [expr {[info exists ::env(FLOW_PICTURE_LAYERS)] ? $::env(FLOW_PICTURE_LAYERS) : "M6 M7"}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $layers}]]
}
save_image -width 2400 {*}$options $::env(FLOW_PICTURE)
