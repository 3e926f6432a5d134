Arkab-RME release notes
=======================

Release 2.0
-----------

Release 2.0 is commit 0ded6e0, not yet tagged. It adds an 833 ps speed grade
(1.2 GHz, ``GRADE=1200``) beside the 941 ps grade, from one tree, and mends
a fault of a one-cycle core reset.

- Both grades drop into the same slot: outline, partition outlines,
  channels, pins, pin orders, SRAM placement and layers are release 1.3's,
  and the partitions' abstract LEFs are byte-identical to it.
- The chip's port budgets are the same in ps at both grades. The
  partitions' budgets that follow the period are given in the integration
  notes, section Partition ports. The link's AXI5 inputs now take 532 ps
  outside and are held 10 ps, and its flit outputs take 440 ps, at both
  grades (design review DR-29).
- The link's AXI5 R and B returns have skid registers, and its AW, W and AR
  buffers write their free slot every cycle (DR-28). AXI5 behaviour,
  latency and throughput are unchanged. The link then fills 54.36% of its
  core, against the 53% of the requirements.
- The valid flops that capture the response lanes at the link's pins are
  reset. Without it, a core reset pulse that covers one ``clk`` edge while a
  bank's answer to a remote request was on lane R let that answer out after
  the reset, and the link hung (run record "One-cycle core reset"). The
  bench's ``reset_pulse`` run sweeps that case. The interface specification
  now states how long the AXI5 and AXI4-Lite masters must stay in reset.
- The link's hold repair gives the AXI5 ready inputs (and at 941 ps the
  address and write valids) 25 ps more hold than their budget, so that the
  top no longer pads those port nets.
- Latency stays 7 cycles at both grades.

We ran ``make signoff SIGNOFF_RECORD=--record`` at each grade in a fresh
clone of that commit with an empty build folder. The console output is in
``runs/LEVEL/signoff.txt`` (941 ps) and ``runs/grade-1200/LEVEL/signoff.txt``
(833 ps), and the figures of the passing runs in ``runs/signoff.csv``. The
release is not signed off: the bank at 941 ps failed its mutant goal, a
limit of sign-off's own proof, and the top's levels check with it, and the
release bars were not run (README, section Status).

