include = ["signoff/rme_link.limits.toml", "signoff/grade/rme_link.$grade.toml"]

# SPEED GRADE
# -D grade=1200 -D build=build/grade-1200 signs off the 833 ps grade.
[vars]
grade = "1062"
build = "build"

[files]
synth = "$build/rme_link/synth/synth.v"
def = "$build/rme_link/final/final.def"
gds = "$build/rme_link/final/rme_link.gds"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "WLAST is ignored; AWLEN alone counts the beats of a write burst"

[[allow]]
what = "unread_input"
names = ["flit_rx_hdr[23]", "flit_rx_hdr[24]"]
reason = "the destination socket of a received packet is not checked, since the link delivers to this endpoint only the packets addressed to it"

[[allow]]
what = "unread_input"
names = ["flit_rx_hdr[34]", "flit_rx_hdr[35]", "flit_rx_hdr[36]"]
reason = "header bits 36 to 34 are sent as zero and not read"

[[allow]]
what = "unread_input"
names = ["lrsp_tag[7]", "lrsp_tag[8]"]
reason = "a local response's tag is the requester's reorder buffer entry in its low seven bits; the two upper bits of the shared tag width are not read"
