# Arkab-RME

Arkab-RME is the remote-memory endpoint of one socket link of a multi-socket
accelerator. It holds a 32 KB slice of the socket's synchronization memory in
four banks, serves it to local agents over a 256-bit AXI5 slave with atomic
transactions and to remote sockets over a 256-bit credited flit interface, and
forwards local requests aimed at other sockets over the same link. It is built
in ASAP7 at 941 ps (1.0625 GHz), and at 833 ps (1.2 GHz) as a faster speed
grade from the same sources, as a top level, `rme_top`, with two hardened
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

### Release 2.0 candidate: two speed grades

Main carries the 833 ps grade (`GRADE=1200`, 1.2 GHz) beside the default
941 ps grade, from the same RTL, constraints and scripts. The candidate is
commit 8b30ea8. `make GRADE=1200 signoff SIGNOFF_RECORD=--record` of a clean clone of it gave SIGNOFF PASS at `rme_bank-1200` (29 checks; setup +51.3 ps, hold +10.3 ps, 19.15 mW), `rme_link-1200` (28; +24.6, +12.2 ps, 23.24 mW) and `rme_top-1200` (30; +7.5, +7.5 ps, 118.21 mW with the partitions, goal 125), console output in `runs/grade-1200/LEVEL/signoff.txt`; its own checks failed the link's utilization and the views check, whose script does not expand `$build` in the top's configuration. Release 2.0 is not signed off yet: the clean `make signoff`
of each grade with `--record`, the release bars at every level of both
grades and the tag are still to run (`signoff/pending`). The figures below
come from trial builds of that commit in the working build folders (run
record "Speed grade", trials T14 to T16), not from a sign-off run of a
fresh clone.

- The chip's port budgets stay in ps (flit 376, AXI5 470, AXI4-Lite
  847 ps), and each partition keeps its share of the cycle in ps, so the
  top's spans give up the 108 ps. The SDCs take the period from the grade
  (`constraints/rme_grade.sdc`); the integration notes, section Partition
  ports, give the budgets of both grades.
- At 833 ps release 1.3 failed at the AXI5 handshakes into `u_link` (link
  -30.9 ps, top -73.7 ps at global route) and on one request span at the
  top (-22.9 ps). The link now has skid registers on R and B, its AXI5
  buffers write their free slot every cycle, and each ready or valid
  selects the last multiplexer ahead of its registers (design review
  DR-28). Its AXI5 inputs leave the top 532 ps and are held 10 ps, and its
  flit outputs leave 440 ps (DR-29). No spine stage was needed, so latency
  stays 7 cycles at both grades.
- Both partitions keep release 1.0's outlines and their abstract LEFs are
  byte-identical to release 1.3's. The link then fills 54.36% of its core
  at the floorplan, against 53% (listed open).
- The link pads hold only where an end misses 16 ps, and its shift paths to
  8 ps; the top's tree and routed repairs aim 5 ps lower than in 1.3, and
  its routed repair no longer moves the port arrivals earlier.

| Figure | 941 ps grade | 833 ps grade | Run |
|---|---|---|---|
| Period (`period_ns`) | 0.941 | 0.833 | trial sign-off runs of each level |
| Setup, sign-off, bank / link / top | +30.3 / +34.2 / +18.9 ps | +40.3 / +24.6 / +11.7 ps | bank and top: trial T14; link: T16 |
| Hold, sign-off, bank / link / top | +12.2 / +9.2 / +8.1 ps | +13.0 / +12.2 / +4.0 ps | as above |
| Flat timing, func setup SS / hold FF, shift hold FF | +3.3 / +6.8 / +6.8 ps, every path met; the top's mean 3.7 ps before the block's at SS, 4.6 after at FF | +4.3 / +6.4 / +6.4 ps, every path met; 2.5 before, 5.4 after | `make flat-top`, T16 |
| Cells as placed over the block (banks x4) | 147,399 (bank 23,113, link 35,164, top 19,783); 1.3: 149,165 | 151,400 (bank 23,820, link 34,120, top 22,000) | `make cell-classes`, T16 |
| Hold buffers | 5,828 (327 / 4,339 / 181); 1.3: 7,336 | 5,211 (253 / 3,565 / 634) | `make cell-classes`, T16 |
| Repeaters and repair buffers | 18,586 | 25,887 | `make cell-classes`, T16 |
| Link power | 21.22 mW (goal 24) | 23.24 mW (goal 27.1) | sign-off power, T13 (941) and the stopped release run of c517075 (833) |

