set platform $::env(FLOW_PLATFORM)
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(FLOW_DEF)

# The supply straps are hidden, since they would cover the cells. At 0.18 um
# a pixel a partition is under 800 pixels wide and its picture under 1 MB.
save_image -resolution 0.18 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE)
