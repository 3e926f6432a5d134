Power recovery
==============

Release 1.1 (commit 03706f0) drew 168.16 mW on the sign-off workload at
``rme_top``, with each partition counted by its own sign-off run as sign-off
counts it. The goal was 126 mW, a quarter less, at the same clock, outline,
pins, pin orders and abstracts. We rebuilt release 1.1 from a clone of
427428b (same sources) with an empty build folder and ran ``make signoff``
on it: SIGNOFF PASS at all three levels, every own check passing, and the
same power figures. ``scripts/power_breakdown.py`` splits each level's
sign-off instance table by class; its output for that build is below.

Where the power went
--------------------

.. list-table:: Release 1.1, workload power in mW (``scripts/power_breakdown.py`` on the rebuilt release build)
   :header-rows: 1

   * - Class
     - ``rme_bank`` (each)
     - ``rme_link``
     - top's own cells
     - all, banks x4
   * - macros, fixed figure of the requirements
     - 8.00
     - 6.00
     - 0.00
     - 38.00
   * - macros, Liberty (clock pins)
     - 12.01
     - 23.38
     - 0.00
     - 71.44
   * - flops
     - 2.72
     - 5.79
     - 2.74
     - 19.43
   * - clock tree buffers and clock gates
     - 1.74
     - 3.74
     - 1.79
     - 12.47
   * - hold buffers
     - 0.49
     - 1.45
     - 0.20
     - 3.60
   * - other logic, repeaters and port buffers
     - 1.59
     - 3.94
     - 12.93
     - 23.23
   * - total
     - 26.55
     - 44.30
     - 17.66
     - 168.16

The clock class is every cell that drives a net marked as a clock in the
final DEF, so the SRAM clock tap buffers count there (0.06 mW a bank); this
matches sign-off's own ``clock_power_mw``.

The Liberty views of ``fakeram_256x64`` and ``fakeregfile_128x64`` put all of
their energy on the clock pins, at every edge, whether the macro is enabled
or not. Every SRAM and register file was clocked in every cycle, while the
workload is remote atomics at about one a cycle: each bank reads its four
SRAMs for about a quarter of the cycles and writes one of them for another
quarter, and the reorder buffer, which serves only local reads and writes,
is idle. These 71.4 mW were 42% of the total.

Changes kept
------------

**Gated macro clocks.** Every macro clock pin now has a clock gate of its
own (interface specification, section Memory clocks; design review DR-24 and
DR-25). A bank's SRAM clocks run in the write-back cycle of their lane and in
any other cycle with a candidate; the reorder buffer's read clocks run while
the R return has an entry to pass, and its write clocks in a cycle with an
arriving response. The enables come from registers, so the bank's lock
lookup and accept decision stays off the gates. The macros' own enables are
unchanged, and the bench passed at every level with the same figures
(0.994 atomics a cycle, chain 3.0, spread 0). RTL assertions check that no
macro is enabled while its clock is stopped. Each was seen to fail on a bad
enable, in a scratch copy with a term left out of the enable (sign-off bench
of the bank or the link):

.. code-block:: text

   bank, clock enable without the lock table's pick:
     fail run/test=dr_cases: %Error: rme_bank_scheduler.sv:307: Assertion failed in
       rme_tb.dut.u_bank0.u_scheduler.sram_clock_stopped
   reorder buffer, read clock enable without the finished entries:
     10 x Assertion failed in rme_tb.dut.u_link.u_rob.read_clock_stopped
   reorder buffer, write clock enable for local responses only:
     7 x Assertion failed in rme_tb.dut.u_link.u_rob.write_clock_stopped

The clock tree stage taps each gate from the tree beside its macro, behind a
BUFx4 (the pin's 25 fF is too much for an ICGx1: without the buffer the pins
came 245 to 292 ps late, against a target of 222 ps).

