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

### Release 2.0: two speed grades, not signed off

Main carries the 833 ps grade (`GRADE=1200`, 1.2 GHz) beside the default
941 ps grade, from the same RTL, constraints and scripts. The release
candidate is commit 0ded6e0; the commits after it add the own check
`make idle-mutant`, documents and records. One `make signoff
SIGNOFF_RECORD=--record` of a fresh clone of it at each grade gave SIGNOFF
PASS at every level at 833 ps. At 941 ps it gave SIGNOFF PASS at the link,
failed the bank only on its mutant goal, where sign-off's own proof gave up
under load, and failed the top only through the bank's report. Every own
check passed at both grades but the link's utilization. The release is not
signed off: those two items stay open (`signoff/pending`), and the release
bars and tag v2.0 were not run.

| Level | 941 ps, make signoff of 0ded6e0 | 833 ps, make signoff of 0ded6e0 |
|---|---|---|
| `rme_bank` | SIGNOFF FAIL: 28 checks pass, goals fail on mutants (29 of 30, goal 30); setup +30.3 ps, hold +12.2 ps, 17.93 mW | SIGNOFF PASS, 29 checks; setup +51.3 ps, hold +10.3 ps, 19.15 mW (goal 23.7) |
| `rme_link` | SIGNOFF PASS, 28 checks; setup +25.8 ps, hold +10.8 ps, 21.43 mW | SIGNOFF PASS, 28 checks; setup +12.8 ps, hold +14.7 ps, 23.39 mW (goal 27.1) |
| `rme_top` | SIGNOFF FAIL: 29 checks pass, levels fails on the bank's report; setup +23.2 ps, hold +8.2 ps, 109.80 mW with the partitions (goal 110.04) | SIGNOFF PASS, 30 checks; setup +5.2 ps, hold +5.4 ps, 119.56 mW with the partitions (goal 125) |

The console output is in `runs/LEVEL/signoff.txt` (941 ps) and
`runs/grade-1200/LEVEL/signoff.txt` (833 ps), and the figures of the passing
runs in `runs/signoff.csv`. The bank's layout and figures are release 1.3's
at 941 ps.

- The chip's port budgets stay in ps (flit 376, AXI5 470, AXI4-Lite
  847 ps), and each partition keeps its share of the cycle in ps, so the
  top's spans give up the 108 ps. The SDCs take the period from the grade
  (`constraints/rme_grade.sdc`); the integration notes, section Partition
  ports, give the budgets of both grades.
- At 833 ps release 1.3 failed at the AXI5 handshakes into `u_link` and on
  one request span at the top. The link now has skid registers on R and B,
  its AXI5 buffers write their free slot every cycle, and each ready or
  valid selects the last multiplexer ahead of its registers (design review
  DR-28). Its AXI5 inputs leave the top 532 ps and are held 10 ps, and its
  flit outputs leave 440 ps (DR-29). No spine stage was needed, so latency
  stays 7 cycles at both grades (run record "Speed grade").
- The link's response-lane valid flops are reset, so that a core reset of
  one `clk` edge drops every request (run record "One-cycle core reset").
  Its hold repair gives the AXI5 ready inputs, and at 941 ps the address and
  write valids, 25 ps more hold than their budget, so that the top no longer
  pads those port nets.
- Both partitions keep release 1.0's outlines, and their abstract LEFs are
  byte-identical to release 1.3's. The link then fills 54.39% of its core at
  the floorplan, against 53% (listed open).