.. list-table:: Whole sign-off of each level, release 2.0 (941 ps, then 833 ps)
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Setup (SS)
     - Hold
     - Static IR drop
     - Power
     - Placed cells
   * - ``rme_bank``
     - FAIL on goals (mutants 29 of 30); SIGNOFF PASS, 29 checks
     - +30.3 ps; +51.3 ps
     - +12.2 ps; +10.3 ps
     - 0.15%; 0.15%
     - 17.93 mW; 19.15 mW
     - 23,113; 23,820
   * - ``rme_link``
     - SIGNOFF PASS, 28 checks; SIGNOFF PASS, 28 checks
     - +25.8 ps; +12.8 ps
     - +10.8 ps; +14.7 ps
     - 0.20%; 0.24%
     - 21.43 mW; 23.39 mW
     - 34,659; 34,957
   * - ``rme_top``
     - FAIL on levels (the bank's report), 29 checks pass; SIGNOFF PASS, 30 checks
     - +23.2 ps; +5.2 ps
     - +8.2 ps; +5.4 ps
     - 2.12%; 2.41%
     - 109.80 mW with the partitions; 119.56 mW
     - 21,204, the top's own; 21,776

Every own check of both runs passed but the link's utilization at the
floorplan (54.39% against 53%). At 941 ps flat timing meets every path in
both modes: func setup +12.4 ps at SS, hold +12.1 ps at FF, with the top's
mean 2.7 ps after the block's at SS and 3.6 ps after at FF. At 833 ps it meets every path too: func setup +0.8 ps at SS, hold +4.2 ps at FF, the top's mean 0.6 ps before the block's at SS and 1.8 ps after at FF.
Latency is 7 cycles on every bank and lane at both grades, the bench gives
0.994 atomics a cycle and a chain of 3.0, and coverage is 100% at every
level. ``make idle-mutant`` proves the bank's surviving mutant equal to the
RTL.

Release 1.3
-----------

Release 1.3 is commit 54eab35 (tag v1.3). It keeps release 1.2.1's clock,
outline, function, pins, pin orders and the top's port budgets, and the
partitions' abstract LEFs are byte-identical to 1.2.1's. It takes out the
cells that the layouts did not need: 149,165 cells are placed over the block
(banks counted four times), against 158,361 in release 1.2.1, and 7,336 of
them are hold buffers, against 15,504 (run record "Area recovery").

- The partitions' inputs are held only as long as the top's paths into them
  take at FF, as flat timing of release 1.2.1 read them: bank requests
  60 ps, grants 30 ps, the link's flit inputs from 5 ps early, responses
  70 ps, credits 60 ps and configuration 30 ps (integration notes, section
  Partition ports; design review DR-27). An integrator who places the
  partitions differently must keep the top's paths into these pins at least
  that long at FF. Flat timing checks it.
- The bank's hold repair pads only the ends under its margin, with the
  kit's delay cells (HB1xp67 to HB4xp67). The link keeps buffers.
- The top's scan chains keep each clock gate's flops together. The chains'
  ports and lengths per port are as before, but the order of the flops in
  them is new, so test patterns must be generated from this release's
  netlist.
- The sign-off configurations carry the release's goals: placed cells at
  each level (bank 23,300, link 34,800, top 22,000), setup and hold no more
  than 2 ps under release 1.2.1's, coverage and mutants no lower, and the
  top's workload power at 110.04 mW. ``make cell-classes`` holds the block
  to 150,000 cells and 7,750 hold buffers and fails on release 1.2.1's
  build.

We ran ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of that
commit with an empty build folder, and then the sign-off of each level with
the release bars on the same build and the records that the first runs had
written. Those records are committed unchanged in ``runs/signoff.csv``, and
the console output of each run in ``runs/LEVEL/signoff.txt`` and
``runs/LEVEL/release.txt``.

.. list-table:: Whole sign-off of each level, release 1.3 (release 1.2.1 in brackets)
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Setup (SS)
     - Hold
     - Static IR drop
     - Power
     - Placed cells
   * - ``rme_bank``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +30.3 ps (+9.1)
     - +12.2 ps (+13.1)
     - 0.15% (0.14%)
     - 17.93 mW (18.10)
     - 23,113 (24,476)
   * - ``rme_link``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +34.5 ps (+20.2)
     - +12.6 ps (+13.9)
     - 0.15% (0.16%)
     - 20.35 mW (20.77)
     - 34,730 (36,233)
   * - ``rme_top``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +14.4 ps (+16.2)
     - +13.5 ps (+13.4)
     - 2.01% (1.98%)
     - 107.54 mW (110.04), with the partitions
     - 21,983 (24,224), the top's own

Every own check of ``make signoff`` passed. Flat timing meets every path in
both modes: func setup +5.7 ps at SS (+1.8 in 1.2.1), hold +12.8 ps at FF,
with the top's mean 5.5 ps before the block's at SS and 3.8 ps after at FF.
The hand-off views lie within 1.29 ps of the netlists, latency is 7 cycles
on every bank and lane, the bench gives 0.994 atomics a cycle, a chain of
3.0 and a spread of 0, coverage is 100% and the mutants are caught as in
1.2.1 (bank 30 of 30, link 30 of 30, top 29 of 30). The SLVT share is 5.3%
(bank), 2.5% (link) and 3.0% (top), and the top and link drop 2.16% together
against 3%. Release 1.2.1 stays rebuildable: a clean build of tag v1.2.1
gave final DEFs and GDS byte-identical to its release build at every level.

Open in this release, as listed in the README: the top's surviving mutant on
a reorder buffer read gate's scan enable (sign-off's mutant runs leave out
the assertion that catches it), the narrow room of the AXI5 inputs into
``u_link`` at the top, sign-off's later reading of the top's clock branches,
which the top's hold margins and the 6 ps port hold guard cover, and the
items carried from 1.2.1.

Release 1.2.1
-------------

Release 1.2.1 is commit 3f404ef (tag v1.2.1). The partitions' layouts, abstracts, pins
and pin orders are those of release 1.2, and so are the top's outline, pins
and port budgets. It changes the hand-off timing views and adds one
assertion, so that an integrator can take the views that the block's own
check accepts.

- The timing views of every level are written with each input of a gate
  timed on its own, as sign-off times the netlists (design review DR-26). In
  release 1.2 the view step timed the inputs of a gate that carry one signal
  as switching together, which put 11.8 ps (bank) and 10.6 ps (link) on the
  setup of ``rst_n`` at SS and a few ps on some other arcs, all asking more
  than the netlists need. Every arc now lies within 1.26 ps of the netlists.
- The clock gate wrapper carries the assertion ``gated_clock_enabled``: a
  gated clock rises only at an edge before which its enable or scan enable
  was set. It changes no logic.
- The top reads the views from placement on, so its layout is new. Its
  partition clock feeds are sized for a target at SS and at FF, and its
  routed repair gives the data inputs 6 ps more hold than the SDC asks, for
  the difference between the flow's timing and sign-off's at FF.