**Routed repair on the extracted clock tree.** The gated clocks' link first
read +0.6 ps of setup in its final layout where the routed repair had
reported +7.8 ps. The repair stage extracted without passing the result to
the timer before it read the constraints, so the port budgets' reference
register (the one nearest the mean flop arrival) was chosen on a clock tree
without wires, 7 ps away from the one chosen on the final layout. The stage
now extracts for timing first; the same link then read +9.0 ps in both
stages.

**Partition budgets held only as long as the top needs.** The paths that
need the hold buffers were read with ``scripts/hold_buffer_ends.py``:

.. code-block:: text

   release 1.1    rme_bank  2,621 hold buffers, 1,444 chains end on flop D pins (the input queue behind req_*)
                  rme_link  7,537 hold buffers, 5,262 feed another; 280 chains end on flit output ports,
                            1,120 on flop D pins (AXI write buffer, lrsp/rrsp input registers)
                  rme_top   2,329 hold buffers, 1,515 chains end on scan inputs (SI)

The partitions held their inputs at the ends of spans 0 ps past the mean
flop arrival, and the link held its flit outputs 80 ps past it, a budget set
before the top's clocks were balanced. Each flit output carried eight hold
buffers (about 230 ps at SS). On the first layout with gated clocks the
top's own timing had 99 ps of hold slack on those ports at FF, 62 ps on the
banks' request pins and 80 ps on the link's response pins, and the flit
outputs missed setup at the top by 5.1 ps. The requests and responses are
now held 30 ps (a span takes longer at FF) and the flit outputs 20 ps (the
top's tree brings the link's mean 21 ps after the top's at SS and 0.3 ps
after at FF in the final layouts). Where the partitions had slack on a port and the top had little, the
budget moved some of it to the top (integration notes, section Partition
ports).

**Partition clock targets.** The gated clocks' partitions left the top's
mean 4.4 ps before the block's at SS and 9.8 ps after at FF, against 10 ps.
The targets moved 3 ps later (banks +2 ps, ``u_link`` +23 ps), which gave
-6.7 ps and +8.4 ps at the tree.

Changes tried and not kept
--------------------------

The gated clocks' netlist gave the link a deeper and wider clock tree than
release 1.1 (flop mean 338 ps against 301 ps, spread 41 ps against 30 ps at
the final layout), and its port registers at the far leaves set the link's
worst paths. The tree builder's own messages in release 1.1 said it had
paired distant cells and kept to one buffer family; with the new netlist it
did neither. Each try below changed one setting of the link's clock tree
stage, on the same placement:

.. list-table:: Link clock tree trials, final layout, flow timing at SS
   :header-rows: 1

   * - Try
     - Flop mean (ps)
     - Spread (ps)
     - Setup (ps)
   * - release 1.1
     - 300.5
     - 30.0
     - +6.9
   * - gated clocks, stock tree settings
     - 338.3
     - 41.1
     - +0.6
   * - one buffer family (BUFx10), as release 1.1's tree chose
     - 352.0
     - 43.3
     - -0.7
   * - skew limit 15 ps or 30 ps
     - 338.3
     - 41.1
     - same tree
   * - gates left on the clock while the tree is built
     - 365.8
     - 52.9
     - -2.4
   * - sink clusters of 30 within 60 um
     - 349.3
     - 52.2
     - +2.5
   * - sink clusters of 32
     - 362.1
     - 76.0
     - -8.6
   * - the tree evened out after it is built (2 and 4 rounds)
     - 333.4
     - 48.0 / 60.8
     - +5.6 / +1.1
   * - exact extraction inside the routed repair
     - 338.3
     - 41.1
     - +0.4

None came near release 1.1's tree, so the stock settings stayed. The link's
setup came back instead from the routed repair's reference register and
from the budgets above.

Before and after
----------------

The figures below are from the whole sign-off of each level on the build of
commit 2acaacc (``make signoff`` in the working build, before the release run
from a fresh clone, whose layouts it equals byte for byte), and from
``scripts/power_breakdown.py`` on that build.

