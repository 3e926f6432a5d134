Reset arcs of the timing views
==============================

Release 1.2 (commit 2acaacc) went out with the project's hand-off views check
(``make check-views``) failing: the bank's and the link's SS timing views
asked 11.8 and 10.6 ps more setup on ``rst_n`` (falling) than their final
netlists need, over the check's 10 ps allowance for a view that asks more.
Release 1.1 had passed the same check. This record traces the difference to
its cause, gives the fix and the check's failing demonstration, and follows
the top level, whose layout the new views changed.

What the view step and the check read
-------------------------------------

The view step (the router, one corner a session) and the check (sign-off's
static timer, ``scripts/check_views_timing.tcl``) were compared input by
input on the release 1.2 build (a clean clone of 2acaacc):

- netlist and SPEF: the same files (``final/final.v`` and
  ``abstract/rme_bank.v``, ``final/rme_bank.spef`` and
  ``abstract/rme_bank.spef`` have equal MD5 sums);
- constraints: the same SDC, read before the clock is propagated, with the
  same derates (5% OCV, 10% on the macro) and no port drivers;
- libraries: the same SS files of every Vt;
- the reference register: the check sets its own input delays of 0 against
  the clock port, so no budget enters.

A report of the worst ``rst_n`` falling path in both tools, with an input
delay of 0, gave the same path to ``u_scheduler.pending_l[2]`` and the same
wire and cell delays to within 0.05 ps, except at one cell:

.. list-table:: ``_23436_`` (AO33x2), pin B1 to Y, falling, SS, on the bank's 1.2 layout
   :header-rows: 1

   * - Timer
     - Delay (ps)
     - Slack from rst_n (ps)
   * - router, as the view step ran it
     - 95.15
     - 849.14
   * - router, each input timed on its own
     - 83.73
     - 860.99
   * - sign-off's timer (the check)
     - 83.73
     - 860.93

The router's delay report for that arc ends with "Inputs that switch
together: delay 10.932": pins A1 and B1 of the gate both carry ``rst_n``
(the synchronous reset is factored into both product terms), and the
router's timer by default times the inputs of a gate that carry one signal
as switching together, which makes the gate later (10.93 ps, 11.48 ps with
the 5% late derate). Sign-off's timer, the check and flat timing time each
input on its own. ``write_timing_model`` took the worst ``rst_n`` path with
that extra delay, and the check compared it with the same path without it.

The reset trees of 1.1 and 1.2
------------------------------

Release 1.1's bank and link were rebuilt from tag v1.1 through their views
(``make views-bank views-link``, in a clean clone), and the ``rst_n`` tree of
each final database was walked in the router at SS: buffers and inverters
from the port, the first gates with logic, and the gates that ``rst_n``
reaches on two or more inputs. Each endpoint was then timed from ``rst_n``
(falling, input delay 0) with the inputs switching together and one by one.

.. list-table:: ``rst_n`` trees at SS (router, final databases)
   :header-rows: 1

   * - Level, release
     - Buffers (hold buffers)
     - First gates
     - Gates with rst_n on 2+ inputs
     - Endpoints later by over 0.5 ps together
     - Worst endpoint
     - Slack together / one by one (ps)
   * - bank, 1.1
     - 10 (2)
     - 54
     - 23
     - 23 of 56
     - ``u_input_queue.tail_count[1]``
     - 805.80 / 805.80
   * - bank, 1.2
     - 13 (5)
     - 53
     - 27
     - 28 of 56
     - ``u_scheduler.pending_l[2]``
     - 849.14 / 860.99
   * - link, 1.1
     - 51 (1)
     - 536
     - 68
     - 67 of 546
     - ``u_flit_tx.credit_returned[0]``
     - 807.38 / 807.38
   * - link, 1.2
     - 52 (9)
     - 535
     - 82
     - 83 of 546
     - ``u_rob.s1_valid``
     - 822.89 / 833.48

Both releases have gates with ``rst_n`` on several inputs, and the router
made their paths later in both. In 1.1 the latest ``rst_n`` path of each
partition ran through no such gate, and it was 64.8 (bank) and 35.8 ps
(link) longer than the latest path through one (``u_lock_table.valid[3]``,
slack 870.57 ps, and ``u_axi_slave.u_w_buffer.write_pointer``, 843.16 ps),
so it set the view's arc and the extra delay stayed hidden. In 1.2 those
long paths came out shorter, and the latest path of each partition ran
through a gate with ``rst_n`` on two inputs. The 1.2 paths end at
``pending_l[2]`` and ``u_rob.s1_valid``, not at the new macro clock gates'
enable registers. The routed repair's extraction reaches the views only
through the layout, and the scan shift budgets not at all, since the view
step and the check both read the functional SDC and the same SPEF.

The same timing moved other arcs of the 1.2 views, all towards asking more
(largest difference over each table, inputs together less one by one):

- bank, SS: ``rst_n`` setup falling 11.85, rising 4.15; ``req_valid``
  setup 3.71; ``rsp_gnt_l`` hold 2.47 ps;
- bank, FF: ``rsp_gnt_r`` hold 5.39; ``rst_n`` setup 5.09 ps;
- link, SS: ``rst_n`` setup 10.60; ``rst_joint_n`` hold 8.59;
  ``axi_rready`` hold 5.88 ps;
- link, FF: ``rst_n`` setup 4.33; ``rst_joint_n`` hold 3.76 ps.

The clock insertion files did not change. The views written as the release
step writes them (inputs together) equal the release's byte for byte.

Fix
---

