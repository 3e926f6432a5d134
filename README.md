# Arkab-RME

Arkab-RME is the remote-memory endpoint of one socket link of a multi-socket
accelerator. It holds a 32 KB slice of the socket's synchronization memory in
four banks, serves it to local agents over a 256-bit AXI5 slave with atomic
transactions and to remote sockets over a 256-bit credited flit interface, and
forwards local requests aimed at other sockets over the same link. It is built
in ASAP7 at 941 ps (1.0625 GHz) as a top level, `rme_top`, with two hardened
partitions: the link partition `rme_link` (AXI5 slave, packetizer, flit
transmit and receive, a 128-entry reorder buffer over four register files),
placed once, and the bank partition `rme_bank` (input queue, a lock table of
8 entries, the atomic unit after TLAtomicAutomata, four 256 x 64 SRAMs),
placed four times.

<img src="runs/rme_top/final.png" width="720" alt="Routed top level: the link partition at the west end, four banks, request band north and response band south, with the top's wires on M6 and M7">

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the
design review (`doc/design_review.rst`), the protocol models
(`doc/models.rst`), the integration notes (`doc/integration.rst`) and the
release note (`doc/release.rst`). Runs and their records are in `runs/`. The
tools that synthesize, place and route, simulate and check equivalence, with
their versions and the step each one runs, are listed in `tools/README.rst`.

## Status

Release 1.2.1 is commit 3f404ef (tag v1.2.1). It keeps release 1.2's partitions, clock,
outline, pins, pin orders, abstracts and the top's port budgets, and mends
two things that release 1.2 left open:

- The partitions' timing views now stand for their netlists as sign-off times
  them. The view step timed the inputs of a gate that carry one signal as
  switching together, which put 11.8 ps (bank) and 10.6 ps (link) on
  `rst_n`'s setup, so the hand-off views check failed. The views are now
  written with each input timed on its own, and every arc lies within 1.26 ps
  of the netlists (run record "Reset arcs of the timing views", design review
  DR-26).
- The assertion `gated_clock_enabled` in the clock gate wrapper fails when a
  gated clock rises at an edge before which its enable and scan enable were
  both low. Sign-off's fault at the top shows it catching release 1.2's
  surviving mutant in all 12 bench runs.

The partitions' layouts are those of release 1.2 byte for byte. The top
reads the views from placement on, so its layout is new: its partition clock
feeds are now sized for targets at SS and FF, and its routed repair gives the
data inputs 6 ps more hold, which flat timing and the top's sign-off needed
on the new placement.