.. list-table:: Workload power by class, mW, release 1.1 and then 1.2
   :header-rows: 1

   * - Class
     - ``rme_bank`` (each)
     - ``rme_link``
     - top's own cells
     - all, banks x4
   * - macros, fixed figure of the requirements
     - 8.00, 8.00
     - 6.00, 6.00
     - 0, 0
     - 38.00, 38.00
   * - macros, Liberty (clock pins)
     - 12.01, 3.75
     - 23.38, 0.52
     - 0, 0
     - 71.44, 15.53
   * - flops
     - 2.72, 2.77
     - 5.79, 5.75
     - 2.74, 2.90
     - 19.43, 19.71
   * - clock tree buffers and clock gates
     - 1.74, 1.87
     - 3.74, 3.61
     - 1.79, 1.76
     - 12.47, 12.86
   * - hold buffers
     - 0.49, 0.22
     - 1.45, 1.15
     - 0.20, 0.15
     - 3.60, 2.19
   * - other logic, repeaters and port buffers
     - 1.59, 1.49
     - 3.94, 3.75
     - 12.93, 13.06
     - 23.23, 22.76
   * - total
     - 26.55, 18.10
     - 44.30, 20.77
     - 17.66, 17.87
     - 168.16, 111.04

The block draws 111.04 mW, 34% below release 1.1 and under the 126 mW goal,
and each level is within its share (bank 18.10 of 21 mW, link 20.77 of
24 mW, top's cells 17.87 of 18 mW). The macros' clock power fell by 55.9 mW
and the hold buffers by 1.4 mW; the new clock gates and tap buffers cost
0.13 mW a bank.

.. list-table:: Sign-off figures, release 1.1 and then 1.2
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold
     - Hold buffers
     - Placed cells
     - Static IR drop
   * - ``rme_bank``
     - +10.4, +9.1 ps
     - +11.3, +13.1 ps
     - 2,621, 1,683
     - 24,746, 24,476
     - 0.21%, 0.14%
   * - ``rme_link``
     - +12.0, +20.2 ps
     - +10.0, +13.9 ps
     - 7,537, 6,621
     - 37,280, 36,233
     - 0.23%, 0.16%
   * - ``rme_top``
     - +4.3, +9.3 ps
     - +5.3, +13.7 ps
     - 2,329, 2,076
     - 23,518, 23,901
     - 2.28%, 2.15%

The abstract LEF of every level is byte for byte that of release 1.1, and
the pin orders and the top's port budgets are unchanged. The bank's hold
figure is from the slack check run again with the scan shift
budgets of commit 2acaacc (the whole run before it read the earlier scan
shift constraints and missed hold by 5.3 ps on 77 request inputs). Flat
timing meets every path in both modes (func setup +9.1 ps at SS, hold
+9.1 ps at FF), with the top's mean 6.4 ps before the block's at SS and
8.7 ps after at FF. Latency is 7 cycles to every bank on both lanes, the
bench gives 0.994 atomics a cycle, chain 3.0 and spread 0, and the SLVT share
of the final cells is 3.1% (bank), 1.1% (link) and 1.8% (top).

Not done
--------

- Clock gating of flops that the workload leaves idle, and the clock trees
  themselves, were not changed: the goal was met without them. Flops and
  clock trees are 31.9 mW of release 1.1's total.
- After the change the hold buffer chains end as follows
  (``scripts/hold_buffer_ends.py`` on the final layouts): in each bank 1,227
  on flop D pins, most of them the input queue's, and 233 on scan inputs; in
  the link 1,335 on flop D pins (the flit receive registers, whose inputs are
  still held from 30 ps before the link's mean), 375 on scan inputs and 53
  on flit outputs; at the top 1,822 on scan inputs. None of these was
  changed further.
- Mutant: ``rtl/lib/rme_clock_gate.sv:9``, ``scan_en`` stuck at 1 on a
  reorder buffer read clock gate, survives (sign-off mutants in CI on
  3e0bd22). It only keeps one macro clocked, which no output shows. The
  bench is locked for this change, so no test was added.
