include = "signoff/rme_link.limits.toml"
design = "designs/rme_link.json"

[files]
synth = "build/rme_link/synth/synth.v"
def = "build/rme_link/final/final.def"
gds = "build/rme_link/final/rme_link.gds"

[[mode]]
name = "func"
sdc = ["constraints/rme_link.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rme_link.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# The bench runs the whole top, so the other partition's macro needs its model.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low"

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "flit_*"
modes = ["func"]
input_ns = [0.0, 0.386]
output_ns = [0.0, 0.386]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "lreq_*"
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.713]

[[timing.port]]
name = "rreq_*"
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.713]

[[timing.port]]
name = "lrsp_*"
modes = ["func"]
input_ns = [0.0, 0.663]

[[timing.port]]
name = "rrsp_*"
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.713]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.663]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
