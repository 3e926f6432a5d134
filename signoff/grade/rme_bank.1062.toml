design = "designs/rme_bank.json"

[[mode]]
name = "func"
vars = { GRADE = "1062" }
sdc = ["constraints/rme_bank.func.sdc"]

[[mode]]
name = "scan_shift"
vars = { GRADE = "1062" }
sdc = ["constraints/rme_bank.scan_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The request inputs are held 60 ps and the grants 30 ps in both modes, since
# the paths from the top are the same; every other port is held 0 ps.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.060, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rsp_*"
modes = ["scan_shift"]
input_ns = [0.030, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.060, 0.673]
output_ns = [0.0, 0.713]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.030, 0.200]
output_ns = [0.0, 0.713]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# WORKLOAD POWER
# Each bank's share of the block's 126 mW goal, macro figures included
[[goal]]
figure = "power_mw"
max = 21

# FAULTS
# The hand-off views check (an own check) fails on a timing view whose rst_n
# setup arc (falling, SS) is 11 ps later than the netlist needs.
[[fault]]
name = "view_rst_n_arc_moved"
build = "python3 tests/faults/move_view_arc.py build/rme_bank/abstract/rme_bank_ss.lib rst_n setup_rising fall_constraint 11"
command = "make check-views VIEWS_LEVELS=rme_bank VIEWS_ONLY=liberty"
says = "rst_n setup_fall"
needs = ["$build/rme_bank/abstract/rme_bank_ss.lib", "$build/rme_bank/abstract/rme_bank_tt.lib", "$build/rme_bank/abstract/rme_bank_ff.lib", "$build/rme_bank/abstract/rme_bank.v", "$build/rme_bank/abstract/rme_bank.spef", "$build/rme_bank/abstract/rme_bank.lef", "$build/rme_bank/final/final.v", "$build/rme_bank/final/rme_bank.spef", "$build/rme_bank/final/final.def"]

# RELEASE 2.0 GOALS
# Release 1.3's cell goals: the block's 150,000 shared as bank 4 x 23,300,
# link 34,800 and top 22,000. Setup and hold at least 5 ps; coverage and
# mutants no lower than release 1.3's.
[[goal]]
figure = "placed_cells"
max = 23300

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