What the faster grade costs against 941 ps on these trials: 4,001 more
cells (+2.7%), of them 7,301 more repeaters and repair buffers and 617
fewer hold buffers, and 2.0 mW more in the link. The top's workload power,
the SLVT shares and the bank's power at 833 ps were not read on the
candidate; they come with the release runs.

Open for release 2.0 (`signoff/pending`):

- The clean `make signoff` of each grade, the release bars and tag v2.0.
  One such run of the previous candidate (c517075) gave SIGNOFF PASS at the
  bank at 833 ps and failed the link's hold in `scan_shift` at FF by
  0.7 ps, which 8b30ea8 mends.
- The link's utilization, 54.36% against 53%, with the outline held.
- Flat func setup at 941 ps, +3.3 ps against release 1.3's goal of +5 ps;
  the top's layout still moves with each change of the link's views
  (trials T13 +3.0, T14 +18.3, T16 +3.3 ps).
- Not done: moving the link's port capture clock gates earlier (about 880
  fewer hold buffers, estimated), repairing the long clock run to `u_link`
  (tried, and flat shift hold then failed), and the spine's placement
  estimate (tried, and the top lost 139 ps).

### Release 1.3

Release 1.3 is commit 54eab35 (tag v1.3). It keeps release 1.2.1's clock,
outline, pins, pin orders, function and the top's port budgets, and takes
out the cells that the layouts did not need, each at its cause (run record
"Area recovery", design review DR-27):

- Each partition's inputs are held only as long as the top's paths into them
  take at FF, as flat timing of release 1.2.1 read them: bank requests 60 ps
  (was 30), grants 30 ps, the link's flit inputs from 5 ps early (was 30 ps
  early), its responses 70 ps (was 30), credits 60 ps and configuration
  30 ps. The integration notes, section Partition ports, give each budget.
- The bank's hold repair pads only the ends under its 13 ps margin, with the
  kit's delay cells, where the router's default repair had padded ends that
  already met it. The link keeps the default padding with buffers, which its
  AXI5 inputs need at the top. Both partitions' routed repair keeps release
  1.2.1's setup.
- The top's scan chains keep each clock gate's flops together, as the
  partitions' do. In serpentine order they had crossed 1,930 times between
  gated and ungated flops, each crossing with a hold buffer.
- The top's hold margins allow for sign-off reading its clock branches up to
  7 ps later than the flow at FF, and the banks' clocks are held 4 ps later
  at FF.

Cells as placed fell from 158,361 to 149,165 over the block (banks counted
four times) and hold buffers from 15,504 to 7,336, against goals of 150,000
and 7,750 (`make cell-classes`). The outline, the partitions' abstract LEFs (byte for byte), pins and pin
orders are unchanged; the partitions' layouts and timing views are new.

