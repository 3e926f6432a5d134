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

![Top-level floorplan: the link partition at the west end, four banks, request band north and response band south](runs/rme_top/placed.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
budgets (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the
design review (`doc/design_review.rst`), the protocol models
(`doc/models.rst`) and the integration notes (`doc/integration.rst`). Runs
and their records are in `runs/`.

## Status

The design is not signed off. The bank and the link partitions passed their
whole sign-off on the files of this commit (SIGNOFF PASS, recorded in
`runs/signoff.csv`, console output in `runs/rme_bank/signoff.txt` and
`runs/rme_link/signoff.txt`). The top gives SIGNOFF OPEN: 28 checks pass (DRC and LVS among them, and the levels check on the partitions' runs), and one check, its IR drop, is open. Its open items, and
those of the project's own checks, stand in `signoff/pending`:

- Static IR drop at the top, with each partition's own power drawn at its
  pins: 3.19% (VDD) and 4.57% (VSS) against 2.5% for the top, worst inside `u_link`. Before
  the partitions' power was stated, the top's analysis drew no partition current, and read 2.24%. The
  partitions draw 151 mW through the M5 to M8 via stacks onto their M5 pins;
  six rows of cuts in each stack in place of two took the drop from
  3.74/5.09% to 3.19/4.57%.
- Flat timing meets every path in both modes, but the top's own mean flop
  arrival lies 18.3 ps before that of the assembled block at SS (limit 10 ps;
  5.2 ps at FF). The tree builder leaves the partitions late on average, and
  a buffer at a partition's clock pin can only delay it.

These figures come from the layouts of this commit, built in one tree with
`PNR_THREADS=4` for the bank and 8 for the link and the top. One `make
signoff` from a clean checkout, which the design's closure asks for, has not
been run. The top's console output is in `runs/rme_top/signoff.txt`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Remote atomics per cycle, distinct words | at least 0.9 | 0.994 (lowest of strides 1, 2, 4, 16, 128 and random) | sign-off bench, `+test=workload` |
| Chain to one word | at most 4 cycles per atomic | 3.0 | sign-off bench, `+test=chain` |
| Uncontended read latency | at most 10 cycles, equal for every bank | 7 cycles to every bank on both lanes, on the RTL and on the final netlists of all levels (gate simulation) | `make latency-gates`, `runs/rme_top/latency.txt` |
| Setup, every mode and corner, extracted | met | bank +10.4 ps, link +12.0 ps, top +10.8 ps (SS) | whole sign-off of each level |
| Hold, every mode and corner, extracted | met | bank +11.3 ps, link +10.0 ps, top +11.8 ps (worst corner) | whole sign-off of each level |
| Flat timing over both levels | met, and the top's mean within 10 ps of the block's | every path met: func setup +6.7 ps at SS, hold +10.5 ps at FF, both modes; the top's mean 18.3 ps early at SS (5.2 at FF) | `make flat-top`, `runs/rme_top/flat.txt` |
| SLVT share | at most 25% of cells | bank 2.0%, link 4.0%, top 7.4% of the final cells | `make slvt-final` |
| Utilization | 53% in each partition | bank 52.97%, link 52.95% at the floorplan | `scripts/check_floorplan.py` in `make place-bank place-link` |
| Outline goals | bank 14,180, link 13,450, top 97,000 um2 | bank 14,037, link 13,397, top 95,793 um2 | sign-off goals |
| Channels between partitions | at most 12 um | 10.368 um | `make place-top` (`scripts/check_channels.py`) |
| Die aspect | about 5:1 | 703.9 x 136.1 um, 5.17:1 | `make place-top` |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | sign-off coverage |
| Mutants | 85% caught, 70% in control | bank 29 of 30 (20 of 20 in control), link 28 of 30 (19 of 20), top 30 of 30 (20 of 20) | sign-off mutants |
| Static IR drop | 2.5% top, 0.5% per partition, 3% in all | top 3.19% (VDD) and 4.57% (VSS) with the partitions' current, bank 0.21%, link 0.23% | sign-off ir, `make ir-share` |
| Scan shift | every chain shifts | 24 chains at the top, 4 in each partition | `make scan-sim` |
| Unknown outputs | no control output unknown after reset | none in four states; an injected unknown is caught | `make xcheck` |
| Core-only reset of one endpoint | recovered, no request answered twice or lost | handshake passes the flit link model and the bench with two endpoints | `make model` (`link_core_only_reset`), `+test=reset_core,reset_stale`, `rme_tb_pair +test=reset_peer` |

`LOCK_ENTRIES` is 8, set from trial synthesis at 8, 16 and 32 entries
(`make trial-bank`), which comes nearest the planned 21,000 placed cells per
bank.

Open items:

- The top's IR drop with the partitions' current, and the top's mean flop
  arrival against the block's (above).
- One `make signoff` from a clean checkout, the release 1.0 and its
  `--release` runs.
- The sign-off tool's help says that a hardened block counts with its own
  run's power by default, but the top's run drew none for the partitions
  (`macro_power_mw` 0), so `signoff/rme_top.toml` now states each
  partition's power from its own run (`power.macro_mw`).
- Mutants that the bench does not catch: bank 14 (idle stage registers);
  in the link's own draw, 18 and 29 (the socket compare of the reorder
  buffer's sweep) and 96 (the source compare of a remote fill), which the
  one-endpoint bench cannot tell apart with one modelled socket reset at a
  time; in extra draws, `rme_link_flit_rx.sv` `!input_ack` stuck at 1 and
  `rme_link_flit_tx.sv` (the channel bit while no flit is valid). They need
  better tests.

### RTL freeze

The RTL is frozen at commit f197587. Later RTL changes need a reason from a
report, a review or a failing test. The one change since is the core-only
reset handshake in the link, with `SOCKET_ID` kept through a register reset
(design review DR-12 and DR-15 to DR-23; the plan's RTL freeze section). The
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

`build/` holds everything that is built; it may be a link to another disk.
