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
design review (`doc/design_review.rst`) and the protocol models
(`doc/models.rst`). Runs and their records are in `runs/`.

## Status

The design is not signed off. Every level is placed with positive slack at
the slow corner; the partitions are being taken through the clock tree and
routing, and no level has a whole sign-off run that passes yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Remote atomics per cycle, distinct words | at least 0.9 | 0.994 (lowest of strides 1, 2, 4, 16, 128 and random) | sign-off bench, `+test=workload` |
| Chain to one word | at most 4 cycles per atomic | 3.0 | sign-off bench, `+test=chain` |
| Uncontended read latency | at most 10 cycles, equal for every bank | 7 cycles at the link boundary by construction (plan); spread 0 measured at the ports | sign-off bench, `+test=latency` |
| Setup at SS, 5% OCV, after placement | WNS within 5% of 941 ps (-47 ps) | bank +21.9 ps, link +52.3 ps, top +75.9 ps | `make place-bank place-link place-top` |
| SLVT share | at most 25% of cells | 0% at every level | `scripts/check_slvt.py` in the place targets |
| Utilization | 53% in each partition | bank 52.92%, link 52.94% at the floorplan | `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 10.37 um | `make floorplan-top` |
| Die aspect | about 5:1 | 694.4 x 136.1 um, 5.1:1 | `make floorplan-top` |
| Coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants |
| Static IR drop | 2.5% top, 0.5% per partition | not measured yet | |
| Hold at FF, routed | met | not measured at every level yet | |

`LOCK_ENTRIES` is 8, set from trial synthesis at 8, 16 and 32 entries
(`make trial-bank`), which comes nearest the planned 21,000 placed cells per
bank.

Open items:

- A core-only reset of one endpoint while its peers keep running is not
  recovered by the endpoint alone (design review DR-12). The specification
  gives the handshake that a later version must build; until then all
  endpoints of a link are reset together.
- Clock trees, routing, GDS and the whole sign-off of each level are in
  progress; misses are listed in `signoff/pending` as they are found.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD and OpenSTA, Verilator, KLayout,
Python 3, and the sign-off command `signoff`, which judges every level. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which one runs each step are listed in `tools/README.rst`. Protocol
models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the landing check (the test command): function sign-off of the top with mutants, the bank's flow through placement with its floorplan checks, equivalence of that netlist with the RTL, early sign-off of every level |
| `make synth-bank synth-link synth-top` | synthesis of one level into `build/LEVEL/synth` |
| `make trial-bank` | the bank at 8, 16 and 32 lock entries |
| `make place-bank place-link place-top` | floorplan, grid, scan, placement of one level |
| `make equiv-bank` | equivalence of the bank's placed netlist with its RTL |
| `make early` | early sign-off of every level |
| `make model` | the Murphi models of the link messages and the bank pipeline (outside CI) |
| `make bench-sim` | the testbench in the four-state simulator |

`build/` holds everything that is built; it may be a link to another disk.
