include = ["signoff/rme_bank.limits.toml", "signoff/grade/rme_bank.$grade.toml"]

# SPEED GRADE
# -D grade=1200 -D build=build/grade-1200 signs off the 833 ps grade.
[vars]
grade = "1062"
build = "build"

[files]
synth = "$build/rme_bank/synth/synth.v"
def = "$build/rme_bank/final/final.def"
gds = "$build/rme_bank/final/rme_bank.gds"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

# The bench runs the whole top, so the other partition's macro needs its model.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low"