The view sessions (``flow/views.tcl`` for the partitions,
``flow/top/views.tcl`` for the top and ``flow/top/abstract.tcl`` for a
placed partition's early view) time each input of a gate on its own, through
the router hook ``hook_view_inputs_one_by_one`` (``tools/``). The layouts'
own stages keep the router's default, so each partition is still closed with
the later gates inside it.

On the 1.2 layouts, views written so pass the check at every corner and slew
(``check_views.py --only liberty`` against the release build's own timing
files):

.. list-table:: View less netlist, worst over the ports (ps), 1.2 layouts, views written one input at a time
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
     - Clock to output
   * - bank
     - SS / TT / FF
     - +0.13 / +0.20 / +0.07
     - -0.18 / -0.20 / +0.10
     - +0.79 / +0.36 / +0.36
   * - link
     - SS / TT / FF
     - +0.19 / +0.14 / +0.12
     - +0.28 / -0.16 / -0.12
     - +1.26 / +0.69 / +0.62

The partitions' layouts do not change (the bank's and the link's final DEFs
and abstracts of the new build equal 1.2's byte for byte); only their views
do.

Failing demonstration
---------------------

The bank's sign-off configuration carries a fault for the check:
``tests/faults/move_view_arc.py`` moves the fall table of ``rst_n``'s
setup arc in ``rme_bank_ss.lib`` by 11 ps in a copy of the project and its
build, and ``make check-views VIEWS_LEVELS=rme_bank VIEWS_ONLY=liberty`` must
pass on the clean copy and fail on this one, printing ``rst_n setup_fall``.
By hand on the new build it printed::

    check-views: FAIL rme_bank FAIL (1 failures); reports in /tmp/probe/cvf
      rme_bank: SS: setup differs by +10.94 ps at worst (rst_n setup_fall at 0 ps), over 3 ps or, where the view asks more, over 10 ps

and sign-off's ``faults`` check on the bank passed it (1 of 1 items).

The top level on the new views
------------------------------

The top reads the partitions' views from placement on, so its layout
changed with them. Three builds of the top were read before the release
build, each from the files of this branch at the time:

.. list-table:: Top level on the new views (sign-off slack, flat timing)
   :header-rows: 1

   * - Build
     - Top setup / hold (ps)
     - Flat: top's mean against the block's, SS / FF (ps)
     - Flat: setup SS / hold FF (ps)
   * - release 1.2 (for reference)
     - +9.3 / +13.7
     - -6.4 / +8.7
     - +9.1 / +9.1
   * - new views, flow as in 1.2
     - +22.3 / +8.4 (``axi_awid[0]`` into ``u_link``, FF)
     - -6.9 / +12.1, fails
     - +5.7 / +3.4
   * - and feeds sized for SS and FF
     - +16.2 / +11.0 (``csr_araddr[3]`` to ``u_csr``, scan shift, FF)
     - -9.0 / +9.4
     - +7.4 / +8.1
   * - and the routed repair's port hold guard
     - +16.2 / +13.4
     - -9.0 / +9.4
     - +1.8 / +11.4

- The new placement gave a later clock tree (481 buffers where 1.2 had 352;
  the partitions' pins 282 ps after the clock port at SS where they were
  234). Its feed buffers, sized for the SS target alone, came out weak
  (BUFx3 and BUFx4 at slews of 21 ps) and left the banks 14 to 26 ps early
  against the top's flops at FF (6 to 18 in 1.2), so flat timing put the
  top's mean 12.1 ps after the block's at FF, over the 10 ps the
  specification allows.
- ``balance_partition_clocks`` now sizes each partition's feed for the least
  worst distance from a target at every corner of the session: +2 ps (banks)
  and +23 ps (link) at SS as before, -8 and +1 ps at FF. The banks' spread
  between the corners did not shrink (the feeds went to BUFx16f and BUFx24),
  but the compromise brought both corners inside the limit.
- Hold at the AXI5 inputs into ``u_link`` at FF read 8.4 and 11.6 ps in
  sign-off where the flow read 15.0 (its margin): the top's flops, where the
  budgets' reference register sits, are clocked relatively earlier against
  the partitions' pins in sign-off's timing. The routed repair now reads each
  data input's earliest arrival 6 ps sooner (``eco_port_hold_guard``) and
  pads those paths further; the final stage and sign-off read the SDC as it
  is. The extra hold buffers on the inputs cost flat setup at SS on
  ``axi_wvalid`` into ``u_link`` (+7.4 to +1.8 ps, still met).

The release build's figures are in the release note (section 1.2.1).

The gated clocks' scan enable
-----------------------------

Release 1.2's one surviving mutant at ``rme_top`` held pin SE of the read
clock gate of reorder buffer macro 3 at 1, so that macro's read clock ran in
every cycle. Its read enable is a subset of its clock enable, so the macro
reads exactly as before and no output of the design changes: sign-off's
mutant runs simulate the RTL as Yosys reads it, without assertions, and the
bench sees only the ports. Sign-off sets the same mutant aside at
``rme_bank`` (a clock gate's test pin on an SRAM with a kit RAM's pin
names) but not at the top, where the register file's pins are not among the
names it knows.

The clock gate wrapper now carries the assertion ``gated_clock_enabled``: a
gated clock rises only at a ``clk`` edge before which the gate's enable or
scan enable was set. It passes in every bench run at all three levels, in
the simulator and in sign-off's Verilator runs. With the mutant's change
written into the RTL (``tests/faults/rob_read_gate_test_pin.patch``, a
parameter that holds that one gate's SE at 1) all 12 bench runs fail on it,
in sign-off's Verilator runs (every failure at
``u_link.u_rob.u_ram.g_lane[3].u_read_clock_gate``); sign-off's ``faults``
check at the top carries this as a fault on the bench (passed, 1 of 1
items). Sign-off's own mutant runs strip assertions, so they cannot see it;
the release run's mutant figures are in the release note.