- The bench gained no run. Sign-off's own checks now carry two faults: a
  view whose ``rst_n`` arc is moved by 11 ps must fail the views check, and
  pin SE of one reorder buffer read clock gate held at 1 must fail the bench.

We ran ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of that
commit with an empty build folder, and then the sign-off of each level with
the release bars on the same build and the records that the first runs had
written. Those records are committed unchanged in ``runs/signoff.csv``, and
the console output of each run in ``runs/LEVEL/signoff.txt`` and
``runs/LEVEL/release.txt``.

.. list-table:: Whole sign-off of each level, release 1.2.1 (release 1.2 in brackets)
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Setup (SS)
     - Hold
     - Static IR drop
     - Power
   * - ``rme_bank``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +9.1 ps (+9.1)
     - +13.1 ps (+13.1)
     - 0.14% (0.14%)
     - 18.10 mW (18.10)
   * - ``rme_link``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +20.2 ps (+20.2)
     - +13.9 ps (+13.9)
     - 0.16% (0.16%)
     - 20.77 mW (20.77)
   * - ``rme_top``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - +16.2 ps (+9.3)
     - +13.4 ps (+13.7)
     - 1.98% VDD, 1.37% VSS (2.15%, 1.34%)
     - 110.04 mW with the partitions (111.04)

Every own check of ``make signoff`` passed, the hand-off views check among
them (bank 0.79 ps, link 1.26 ps at worst), and ``signoff/pending`` is empty.
Flat timing meets every path in both modes (func setup +1.8 ps at SS on
``axi_wvalid`` into ``u_link``, hold +11.4 ps at FF, scan shift hold +9.5 ps at
FF), and the top's own mean lies 9.0 ps before the block's at SS and 9.4 ps
after at FF. Latency is 7 cycles to every bank on both lanes, the bench gives
0.994 atomics per cycle, a chain of 3.0 cycles and a spread of 0, and the SLVT
share of the final cells is 3.1% (bank), 1.1% (link) and 0.9% (top). The
top's own cells draw 16.86 mW where they drew 17.87 mW: its deeper clock tree
(567 clock cells, 438 in 1.2) takes 0.38 mW more, and its flops and other
logic 1.35 mW less.

Mutants: bank 30 of 30, link 30 of 30, top 29 of 30 (20 of 20 in control at
every level). The top's survivor is release 1.2's, pin SE of a reorder
buffer read clock gate held at 1. Sign-off's mutant runs simulate the RTL
without its assertions, so ``gated_clock_enabled`` does not act in them, and
sign-off sets this mutant aside at the bank's SRAMs but not at the link's
register files.

Releases 1.1 and 1.2 stay rebuildable from their tags. A clean build of tag
v1.2 gave final DEFs, Liberty views and GDS byte-identical to the release 1.2
build, and the bank and link of tag v1.1 were rebuilt through their views.

Open in release 1.2.1: the top's mutant above; flat timing's thin margins
on the new top (setup +1.8 ps, the top's mean 9.0 and 9.4 ps from the block's
against 10); the bank's mutant 14 (see release 1.1); gates whose inputs
switch together, which neither the views nor sign-off count; clock gating of
idle flops and the clock trees, which were not changed.

Release 1.2
-----------

Release 1.2 is commit 2acaacc. It recovers power at the same clock, outline,
pins, pin orders and abstracts, so that the chip takes its views as a drop-in
replacement of release 1.1's. The workload power of the assembled block is
111.0 mW, against 168.2 mW in release 1.1 and the project's goal of 126 mW.

- Every SRAM and register-file clock pin has a clock gate of its own, open
  only in cycles in which the macro may be used (interface specification,
  section Memory clocks; design review DR-24 and DR-25). The macros' clock
  power fell from 71.4 to 15.5 mW.
- The routed repair of each partition now chooses the port budgets'
  reference register on the extracted clock tree.
- The partitions hold their span inputs 30 ps and the link its flit outputs
  20 ps (they held 0 and 80 ps), and some slack moved from the partitions'
  port budgets to the top (integration notes, section Partition ports). The
  hold buffers fell from 20,350 to 15,429.
