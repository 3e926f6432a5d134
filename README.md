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

Release 1.2 is commit 2acaacc. It takes the workload power of the assembled
block from 168.2 mW (release 1.1) to 111.0 mW at the same clock, outline,
pins, pin orders and abstracts: every SRAM and register-file clock pin now
has a clock gate of its own, open only in cycles in which the macro may be
used (interface specification, section Memory clocks), and the partitions
hold their inputs and outputs only as long as the top needs, which took out
a fifth of the hold buffers (`runs/power-recovery.rst`).

One `make signoff SIGNOFF_RECORD=--record` from a fresh clone of that
commit, with an empty build folder, built every level and gave SIGNOFF PASS
at all three: `rme_bank` (28 checks), `rme_link` (28) and
`rme_top` (29, DRC and LVS among them, and the levels check on the
partitions' runs). Every own check that it runs after them passed but one,
the hand-off views check (`make check-views`): the timing views of the bank
and the link ask 11.8 and 10.6 ps more setup on `rst_n` at SS than their
netlists need, over the check's 10 ps for a conservative view. It stands in
`signoff/pending`. The console output is in `runs/LEVEL/signoff.txt` and the
figures in `runs/signoff.csv`. The sign-off of each level was then run again
on that build and its records with the release bars (`signoff run
signoff/NAME.toml --release`, under which an open item fails): SIGNOFF PASS
at `rme_bank` (29 checks), `rme_link` (29) and `rme_top` (30), console
output in `runs/LEVEL/release.txt`. Release 1.1 (commit 03706f0,
tag v1.1) keeps its sources: a clean build of commit 427428b, whose sources
are those of release 1.1, gave SIGNOFF PASS at every level again before this
work started (`runs/power-recovery.rst`, `doc/release.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Remote atomics per cycle, distinct words | at least 0.9 | 0.994 (lowest of strides 1, 2, 4, 16, 128 and random) | sign-off bench `+test=workload`, make signoff of 2acaacc |
| Chain to one word | at most 4 cycles per atomic | 3.0 | sign-off bench `+test=chain`, make signoff of 2acaacc |
| Uncontended read latency | at most 10 cycles, equal for every bank | 7 cycles to every bank on both lanes, on the RTL and on the final netlists of all levels (gate simulation) | `make latency-gates` in make signoff of 2acaacc, `runs/rme_top/latency.txt` |
| Setup, every mode and corner, extracted | met | bank +9.1 ps, link +20.2 ps, top +9.3 ps (SS) | whole sign-off of each level, make signoff of 2acaacc |
| Hold, every mode and corner, extracted | met | bank +13.1 ps, link +13.9 ps, top +13.7 ps (worst corner) | whole sign-off of each level, make signoff of 2acaacc |
| Flat timing over both levels | met, and the top's mean within 10 ps of the block's | every path met: func setup +9.1 ps at SS, hold +9.1 ps at FF, both modes; the top's mean 6.4 ps before the block's at SS and 8.7 ps after at FF | `make flat-top` in make signoff of 2acaacc, `runs/rme_top/flat.txt` |
| SLVT share | at most 25% of cells | bank 3.1%, link 1.1%, top 1.8% of the final cells | `make slvt-final` in make signoff of 2acaacc |
| Utilization | 53% in each partition | bank 52.95%, link 52.97% at the floorplan | `scripts/check_floorplan.py` in the build of 2acaacc |
| Outline goals | bank 14,180, link 13,450, top 97,000 um2 | bank 14,037, link 13,397, top 95,793 um2 (unchanged since release 1.0) | sign-off goals, make signoff of 2acaacc |
| Channels between partitions | at most 12 um | 10.368 um | `scripts/check_channels.py` in the build of 2acaacc |
| Die aspect | about 5:1 | 703.9 x 136.1 um, 5.17:1 | top floorplan, build of 2acaacc |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | sign-off coverage, make signoff of 2acaacc |
| Mutants | 85% caught, 70% in control | bank 30 of 30 (20 of 20 in control), link 30 of 30 (20 of 20), top 29 of 30 (20 of 20); the top's survivor is listed below | sign-off mutants, make signoff of 2acaacc |
| Static IR drop | 2.5% top, 0.5% per partition, 3% in all | top 2.15% (VDD) and 1.34% (VSS) with the partitions' current, bank 0.14%, link 0.16%; top and link together 2.31% | sign-off ir and `make ir-share`, make signoff of 2acaacc |
| Workload power (goal of the project, 25% below release 1.1) | at most 126 mW at the top with the partitions; bank 21, link 24 mW | bank 18.10 mW (26.55 in 1.1), link 20.77 mW (44.30), top's own cells 17.87 mW (17.66), top 111.04 mW with the partitions (168.16) | sign-off power and goals, make signoff of 2acaacc; classes in `runs/power-recovery.rst` |
| Cells as placed | about 116,000 cells and 20 SRAM macros (the requirements' estimate) | 158,038 cells and 20 macros in the final layouts (bank 24,476 each, link 36,233, top's own 23,901), from 113,294 in the synthesis netlists (bank 19,788, link 23,315, top 10,827); the difference is hold buffers (15,429), repeaters and repair buffers (20,711), port buffers (7,437) and clock tree cells (5,319), less the logic that repair rebuilt | `scripts/power_breakdown.py` on the build of 2acaacc |
| Scan shift | every chain shifts | 24 chains at the top, 4 in each partition | `make scan-sim` in make signoff of 2acaacc |
| Unknown outputs | no control output unknown after reset | none in four states; an injected unknown is caught | `make xcheck` in make signoff of 2acaacc |
| Core-only reset of one endpoint | recovered, no request answered twice or lost | handshake passes the flit link model and the bench with two endpoints | `make model` (`link_core_only_reset`), bench `+test=reset_core,reset_stale,sweep_sockets,wrong_source`, `rme_tb_pair +test=reset_peer` |

`LOCK_ENTRIES` is 8, set from trial synthesis at 8, 16 and 32 entries
(`make trial-bank`), which comes nearest the planned 21,000 placed cells per
bank.

Open items and known weaknesses:

- The hand-off views check fails on `rst_n` of the bank and the link, as
  above. The views ask more than the netlists need, so the top's timing is
  pessimistic there, not optimistic; the cause is not yet traced.
- Mutant: `rtl/lib/rme_clock_gate.sv:9`, `scan_en` stuck at 1 on a reorder
  buffer read clock gate, survives the top's bench (29 of 30). It only keeps
  a macro clocked, which no output shows; the bench is locked for release
  1.2, so no test was added.
- The bank's mutant 14 (`rme_bank_scheduler.sv`, `pick_valid ||
  replay_valid` stuck at 1 in the candidate logic) changes no output: it
  only loads the idle stage A+1 registers (and now also opens the SRAM
  clocks). Sign-off has proved it so or set it aside in the runs so far, but
  in the release-bar runs of releases 1.0 and 1.1 its proof was not decided
  within its time limit, so that it counted as a survivor. No bench run can
  tell it apart, since the bench may not reach inside the design.
- Clock gating of the flops that the workload leaves idle was not added, and
  the clock trees were not changed: flops and clock trees draw 32.6 mW of the
  111.0 mW. The link's flit receive registers and the top's scan inputs still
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
of release 1.1 (design review DR-24 and DR-25, `runs/power-recovery.rst`). The
landing check runs the coverage of the top's bench from the freeze on.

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
