include = "signoff/rme_top.limits.toml"
design = "designs/rme_top.json"

[files]
synth = "build/rme_top/synth/synth.v"
def = "build/rme_top/place/placed.def"
gds = "build/rme_top/final/rme_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rme_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rme_top.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# HARDENED PARTITIONS
[[macro]]
name = "rme_bank"
lef = "build/rme_bank/abstract/rme_bank.lef"
gds = "build/rme_bank/final/rme_bank.gds"
lib = { slow = "build/rme_bank/abstract/rme_bank_ss.lib", typical = "build/rme_bank/abstract/rme_bank_tt.lib", fast = "build/rme_bank/abstract/rme_bank_ff.lib" }

[[macro]]
name = "rme_link"
lef = "build/rme_link/abstract/rme_link.lef"
gds = "build/rme_link/final/rme_link.gds"
lib = { slow = "build/rme_link/abstract/rme_link_ss.lib", typical = "build/rme_link/abstract/rme_link_tt.lib", fast = "build/rme_link/abstract/rme_link_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL passes the partitions' chains through and ties the top's own scan_out bits low"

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

# RESETS AND TEST MODE
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and reach only the two-flop synchronizers of rme_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the synchronizers, so the tester drives both resets straight to the flops in step with clk"
