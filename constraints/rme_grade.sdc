# SPEED GRADE
# The grade comes from the environment (GRADE), so that one SDC serves every
# grade. The chip's port budgets are fixed in ps whatever the grade.
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  set grade 1062
}
switch -- $grade {
  1062 { set clk_period 941 }
  1200 { set clk_period 833 }
  default { error "unknown speed grade $grade" }
}
