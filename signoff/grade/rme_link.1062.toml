design = "designs/rme_link.json"

[[mode]]
name = "func"
vars = { GRADE = "1062" }
sdc = ["constraints/rme_link.func.sdc"]

[[mode]]
name = "scan_shift"
vars = { GRADE = "1062" }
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
input_ns = [0.060, 0.663]
output_ns = [0.0, 0.633]

[[timing.port]]
name = "rreq_*"
modes = ["func"]
input_ns = [0.060, 0.663]
output_ns = [0.0, 0.633]

[[timing.port]]
name = "lrsp_*"
modes = ["func"]
input_ns = [0.070, 0.683]

[[timing.port]]
name = "rrsp_*"
modes = ["func"]
input_ns = [0.070, 0.683]
output_ns = [0.0, 0.713]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.030, 0.663]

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
# The link partition's share of the block's 126 mW goal, macro figures included
[[goal]]
figure = "power_mw"
max = 24

# RELEASE 2.0 GOALS
# Release 1.3's cell goals: the block's 150,000 shared as bank 4 x 23,300,
# link 34,800 and top 22,000. Setup and hold at least 5 ps; coverage and
# mutants no lower than release 1.3's.
[[goal]]
figure = "placed_cells"
max = 34800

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
min = 100.0
