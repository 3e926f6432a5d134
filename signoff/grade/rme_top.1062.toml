design = "designs/rme_top.json"

[[mode]]
name = "func"
vars = { GRADE = "1062" }
sdc = ["constraints/rme_top.func.sdc"]

[[mode]]
name = "scan_shift"
vars = { GRADE = "1062" }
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
# Release 1.2.1's figure, with the partitions counted by their own runs
[[goal]]
figure = "power_mw"
max = 110.04

# RELEASE 2.0 GOALS
# Release 1.3's cell goals: the block's 150,000 shared as bank 4 x 23,300,
# link 34,800 and top 22,000. Setup and hold at least 5 ps; coverage and
# mutants no lower than release 1.3's.
[[goal]]
figure = "placed_cells"
max = 22000

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "lines_percent"
min = 100.0

[[goal]]
figure = "branches_percent"
min = 100.0

[[goal]]
figure = "mutants_percent"
min = 96.6