One `make signoff SIGNOFF_RECORD=--record` from a fresh clone of that commit,
with an empty build folder, built every level and gave SIGNOFF PASS at all
three: `rme_bank` (29 checks), `rme_link` (28) and `rme_top` (30, DRC and
LVS among them, and the levels check on the partitions' runs). Every own
check that it runs after them passed, the hand-off views check included, and
`signoff/pending` is empty. The console output is in `runs/LEVEL/signoff.txt`
and the figures in `runs/signoff.csv`. The sign-off of each level was then
run again on that build and its records with the release bars (`signoff run
signoff/NAME.toml --release`, under which an open item fails): SIGNOFF PASS at `rme_bank` (30 checks), `rme_link` (29) and `rme_top` (31),
console output in `runs/LEVEL/release.txt`. Releases 1.1 (tag v1.1) and 1.2
(tag v1.2) stay rebuildable: a clean build of tag v1.2 gave final DEFs,
views and GDS byte-identical to the release 1.2 build, and the bank and link
of tag v1.1 were rebuilt through their views for the comparison in the run
record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Remote atomics per cycle, distinct words | at least 0.9 | 0.994 (lowest of strides 1, 2, 4, 16, 128 and random) | sign-off bench `+test=workload`, make signoff of 3f404ef |
| Chain to one word | at most 4 cycles per atomic | 3.0 | sign-off bench `+test=chain`, make signoff of 3f404ef |
| Uncontended read latency | at most 10 cycles, equal for every bank | 7 cycles to every bank on both lanes, on the RTL and on the final netlists of all levels (gate simulation) | `make latency-gates` in make signoff of 3f404ef, `runs/rme_top/latency.txt` |
| Setup, every mode and corner, extracted | met | bank +9.1 ps, link +20.2 ps, top +16.2 ps (SS); 1.2 gave +9.1, +20.2 and +9.3 | whole sign-off of each level, make signoff of 3f404ef |
| Hold, every mode and corner, extracted | met | bank +13.1 ps, link +13.9 ps, top +13.4 ps (worst corner); 1.2 gave +13.1, +13.9 and +13.7 | whole sign-off of each level, make signoff of 3f404ef |
| Flat timing over both levels | met, and the top's mean within 10 ps of the block's | every path met: func setup +1.8 ps at SS (`axi_wvalid` into `u_link`), hold +11.4 ps at FF, scan shift hold +9.5 ps at FF; the top's mean 9.0 ps before the block's at SS and 9.4 ps after at FF | `make flat-top` in make signoff of 3f404ef, `runs/rme_top/flat.txt` |
| Hand-off views | every arc within 3 ps of the netlist, or 10 ps where the view asks more | bank 0.79 ps, link 1.26 ps at worst (SS); the top's views and its GDS pass too | `make check-views` in make signoff of 3f404ef |
| SLVT share | at most 25% of cells | bank 3.1%, link 1.1%, top 0.9% of the final cells | `make slvt-final` in make signoff of 3f404ef |
| Utilization | 53% in each partition | bank 52.95%, link 52.97% at the floorplan | `scripts/check_floorplan.py` in the build of 3f404ef |
| Outline goals | bank 14,180, link 13,450, top 97,000 um2 | bank 14,037, link 13,397, top 95,793 um2 (unchanged since release 1.0) | sign-off goals, make signoff of 3f404ef |
| Channels between partitions | at most 12 um | 10.368 um | `scripts/check_channels.py` in the build of 3f404ef |
| Die aspect | about 5:1 | 703.9 x 136.1 um, 5.17:1 | top floorplan, build of 3f404ef |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | sign-off coverage, make signoff of 3f404ef |
| Mutants | 85% caught, 70% in control | bank 30 of 30 (20 of 20 in control), link 30 of 30 (20 of 20), top 29 of 30 (20 of 20); the top's survivor is listed below | sign-off mutants, make signoff of 3f404ef |
| Static IR drop | 2.5% top, 0.5% per partition, 3% in all | top 1.98% (VDD) and 1.37% (VSS) with the partitions' current, bank 0.14%, link 0.16%; top and link together 2.14% | sign-off ir and `make ir-share`, make signoff of 3f404ef |
| Workload power (within 1% of release 1.2's 111.04 mW; goal 126 mW) | at most 126 mW at the top with the partitions; bank 21, link 24 mW | bank 18.10 mW, link 20.77 mW (both as in 1.2), top's own cells 16.86 mW (17.87 in 1.2), top 110.04 mW with the partitions (111.04) | sign-off power and goals, make signoff of 3f404ef; classes from `scripts/power_breakdown.py` |
| Cells as placed | about 116,000 cells and 20 SRAM macros (the requirements' estimate) | 158,361 cells and 20 macros in the final layouts (bank 24,476 each, link 36,233, top's own 24,224), from 113,294 in the synthesis netlists (bank 19,788, link 23,315, top 10,827); the difference is hold buffers (15,504), repeaters and repair buffers (20,766), port buffers (7,437) and clock tree cells (5,448), less the logic that repair rebuilt | `scripts/power_breakdown.py` on the build of 3f404ef |
| Scan shift | every chain shifts | 24 chains at the top, 4 in each partition | `make scan-sim` in make signoff of 3f404ef |
| Unknown outputs | no control output unknown after reset | none in four states; an injected unknown is caught | `make xcheck` in make signoff of 3f404ef |
| Core-only reset of one endpoint | recovered, no request answered twice or lost | handshake passes the flit link model and the bench with two endpoints | `make model` (`link_core_only_reset`), bench `+test=reset_core,reset_stale,sweep_sockets,wrong_source`, `rme_tb_pair +test=reset_peer` |

`LOCK_ENTRIES` is 8, set from trial synthesis at 8, 16 and 32 entries
(`make trial-bank`), which comes nearest the planned 21,000 placed cells per
bank.

Open items and known weaknesses:

- Mutant: `rtl/lib/rme_clock_gate.sv:9`, `scan_en` stuck at 1 at pin SE of
  a reorder buffer read clock gate, still survives the top's bench in
  sign-off (29 of 30). It only keeps a macro clocked, which no port shows,
  and sign-off's mutant runs simulate the RTL without its assertions, so
  `gated_clock_enabled`, which catches it (sign-off's fault at the top), is
  not in them. Sign-off sets the same mutant aside at the bank, whose SRAMs
  have the pin names of a kit RAM, but not at the top, whose register files'
  pins (`rclk`, `ren_in`) are not among the names it knows.
- Flat timing meets with little to spare on the new top: setup +1.8 ps at SS
  on `axi_wvalid` into `u_link`, where the inputs' extra hold buffers sit,
  and the top's mean 9.0 ps before and 9.4 ps after the block's against the
  10 ps allowed. Against the top's flops, each bank's clock lies 16 to 30 ps
  further ahead at FF than at SS with every feed size the balancer tried, so
  the two figures cannot both move away from their limits.
- The port hold guard of the top's routed repair (6 ps) comes from two
  layouts on which sign-off read the AXI5 inputs into `u_link` 3.4 and
  6.6 ps under the flow's figure at FF. It is a margin, not a model of the
  difference.
- Neither the views nor sign-off count gates whose inputs carrying one
  signal switch together, which can be later on silicon than the tables say
  (11.5 ps at SS on the worst `rst_n` path of a bank, against its 400 ps
  budget). The partitions are closed with the router's timing, which counts
  them (design review DR-26).
- The bank's mutant 14 (`rme_bank_scheduler.sv`, `pick_valid ||
  replay_valid` stuck at 1 in the candidate logic) changes no output: it
  only loads the idle stage A+1 registers (and now also opens the SRAM
  clocks). Sign-off has proved it so or set it aside in the runs so far, but
  in the release-bar runs of releases 1.0 and 1.1 its proof was not decided
  within its time limit, so that it counted as a survivor. No bench run can
  tell it apart, since the bench may not reach inside the design.
- Clock gating of the flops that the workload leaves idle was not added, and
  the clock trees were not changed: flops and clock trees draw 32.6 mW of the
  110.0 mW. The link's flit receive registers and the top's scan inputs still
  end most hold buffer chains (`runs/power-recovery.rst`).
- A joint reset of one endpoint while its peers run is not recovered (the
  interface specification, section Core-only reset across the link).
- The SRAM and register-file views are typical only, so paths that touch
  them are estimates at SS and FF, and so is the macros' clock power.

### RTL freeze

The RTL is frozen at commit f197587. Later RTL changes need a reason from a
report, a review or a failing test. The changes since are the core-only
reset handshake in the link, with `SOCKET_ID` kept through a register reset
(design review DR-12 and DR-15 to DR-23; the plan's RTL freeze section), and
the clock gates of the macro clock pins, whose reason is the power breakdown
of release 1.1 (design review DR-24 and DR-25, `runs/power-recovery.rst`).
Release 1.2.1 adds the assertion `gated_clock_enabled` to the clock gate
wrapper and changes no logic; its reason is release 1.2's surviving mutant.
The landing check runs the coverage of the top's bench from the freeze on.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD and OpenSTA, Verilator, KLayout,
Python 3, and the sign-off command `signoff`, which judges every level. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which one runs each step are listed in `tools/README.rst`. Protocol
models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make` | every level from its sources to GDS, and its hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) gathered in `build/handoff` |
| `make signoff` | the same build, then the whole sign-off of each level, one at a time, and the project's own checks (`make own-checks`) |
| `make signoff SIGNOFF_RECORD=--record` | the same, writing each level's figures to `runs/signoff.csv`; `SIGNOFF_RELEASE=--release` applies the release bars instead, which compare with that record |
| `make ci` | the landing check (the test command): function sign-off of the top with mutants and coverage, the latency and unknown-output checks, the bank's flow through placement with its floorplan checks, equivalence of that netlist with the RTL, early sign-off of every level |
| `make final-bank final-link final-top` | one level to its routed, filled database, GDS and picture |
| `make flat-top` | flat timing of the top with every partition's netlist and SPEF, both modes at SS and FF |
| `make own-checks` | SLVT share, supply sources, M4 line ends at strap vias, latency on the RTL and the gate netlists, unknown outputs, scan shift, IR share, flat timing, the hand-off views and the pin tables |
| `make strap-ends` | every M4 signal wire end against the M4 pads of the supply vias in each partition layout |
| `make check-views` | each partition's abstract against its DEF, its Liberty against its own timing, the assembled GDS |
| `make latency-gates` | the latency to every bank on the RTL and on the final netlists of every level |
| `make pin-tables`, `make clock-insertion` | the generated pin tables and the clock figures of the integration notes (`doc/integration.rst`) |
| `make synth-bank synth-link synth-top` | synthesis of one level into `build/LEVEL/synth` |
| `make trial-bank` | the bank at 8, 16 and 32 lock entries |
| `make place-bank place-link place-top` | floorplan, grid, scan, placement of one level |
| `make equiv-bank` | equivalence of the bank's placed netlist with its RTL |
| `make early` | early sign-off of every level |
| `make model` | the Murphi models of the link messages and the bank pipeline (outside CI) |
| `make bench-sim` | the testbench in the four-state simulator |

`build/` holds everything that is built; it may be a link to another disk. Each level's layout runs at a fixed thread count (bank 4, link and top 8, `FLOW_THREADS_LEVEL` in `flow/flow.mk`), since a layout repeats exactly only at the count that built it; the clean build of commit 03706f0 reproduced the partitions' layouts of release 1.0, and the top's trial layout, byte for byte.
