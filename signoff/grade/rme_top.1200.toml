name = "rme_top-1200"
design = "build/grade-1200/designs/rme_top.json"

[[mode]]
name = "func"
vars = { GRADE = "1200" }
sdc = ["constraints/rme_top.func.sdc"]

[[mode]]
name = "scan_shift"
vars = { GRADE = "1200" }
sdc = ["constraints/rme_top.scan_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "reg_phase"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# WORKLOAD POWER
# Release 1.3's 107.54 mW scaled by 941/833 and 3% added, with the
# partitions counted by their own runs
[[goal]]
figure = "power_mw"
max = 125

# 833 PS GRADE GOALS
# Placed cells: the block's 165,000 shared as bank 4 x 25,500, link 38,000
# and top 25,000. Coverage and mutants no lower than release 1.3's.
[[goal]]
figure = "placed_cells"
max = 25000

[[goal]]
figure = "lines_percent"
min = 90.0

[[goal]]
figure = "branches_percent"
min = 90.0

[[goal]]
figure = "mutants_percent"
min = 96.6