One `make signoff SIGNOFF_RECORD=--record` from a fresh clone of that commit,
with an empty build folder, built every level and gave SIGNOFF PASS at all
three: `rme_bank` (29 checks), `rme_link` (28) and `rme_top` (30, DRC and
LVS among them, and the levels check on the partitions' runs). The sign-off
configurations carry release 1.3's goals (placed cells, setup and hold
floors, coverage, mutants and the top's power), and every own check that the
run makes after them passed, the cell classes and hand-off views included.
`signoff/pending` is empty. The console output is in `runs/LEVEL/signoff.txt`
and the figures in `runs/signoff.csv`. The sign-off of each level was then
run again on that build and its records with the release bars (`signoff run
signoff/NAME.toml --release`, under which an open item fails): SIGNOFF PASS
at `rme_bank` (30 checks), `rme_link` (29) and `rme_top` (31), console output
in `runs/LEVEL/release.txt`.
Release 1.2.1 stays rebuildable: a clean build of tag v1.2.1 gave final DEFs
and GDS byte-identical to the release 1.2.1 build at every level.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Remote atomics per cycle, distinct words | at least 0.9 | 0.994 (lowest of strides 1, 2, 4, 16, 128 and random) | sign-off bench `+test=workload`, make signoff of 54eab35 |
| Chain to one word | at most 4 cycles per atomic | 3.0 | sign-off bench `+test=chain`, make signoff of 54eab35 |
| Uncontended read latency | at most 10 cycles, equal for every bank | 7 cycles to every bank on both lanes, on the RTL and on the final netlists of all levels (gate simulation) | `make latency-gates` in make signoff of 54eab35, `runs/rme_top/latency.txt` |
| Setup, every mode and corner, extracted | met, and no more than 2 ps under release 1.2.1's (goal) | bank +30.3 ps, link +34.5 ps, top +14.4 ps (SS); 1.2.1 gave +9.1, +20.2 and +16.2 | whole sign-off of each level, make signoff of 54eab35 |
| Hold, every mode and corner, extracted | met, and no more than 2 ps under release 1.2.1's (goal) | bank +12.2 ps, link +12.6 ps, top +13.5 ps (worst corner); 1.2.1 gave +13.1, +13.9 and +13.4 | whole sign-off of each level, make signoff of 54eab35 |
| Flat timing over both levels | every path met, func setup at least +5 ps at SS (goal), and the top's mean within 10 ps of the block's | every path met: func setup +5.7 ps at SS (`u_req_arb.lane_r_data[111]` into `u_bank3`), hold +12.8 ps at FF (`axi_rready` into `u_link`), scan shift hold +12.8 ps at FF; the top's mean 5.5 ps before the block's at SS and 3.8 ps after at FF; 1.2.1 gave +1.8 ps, -9.0 and +9.4 ps | `make flat-top` in make signoff of 54eab35, `runs/rme_top/flat.txt` |
| Hand-off views | every arc within 3 ps of the netlist, or 10 ps where the view asks more | bank 0.75 ps, link 1.29 ps at worst (SS); the top's views and its GDS pass too | `make check-views` in make signoff of 54eab35 |
| SLVT share | at most 25% of cells | bank 5.3%, link 2.5%, top 3.0% of the final cells | `make slvt-final` in make signoff of 54eab35 |
| Utilization | 53% in each partition | bank 52.95%, link 52.97% at the floorplan | `scripts/check_floorplan.py` in make signoff of 54eab35 |
| Outline goals | bank 14,180, link 13,450, top 97,000 um2 | bank 14,037, link 13,397, top 95,793 um2 (unchanged since release 1.0) | sign-off goals, make signoff of 54eab35 |
| Channels between partitions | at most 12 um | 10.368 um | `scripts/check_channels.py` in make signoff of 54eab35 |
| Die aspect | about 5:1 | 703.9 x 136.1 um, 5.17:1 | top floorplan, make signoff of 54eab35 |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | sign-off coverage, make signoff of 54eab35 |
| Mutants | 85% caught, 70% in control, and no lower than release 1.2.1 (goal) | bank 30 of 30 (20 of 20 in control), link 30 of 30 (20 of 20), top 29 of 30 (20 of 20); the top's survivor is listed below | sign-off mutants, make signoff of 54eab35 |
| Static IR drop | 2.5% top, 0.5% per partition, 3% in all | top 2.01% (VDD) and 1.27% (VSS) with the partitions' current, bank 0.15%, link 0.15%; top and link together 2.16% | sign-off ir and `make ir-share`, make signoff of 54eab35 |
| Workload power | at most 110.04 mW at the top with the partitions (release 1.2.1's figure, goal); bank 21, link 24 mW | bank 17.93 mW, link 20.35 mW, top's own cells 15.46 mW, top 107.54 mW with the partitions (1.2.1: 18.10, 20.77, 16.86 and 110.04); hold buffers draw 0.92 mW of it | sign-off power and goals, make signoff of 54eab35; classes from `scripts/power_breakdown.py` |
| Cells as placed | at most 150,000 over the block with at most 7,750 hold buffers (goal; the requirements estimate about 116,000) | 149,165 cells and 20 macros in the final layouts (bank 23,113 each, link 34,730, top's own 21,983; 1.2.1: 158,361), from 113,235 in the synthesis netlists; hold buffers 7,336 (15,504), repeaters and repair buffers 20,306 (20,766), port buffers 7,413 (7,437), clock tree cells 5,285 (5,448) | `make cell-classes` and sign-off goals (placed cells per level), make signoff of 54eab35 |
| Scan shift | every chain shifts | 24 chains at the top, 4 in each partition | `make scan-sim` in make signoff of 54eab35 |
| Unknown outputs | no control output unknown after reset | none in four states; an injected unknown is caught | `make xcheck` in make signoff of 54eab35 |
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
- The top's AXI5 inputs into `u_link` have little room between setup at
  SS and hold at FF, and the top's layout moves with any change of the
  partitions' views. Over the trial builds of release 1.3 the top's sign-off
  setup ran from +0.7 to +23.3 ps and its hold from +1.3 to +13.5 ps, and
  the release's setup (+14.4 ps) lies 0.2 ps over its floor. A later change
  of either partition may need another pass at the top (run record "Area
  recovery").
- Sign-off reads the top's clock branches up to 7 ps later at FF than the
  router's timing, and the feed of `u_link` 16.5 ps later on one trial
  layout: its extraction writes a 136 um M6 run of that clock net as one
  1,620 ohm segment. The top's hold margins and the port hold guard of its
  routed repair (6 ps; sign-off read `axi_rready` 4.8 ps under the flow on
  the release layout) are margins for this, not a model of it.
- The partitions' input hold budgets rest on the top's paths into their
  pins (design review DR-27). Flat timing checks them on every layout; the
  partitions' own sign-off cannot.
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
  the clock trees were not changed. The link still holds 5,120 hold buffers,
  4,210 of them behind its ports (the AXI5 write data and the flit receive
  registers), and the repeaters and repair buffers (20,306 over the block,
  10,198 at the top, most of them setup repair on the spine) were not
  changed. Lockup latches in the scan chains were not needed.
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
Release 1.3 changes no RTL.
Release 2.0 changes the link's AXI5 return and buffers (design review DR-28, from the 833 ps trial's path classes in the run record "Speed grade").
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
| `make GRADE=1200 ...` | any target below at the 833 ps grade, in `build/grade-1200`; records in `runs/grade-1200` |
| `make` | every level from its sources to GDS, and its hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) gathered in `build/handoff` |
| `make signoff` | the same build, then the whole sign-off of each level, one at a time, and the project's own checks (`make own-checks`) |
| `make signoff SIGNOFF_RECORD=--record` | the same, writing each level's figures to `runs/signoff.csv`; `SIGNOFF_RELEASE=--release` applies the release bars instead, which compare with that record |
| `make ci` | the landing check (the test command): function sign-off of the top with mutants and coverage, the latency and unknown-output checks, the bank's flow through placement with its floorplan checks, equivalence of that netlist with the RTL, early sign-off of every level |
| `make final-bank final-link final-top` | one level to its routed, filled database, GDS and picture |
| `make flat-top` | flat timing of the top with every partition's netlist and SPEF, both modes at SS and FF |
| `make own-checks` | SLVT share, cells as placed by class against the block's limits, supply sources, M4 line ends at strap vias, latency on the RTL and the gate netlists, unknown outputs, scan shift, IR share, flat timing, the hand-off views and the pin tables |
| `make records` | the console output, stage excerpts, pictures, flat timing and latency of the last make signoff into `runs/` |
| `make hold-classes` | where each level's hold buffer chains end, timed at FF and SS on the final layouts |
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
