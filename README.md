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

The design is not signed off. Both partitions passed their whole sign-off
(SIGNOFF PASS, recorded in `runs/signoff.csv`, console output in
`runs/rme_bank/signoff.txt` and `runs/rme_link/signoff.txt`). The top is
routed with no router markers, merged into one GDS, and passes every check
of its whole sign-off but two, which are listed in `signoff/pending`:

- drc: 10 markers of M4.S.2 (31 nm against 40 nm) inside two banks, where a
  signal wire on M4 ends beside a supply via on a bank's M5 strap. The
  bank's own run sampled 36 of its 154 windows and did not reach them, so
  the bank is not DRC clean either.
- levels: the link's recorded run read its GDS before it was written
  again without time stamps, so its whole sign-off must run again on the
  current files. Its layout is unchanged, and the bank has passed again on
  its current files.

The RTL is frozen at commit f197587 (see RTL freeze below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Remote atomics per cycle, distinct words | at least 0.9 | 0.994 (lowest of strides 1, 2, 4, 16, 128 and random) | sign-off bench, `+test=workload` |
| Chain to one word | at most 4 cycles per atomic | 3.0 | sign-off bench, `+test=chain` |
| Uncontended read latency | at most 10 cycles, equal for every bank | 7 cycles on every bank and lane at the link boundary; spread 0 at the ports | `make latency`; sign-off bench, `+test=latency` |
| Setup, every mode and corner, extracted | met | bank +6.0 ps, link +11.1 ps, top +2.4 ps (SS) | whole sign-off of each level |
| Hold, every mode and corner, extracted | met | bank +11.8 ps, link +10.5 ps, top +5.7 ps (FF) | whole sign-off of each level |
| Flat timing over both levels | met | between registers: setup +2.3 ps at SS, hold +7.6 ps at FF (both modes); port paths: func SS setup -24.4 ps (`axi_rready`), scan_shift hold -6.4 ps (`csr_rdata[0]`) | `make flat-top`, `runs/rme_top/flat.txt` |
| SLVT share | at most 25% of cells | bank 1.0%, link 4.9%, top 18.7% of the final cells | `make slvt-final` |
| Utilization | 53% in each partition | bank 52.97%, link 52.98% at the floorplan | `scripts/check_floorplan.py` in `make place-bank place-link` |
| Channels between partitions | at most 12 um | 10.368 um | `make place-top` (`scripts/check_channels.py`) |
| Die aspect | about 5:1 | 700.5 x 136.1 um, 5.15:1 | `make place-top` |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level (top: 843 lines, 399 branches) | sign-off coverage |
| Mutants | 85% caught, 70% in control | bank 29 of 30, link 30 of 30, top 30 of 30; 20 of 20 in control at each level | sign-off mutants |
| Static IR drop | 2.5% top, 0.5% per partition, 3% in all | top 2.24%, bank 0.15%, link 0.23%; top and link together 2.47% | sign-off ir, `make ir-share` |
| Scan shift | every chain shifts | 24 chains at the top, 4 in each partition | `make scan-sim` |
| Unknown outputs | no control output unknown after reset | none in four states; an injected unknown is caught | `make xcheck` |

`LOCK_ENTRIES` is 8, set from trial synthesis at 8, 16 and 32 entries
(`make trial-bank`), which comes nearest the planned 21,000 placed cells per
bank.

Open items:

- A core-only reset of one endpoint while its peers keep running is not
  recovered by the endpoint alone (design review DR-12). The specification
  gives the handshake that a later version must build; until then all
  endpoints of a link are reset together.
- The top's DRC and levels checks (see above), listed in `signoff/pending`.
- Flat timing meets every path between registers, but misses on port
  paths: `axi_rready` into a clock gate enable inside `u_link` (-24.4 ps at
  SS) and `csr_rdata[0]` in scan_shift (hold -6.4 ps). Port budgets count
  from the mean flop arrival, which flat takes over the flops of both levels
  (611.8 ps at SS) and the top's own timing over the top's flops (542.0 ps),
  where these paths pass (+2.4 ps and +97 ps). Which reference the
  integrator's budgets mean is still to be settled.

### RTL freeze

The RTL is frozen at commit f197587. Later RTL changes need a reason from a
report, a review or a failing test. The landing check runs the coverage of
the top's bench from the freeze on.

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
| `make own-checks` | utilization, channels, SLVT share, supply sources, latency, unknown outputs, scan shift, IR share and flat timing |
| `make synth-bank synth-link synth-top` | synthesis of one level into `build/LEVEL/synth` |
| `make trial-bank` | the bank at 8, 16 and 32 lock entries |
| `make place-bank place-link place-top` | floorplan, grid, scan, placement of one level |
| `make equiv-bank` | equivalence of the bank's placed netlist with its RTL |
| `make early` | early sign-off of every level |
| `make model` | the Murphi models of the link messages and the bank pipeline (outside CI) |
| `make bench-sim` | the testbench in the four-state simulator |

`build/` holds everything that is built; it may be a link to another disk.