| Target | Limit | 941 ps | 833 ps | Run |
|---|---|---|---|---|
| Remote atomics per cycle, distinct words | at least 0.9 | 0.994 (lowest of strides 1, 2, 4, 16, 128 and random) | 0.994 | sign-off bench `+test=workload` |
| Chain to one word | at most 4 cycles per atomic | 3.0 | 3.0 | sign-off bench `+test=chain` |
| Uncontended read latency | at most 10 cycles, equal for every bank | 7 cycles to every bank on both lanes, on the RTL and the final netlists | 7 cycles, the same | `make latency-gates`, `runs/rme_top/latency.txt` and `runs/grade-1200/rme_top/latency.txt` |
| Setup, every mode and corner, extracted | met; at 941 ps at least +5 ps (goal) | bank +30.3, link +25.8, top +23.2 ps (SS) | bank +51.3, link +12.8, top +5.2 ps | whole sign-off of each level |
| Hold, every mode and corner, extracted | met; at 941 ps at least +5 ps (goal) | bank +12.2, link +10.8, top +8.2 ps (FF) | bank +10.3, link +14.7, top +5.4 ps | whole sign-off of each level |
| Flat timing over both levels | every path met, the top's mean within 10 ps of the block's; at 941 ps func setup at least +5 ps (goal) | func setup +12.4 ps at SS, hold +12.1 ps at FF, shift hold +6.4 ps; the top's mean 2.7 ps after the block's at SS and 3.6 ps after at FF | func setup +0.8 ps at SS, hold +4.2 ps at FF; the top's mean 0.6 ps before the block's at SS and 1.8 ps after at FF | `make flat-top`, `runs/rme_top/flat.txt` and `runs/grade-1200/rme_top/flat.txt` |
| Hand-off views | every arc within 3 ps of the netlist, or 10 ps where the view asks more; the top's configuration names them | PASS: bank 0.75 ps, link 1.23 ps at worst (SS); the top's views, configuration and GDS pass too | PASS: bank 0.66 ps, link 0.96 ps at worst (SS); the top's too | `make check-views` |
| SLVT share | at most 25% of cells | bank 5.3%, link 3.1%, top 0.1% | bank 7.4%, link 9.4%, top 1.1% | `make slvt-final` |
| Utilization | 53% in each partition | bank 52.95%, link 54.39% (fails, open) | the same outlines and netlists' area | `scripts/check_floorplan.py` |
| Outline goals | bank 14,180, link 13,450, top 97,000 um2 | bank 14,037, link 13,397, top 95,793 um2 (unchanged since release 1.0) | the same | sign-off goals |
| Channels between partitions | at most 12 um | 10.368 um | the same | `scripts/check_channels.py` |
| Die aspect | about 5:1 | 703.9 x 136.1 um, 5.17:1 | the same | top floorplan |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | 100% at every level | sign-off coverage |
| Mutants | 85% caught, 70% in control; no lower than release 1.3 (goal) | bank 29 of 30 (20 of 20 in control; the survivor is proved equal by `make idle-mutant`), link 30 of 30, top 29 of 30 | bank 30 of 30, link 30 of 30, top 29 of 30 | sign-off mutants |
| Static IR drop | 2.5% top, 0.5% per partition, 3% in all | top 2.12%, bank 0.15%, link 0.20%; top and link together 2.32% | top 2.41%, bank 0.15%, link 0.24%; top and link 2.65% | sign-off ir and `make ir-share` |
| Workload power | 941 ps: at most 110.04 mW at the top with the partitions (goal); 833 ps: top 125, bank 23.7, link 27.1 mW (goals) | bank 17.93, link 21.43, top 109.80 mW with the partitions | bank 19.15, link 23.39, top 119.56 mW with the partitions | sign-off power |
| Cells as placed | at most 150,000 (941 ps) or 165,000 (833 ps) over the block with at most 7,750 hold buffers | 148,315 (bank 23,113 each, link 34,659, top's own 21,204); hold buffers 5,498, repeaters and repair buffers 19,382, port buffers 7,412, clock tree cells 5,369 | 152,013 (bank 23,820, link 34,957, top 21,776); hold buffers 5,620, repeaters and repair buffers 25,955 | `make cell-classes` |
| Scan shift | every chain shifts | 24 chains at the top, 4 in each partition | the same chains shift | `make scan-sim` |
| Unknown outputs | no control output unknown after reset | none in four states; an injected unknown is caught | none | `make xcheck` |
| Core-only reset of one endpoint | recovered, no request answered twice or lost | handshake passes the flit link model and the bench with two endpoints; a one-cycle reset drops every request on lane R | on the same RTL | `make model` (`link_core_only_reset`), bench `+test=reset_core,reset_stale,sweep_sockets,wrong_source,reset_pulse`, `rme_tb_pair +test=reset_peer` |

What the 833 ps grade costs against 941 ps, both from the make signoff of
0ded6e0: 3,698 more cells as placed (+2.5%), of them 6,573 more repeaters
and repair buffers and 122 more hold buffers, 1,194 fewer clock tree cells
and 1,828 fewer logic cells; 9.76 mW more at the top with the partitions
(119.56 against 109.80 mW), of which 1.22 mW in each bank and 1.96 mW in the
link; and SLVT shares of 7.4%, 9.4% and 1.1% against 5.3%, 3.1% and 0.1%
(bank, link, top).

Open for release 2.0 (`signoff/pending`):

- The bank's goal of 30 caught mutants of 30 at 941 ps. Sign-off's proof
  that mutant 15 (`rme_bank_scheduler.sv:199`, `pick_valid || replay_valid`
  stuck at 1) changes only idle SRAM pins gives up after 14 CPU seconds. In
  the 941 ps run, made while other layouts loaded the machine, it gave up
  and the mutant counted as a survivor; the 833 ps run of the same commit
  set it aside, as the runs of release 1.3 and of commit 8b30ea8 did. The
  mutant changes no output: `make idle-mutant` proves it equal to the RTL at
  every output and at every SRAM pin while that SRAM is enabled (PASS in
  197 s), and the same check fails a mutant that holds `s1_valid`'s input
  at 0. This stands as a `tool:` row; the top's levels check failed with it.
- The link's utilization, 54.39% against 53%, with the outline held.
- The release bars of both grades and tag v2.0, which the open rows would
  fail.

### Release 1.3

Release 1.3 is commit 54eab35 (tag v1.3). It kept release 1.2.1's clock,
outline, pins, function and the top's port budgets, took out the cells that
the layouts did not need (149,165 cells as placed over the block against
158,361, and 7,336 hold buffers against 15,504; run record "Area
recovery"), and was signed off at every level, release bars included. The
release note (`doc/release.rst`) gives its figures.
Tag v1.3 stays in the repository; a clean rebuild of it was started in this
release's work but stopped to keep the machine free for the sign-off runs,
so its byte-for-byte reproduction was not checked again.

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
  partitions' views. On the first layout of the reset fix the top failed
  hold by 3.2 ps on `axi_rready`; the link's hold guard on its AXI5 ready
  inputs mended it (run record "One-cycle core reset"), but a later change
  of either partition may need another pass at the top.
- Sign-off reads the top's clock branches up to 7 ps later at FF than the
  router's timing, and the feed of `u_link` 16.5 ps later on one trial
  layout: its extraction writes a 136 um M6 run of that clock net as one
  1,620 ohm segment. The top's hold margins are margins for this, not a
  model of it.
- The partitions' input hold budgets rest on the top's paths into their
  pins (design review DR-27). Flat timing checks them on every layout; the
  partitions' own sign-off cannot.
- Neither the views nor sign-off count gates whose inputs carrying one
  signal switch together, which can be later on silicon than the tables say
  (11.5 ps at SS on the worst `rst_n` path of a bank, against its 400 ps
  budget). The partitions are closed with the router's timing, which counts
  them (design review DR-26).
- The bank's mutant 15 (`rme_bank_scheduler.sv`, `pick_valid ||
  replay_valid` stuck at 1 in the candidate logic) changes no output: it
  only loads the idle stage A+1 registers and runs the SRAM clocks. No bench
  run can tell it apart, since the bench may not reach inside the design.
  Sign-off proved it so or set it aside in the runs of earlier releases,
  but left it a survivor in the release-bar runs of 1.0 and 1.1 and in
  release 2.0's runs (listed open above); `make idle-mutant` proves it
  equal.
- Clock gating of the flops that the workload leaves idle was not added, and
  the clock trees were not changed. The link holds 3,792 hold buffers at
  941 ps, most of them behind its ports (the AXI5 write data and the flit
  receive registers), and the repeaters and repair buffers (19,382 over the
  block, 9,321 at the top, most of them setup repair on the spine) were not
  changed. Lockup latches in the scan chains were not needed.
- A joint reset of one endpoint while its peers run is not recovered (the
  interface specification, section Core-only reset across the link).
- The bench's `reset_pulse` run checks a one-cycle core reset against
  answers on lane R only. A stale answer on lane L after such a reset (a
  local read in flight) writes a reorder-buffer entry that is allocated
  again before the AXI5 master can see it, so no bench check tells the old
  RTL from the fixed one there; a probe inside the design saw the stale
  write on the old RTL and none on the fixed one.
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
Release 2.0 changes the link's AXI5 return and buffers (design review DR-28, from the 833 ps trial's path classes in the run record "Speed grade"), and resets the valid flops that capture the response lanes at the link's pins, whose reason is the bench's failing `reset_pulse` run (run record "One-cycle core reset").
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
| `make idle-mutant` | proves the bank's mutant 15, which sign-off may leave a survivor, equal to the RTL at every output and every enabled SRAM pin (outside `make own-checks`) |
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