- The top brings each partition's mean flop arrival 3 ps later than before
  (banks +2 ps, ``u_link`` +23 ps after the top's mean at SS).

The bench and its data are those of release 1.1. We ran ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone of that commit with an empty build
folder, and then the sign-off of each level with the release bars on the same
build and the records that the first runs had written. Those records are
committed unchanged in ``runs/signoff.csv``, and the console output of each
run in ``runs/LEVEL/signoff.txt`` and ``runs/LEVEL/release.txt``.

.. list-table:: Whole sign-off of each level, release 1.2
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Setup (SS)
     - Hold
     - Static IR drop
     - Power
   * - ``rme_bank``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +9.1 ps
     - +13.1 ps
     - 0.14%
     - 18.10 mW
   * - ``rme_link``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +20.2 ps
     - +13.9 ps
     - 0.16%
     - 20.77 mW
   * - ``rme_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +9.3 ps
     - +13.7 ps
     - 2.15% (VDD), 1.34% (VSS)
     - 111.0 mW with the partitions

Every own check of ``make signoff`` passed but the hand-off views check:
utilization (bank 52.95%, link 52.97% at the floorplan) and channels
(10.368 um), SLVT share of the final cells (bank 3.1%, link 1.1%, top 1.8%),
supply sources, M4 line ends at strap vias, latency on the RTL and the gate
netlists (7 cycles to every bank on both lanes), unknown outputs after reset,
scan shift of all 24 chains, IR share (2.31% of 3% for the top and the link),
flat timing and the pin tables. Flat timing meets every path in both modes
(func setup +9.1 ps at SS, hold +9.1 ps at FF), and the top's own mean lies
6.4 ps before the block's at SS and 8.7 ps after at FF. The hand-off views
check fails on ``rst_n`` of the bank and the link, whose views ask 11.8 and
10.6 ps more setup at SS than the netlists need, over the check's 10 ps for a
conservative view; it stands in ``signoff/pending``.

Open in release 1.2: the views check above; a mutant of the top's bench on a
reorder buffer clock gate's ``scan_en`` pin, which only keeps a macro clocked
and survives since the bench is locked for this release; the bank's mutant
14 (see release 1.1); clock gating of idle flops and the clock trees, which
were not changed.

Release 1.1
-----------

Release 1.1 is commit 03706f0. It differs from release 1.0 in the top's clock
tree, which now sizes the buffers that feed each partition's clock pin so that
the top's own registers and the assembled block agree on their mean clock
arrival, and in one register rule of the interface specification (the banks'
stage A+1 payload registers hold while no candidate is present). The RTL, the
testbench and the partition layouts are those of release 1.0.

We ran ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of that
commit with an empty build folder, and then the sign-off of each level with
the release bars (``signoff run signoff/NAME.toml --release``) on the same
build and the records that the first runs had written. Those records are
committed unchanged in ``runs/signoff.csv``, and the console output of each
run in ``runs/LEVEL/signoff.txt`` and ``runs/LEVEL/release.txt``.

.. list-table:: Whole sign-off of each level, release 1.1
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Setup (SS)
     - Hold
     - Static IR drop
     - Power
   * - ``rme_bank``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +10.4 ps
     - +11.3 ps
     - 0.21%
     - 26.55 mW
   * - ``rme_link``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +12.0 ps
     - +10.0 ps
     - 0.23%
     - 44.30 mW
   * - ``rme_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +4.3 ps
     - +5.3 ps
     - 2.28% (VDD), 2.20% (VSS)
     - 168.2 mW with the partitions

Every own check of ``make signoff`` passed: utilization (bank 52.97%, link
52.95% at the floorplan) and channels (10.368 um), SLVT share of the final
cells (bank 2.0%, link 4.0%, top 2.6%), supply sources (1,200 feed points),
M4 line ends at strap vias, latency on the RTL and the gate netlists (7 cycles
to every bank on both lanes), unknown outputs after reset, scan shift of all 24
chains, IR share (2.505% of 3% for the top and the link), flat timing, the
hand-off views and the pin tables. Flat timing meets every path in both modes
(func setup +7.6 ps at SS, hold +9.3 ps at FF), and the top's own mean lies
4.2 ps before the block's at SS and 5.3 ps after it at FF, within 10 ps.

Open items of release 1.1:

- The top's own setup (+4.3 ps at SS, spans from ``u_bank3`` to ``u_link``)
  and hold (+5.3 ps at FF, ``scan_in[17]`` into ``u_bank3``) margins are
  thinner than in release 1.0 (+9.3 and +9.8 ps).
- The bank's mutant 14 changes no output. Sign-off proved it and replaced it
  in ``make signoff`` (30 of 30 caught), but in the run with the release bars,
  as in release 1.0, its proof stayed undecided within its time limit and it
  counted as a survivor (29 of 30, against a bar of 26). No bench run can tell
  it apart, since the bench may not reach inside the design.
- A joint reset of one endpoint while its peers run is not recovered (the
  interface specification, section Core-only reset across the link).
- The SRAM and register-file views are typical only, so paths that touch
  them are estimates at SS and FF.

Release 1.0
-----------

Release 1.0 is commit 23cffd2. We ran ``make signoff SIGNOFF_RECORD=--record``
in a fresh clone of that commit with an empty build folder. It built every
level from its sources, ran the whole sign-off of each level in turn and then
the project's own checks. The sign-off of each level was then run again with
the release bars (``signoff run signoff/NAME.toml --release``) on the same
build and the records that the first runs had written. Those records were
committed unchanged in ``runs/signoff.csv`` at commit e02fb10, and release 1.1
replaced them with its own. The console output of release 1.0's runs is in
the history of ``runs/LEVEL/`` at commit a68e2c0.

Contents
~~~~~~~~

- RTL of the top ``rme_top`` and of its two partitions, ``rme_link`` and
  ``rme_bank``. It was frozen at commit f197587, and since then only the
  core-only reset handshake in the link has changed it (design review DR-12).
- The testbench, the two-endpoint bench and the Murphi models of the link
  messages and of the bank pipeline.
- Constraints for the ``func`` and ``scan_shift`` modes, and the layout flow
  of each level.
- Hand-off views for every level, which ``make`` builds into
  ``build/handoff`` and the repository does not keep: GDS (the top's with
  each partition merged in), abstract LEF, Liberty at SS, TT and FF, the
  final netlist, SPEF at each corner and the SDC of each mode.
- The integration notes, with the pin tables, budgets, clock, resets, test
  and power of the block as built.

Verdicts
~~~~~~~~

.. list-table:: Whole sign-off of each level in the release run
   :header-rows: 1

   * - Level
     - ``make signoff``
     - Release bars
     - Setup (SS)
     - Hold
     - Static IR drop
     - Power
   * - ``rme_bank``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +10.4 ps
     - +11.3 ps
     - 0.21%
     - 26.55 mW
   * - ``rme_link``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - +12.0 ps
     - +10.0 ps
     - 0.23%
     - 44.30 mW
   * - ``rme_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - +9.3 ps
     - +9.8 ps
     - 2.28% (VDD), 2.20% (VSS)
     - 168.0 mW with the partitions

The IR drop of the top is taken with each partition's own run's power drawn
at its pins. The top and the link together drop 2.51% of the 3% budget.

.. list-table:: The project's own checks in the release run
   :header-rows: 1

   * - Check
     - Result
   * - utilization and channels
     - pass (bank 52.97%, link 52.95% at the floorplan; channels 10.368 um)
   * - SLVT share of the final cells
     - pass (bank 2.0%, link 4.0%, top 7.4%)
   * - supply sources
     - failed before comparing, since its output folder did not exist in the
       clean build. Run by hand with the folder made it passes (1,200 feed
       points, the same in the grid stage and in sign-off), and the target
       makes the folder from commit 134bdbc on.
   * - M4 line ends at strap vias
     - pass (none under 40 nm in either partition)
   * - latency on the RTL and the gate netlists
     - pass (7 cycles to every bank on both lanes)
   * - unknown outputs after reset
     - pass
   * - scan shift
     - pass (24 chains at the top, 4 in each partition)
   * - IR share
     - pass
   * - flat timing
     - fail (every path meets; the top's own mean flop arrival lies 10.3 ps
       before the block's at SS, against 10 ps)
   * - hand-off views and pin tables
     - pass

Open items
~~~~~~~~~~

Every level passes its sign-off, but the design as a whole is not signed off
while the flat-timing check below fails.

- Flat timing meets on every path, between registers and at ports, in both
  modes at SS and FF (func setup +5.7 ps at SS, hold +10.5 ps at FF). The
  top's own mean flop arrival lies 10.3 ps before that of the assembled block
  at SS (+3.5 ps at FF), against 10 ps. The tree builder leaves the
  partitions late on average, and a buffer at a partition's clock pin can only
  delay it. Three attempts missed it, and it stays in ``signoff/pending``.
- The bank's mutant 14 survives (29 of 30 caught). It holds the scheduler's
  candidate valid in every cycle, which loads the idle stage registers, and no
  bench run tells it apart yet.
- The partitions' mean clock arrivals spread by 36.6 ps at SS, more than the
  30 ps that the spine's span budgets allow for. Flat timing meets on every
  path with it.
- A joint reset of one endpoint while its peers run is not recovered (the
  interface specification, section Core-only reset across the link).
- The SRAM and register-file views are typical only, so paths that touch
  them are estimates at SS and FF.
