name = "rme_link-1200"
design = "build/grade-1200/designs/rme_link.json"

[[mode]]
name = "func"
vars = { GRADE = "1200" }
sdc = ["constraints/rme_link.func.sdc"]

[[mode]]
name = "scan_shift"
vars = { GRADE = "1200" }
sdc = ["constraints/rme_link.scan_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The response inputs are held 70 ps, the credits 60 ps, the configuration
# inputs 30 ps and the AXI5 inputs 10 ps in both modes, since the paths from
# the top are the same; the flit inputs from 5 ps early in functional mode;
# every other port 0 ps.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.070, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "flit_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "axi_*"
modes = ["scan_shift"]
input_ns = [0.010, 4.0]

[[timing.port]]
name = "lreq_*"
modes = ["scan_shift"]
input_ns = [0.060, 4.0]

[[timing.port]]
name = "rreq_*"
modes = ["scan_shift"]
input_ns = [0.060, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["scan_shift"]
input_ns = [0.030, 4.0]

[[timing.port]]
name = "rst_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "flit_*"
modes = ["func"]
input_ns = [-0.005, 0.456]
output_ns = [-0.020, 0.440]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.010, 0.532]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "lreq_*"
modes = ["func"]
input_ns = [0.060, 0.555]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "rreq_*"
modes = ["func"]
input_ns = [0.060, 0.555]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "lrsp_*"
modes = ["func"]
input_ns = [0.070, 0.575]

[[timing.port]]
name = "rrsp_*"
modes = ["func"]
input_ns = [0.070, 0.575]
output_ns = [0.0, 0.605]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.030, 0.555]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_joint_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# WORKLOAD POWER
# The link partition's share of release 1.3's figure scaled by 941/833,
# macro figures included
[[goal]]
figure = "power_mw"
max = 27.1

# 833 PS GRADE GOALS
# Placed cells: the block's 165,000 shared as bank 4 x 25,500, link 38,000
# and top 25,000. Coverage and mutants no lower than release 1.3's.
[[goal]]
figure = "placed_cells"
max = 38000

[[goal]]
figure = "lines_percent"
min = 90.0

[[goal]]
figure = "branches_percent"
min = 90.0

[[goal]]
figure = "mutants_percent"
min = 100.0
