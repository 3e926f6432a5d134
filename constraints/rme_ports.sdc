# PORT DRIVERS
# Timing views of a partition are written with SDC_NO_DRIVERS set, since the
# view would otherwise count the clock port's driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT LOADS
set_load 4 [all_outputs]
