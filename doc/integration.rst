Arkab-RME integration notes
===========================

``rme_top`` is a hard block of 703.944 x 136.080 um in ASAP7 with one clock
pin, two reset pins and 24 scan chains. It holds the link partition
``u_link`` at its west end and the four bank partitions ``u_bank0`` to
``u_bank3`` east of it, between a request band along the north edge and a
response band along the south edge. The flit interface leaves on the west
edge, the AXI5 slave on the western part of the north edge, and the
AXI4-Lite port, clock, resets and test pins on the south edge. The east edge
has no pin. The block is meant to stand with its north edge towards the
tensor-cluster row and its south edge towards the HBM controller row, as in
the plan (section Floorplan).

Behaviour at the ports is given in the interface specification, and the
derivation of sizes and budgets in the plan. Measured figures come from the
build of commit 54eab35 (release 1.3) in ``build/``, or where a table says so
from the build of commit 23cffd2. The two builds have the same floorplan, pins
and supply grid. Release 1.2 puts every macro clock pin behind a clock gate, so
its partition layouts and all that was built on them differ from those of
commit 23cffd2. Release 1.3 holds the partitions' inputs for their new minimum
delays (see Partition ports), lets the bank's hold repair pad only the paths
under its margin, and keeps the flops behind each of the top's clock gates
together on its scan chains. All three levels were laid out again, so the
figures of the partitions, of the top and of both levels together are new.
Each table names the file or the command that gives its figures, so that we
can take them again from a later build.

Outline
-------

.. list-table:: Die and rows (``build/rme_top/floorplan/floorplan.log``, build of commit 23cffd2)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 703.944 x 136.080 um, 5.17 : 1
   * - Core
     - from x 0 to 702.864 um and y 1.080 to 135.000 um
   * - South and north bands
     - 14.04 um each, y 1.080 to 15.120 and 120.960 to 135.000 um
   * - Partition row
     - y 15.120 to 120.960 um (105.84 um)
   * - Strip for the flit port buffers
     - x 0 to 4.320 um, west of ``u_link``
   * - Channels between partitions
     - 10.368 um

.. list-table:: Partitions in the top (``build/rme_top/floorplan/floorplan.log``, build of commit 23cffd2)
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Outline (um)
     - Orientation
   * - ``u_link``
     - ``rme_link``
     - 4.320, 15.120
     - 126.576 x 105.840
     - R0
   * - ``u_bank0``
     - ``rme_bank``
     - 141.264, 15.120
     - 132.624 x 105.840
     - R0
   * - ``u_bank1``
     - ``rme_bank``
     - 284.256, 15.120
     - 132.624 x 105.840
     - R0
   * - ``u_bank2``
     - ``rme_bank``
     - 427.248, 15.120
     - 132.624 x 105.840
     - R0
   * - ``u_bank3``
     - ``rme_bank``
     - 570.240, 15.120
     - 132.624 x 105.840
     - R0

Layers:

- Signal pins of the top are on M3, M4 and M5. Its own signal routing uses
  M2 to M7, and the supply grid reaches M9. Nothing of the block lies above
  M9.
- The partitions route M1 to M5 and have their pins on M3 to M5. The top keeps
  M1 to M5 clear over each partition except a 1.0 um margin along its edges,
  so it crosses them on M6 and M7.
- In the block's abstract (``rme_top.lef`` of the hand-off views) the VDD
  and VSS pins include the full-height M9 straps.

Pins
----

Every pin is 0.4 um deep into the die. The pins of one section of a pin order
file are spread evenly over the section's span and take its layers in turn,
so north and south pins alternate between M5 and M3 and west and east pins
are on M4. Pins on one layer stand at least two tracks apart. A section of
the top that is aligned to a partition takes, for each port, the position
and layer of the partition pin that its net reaches. The top's west and north
pins therefore run in ``u_link``'s order, and each partition's scan pins of
the top stand below that partition's own scan pins. The partitions are placed
in R0, so their edges keep their names in the top, and a partition pin lies
at its own coordinates plus the instance's origin.

The tables below are written by ``make pin-tables`` from the pin order files
and the RTL port lists, and ``make pin-tables-check`` fails when they differ
from what those files give. The measured spans come from ``make
pin-tables-def PIN_TABLES_REV=23cffd2``, which writes the same tables with
each section's first and last pin centre read from the final DEFs and fails
when a pin's layer there differs from its pin order.

.. list-table:: Pins of the top along its edges (``make pin-tables-def PIN_TABLES_REV=23cffd2``, final DEFs of the build of commit 23cffd2)
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
     - Layers
   * - west
     - ``flit_*``, 665 pins from ``flit_tx_data[0]`` to ``flit_rx_data[255]``
     - y 18.348 to 117.708
     - M4
   * - north
     - ``axi_*``, 672 pins from ``axi_rdata[0]`` to ``axi_wready``
     - x 6.924 to 106.677
     - M5, M3
   * - south
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - x 53.436 to 65.493
     - M5, M3
   * - south
     - ``csr_*``, 98 pins
     - x 77.772 to 140.481
     - M5, M3
   * - south
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - x 206.289 to 208.917
     - M5, M3
   * - south
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - x 349.281 to 351.909
     - M5, M3
   * - south
     - ``clk``
     - x 351.996
     - M5
   * - south
     - ``rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``, ``reg_phase``
     - x 355.260 to 364.860
     - M5, M3
   * - south
     - ``scan_in[23:20]``, ``scan_out[23:20]``
     - x 366.924 to 379.233
     - M5, M3
   * - south
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - x 492.273 to 494.901
     - M5, M3
   * - south
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - x 635.265 to 637.893
     - M5, M3

The AXI5 pins end at x = 106.677 um, inside the 118 um next to the NoC
router. The flit pins face ``u_link``'s west pins across the 4.32 um strip,
which holds one buffer for each flit port.

.. include:: integration_pins.rst

Port budgets
------------

Top ports
~~~~~~~~~

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that
every output drives 4 fF. An input delay is the part of the cycle spent
outside the block before the pin, and an output delay the part spent outside
after it. Both count from the mean clock arrival over every register of the
assembled block, the partitions' included (interface specification, section
Port timing). The SDC takes the register nearest the mean of the registers
that it sees at each corner. In the top's own sign-off those are only the
top's own registers, so the top's tree is balanced to keep their mean within
10 ps of the block's at SS and FF. The same figures hold at every corner.
Setup is judged against the maximum at SS and hold against the minimum at FF,
and sign-off times both at TT as well.

.. list-table:: Budgets of the top's ports (constraints of each mode, sign-off limits)
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Clock
     - ``func`` max
     - ``func`` min
     - ``scan_shift``
   * - ``flit_*``
     - ``clk``
     - 376 ps
     - 0 ps
     - 4.0 ns max, 0 min
   * - ``axi_*``
     - ``clk``
     - 470 ps
     - 0 ps
     - 4.0 ns max, 0 min
   * - ``reg_phase`` (output)
     - ``clk``
     - 470 ps
     - 0 ps
     - 4.0 ns max, 0 min
   * - ``csr_*``
     - ``reg_clk``
     - 847 ps
     - 0 ps
     - 4.0 ns max, 0 min, against ``clk``
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 376 ps
     - 0 ps
     - 4.0 ns max, 0 min
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 941 ps from the pin, no hold check
     -
     - 5.0 ns from the pin, no hold check
   * - ``scan_en``
     - ``clk``
     - held at 0
     -
     - 4.0 ns max, 0 min
   * - ``test_mode``
     - none
     - held at 0
     -
     - held at 1

In ``func`` the SDC also gives ``scan_en`` 376 ps and 0 ps. These time its tree
into every flop and clock gate where the layout flow lifts the constant to
repair the shift paths.

.. list-table:: Reference of the budgets in the top's own sign-off, mean rising-edge arrival at the top's own registers (``reference`` lines of ``build/signoff/rme_top/timing/func/CORNER/sta.tsv``, build of commit 54eab35 (release 1.3))
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 553.8 ps
     - 407.8 ps
     - 322.3 ps
   * - ``reg_clk``
     - 563.0 ps
     - 413.5 ps
     - 326.5 ps

No input reaches an output without a register, because 376 ps on both sides
of the flit port, or 470 ps on both sides of the AXI5 port, leave no time for
logic between them.

Flat timing of both levels (``make flat-top``,
``build/rme_top/flat/summary.txt``) counts the same budgets from the mean over
the registers of both levels and meets every path in both modes (build of
commit 54eab35 (release 1.3)). In ``func`` its worst setup is +5.7 ps at SS,
between registers on a request span from ``u_req_arb`` into ``u_bank3``. Its
worst hold is +12.8 ps at FF, on ``axi_rready`` into ``u_link``. The top's own
mean lies 5.5 ps before the mean over both levels at SS (553.5 against
558.9 ps) and 3.8 ps after it at FF (319.4 against 315.6 ps), within the 10 ps
that the check allows. Setup reports start an input delay at the reference
register's late arrival, which is 605.6 ps at SS in the flat reports. The
register that ``make clock-insertion`` names as the reference at SS has a late
arrival of 604.2 ps.

Partition ports
~~~~~~~~~~~~~~~

Each partition's budgets follow from the top's ports and the spine's spans
(plan, sections Spine spans and Partition ports). A cycle of 941 ps less the
28 ps uncertainty leaves 913 ps. A span from a register in one level to a
register at the other end of the strip gives the launching partition 200 ps
from its clock pin to its output pin, the capturing partition 250 ps from its
input pin to its register, and the top the other 463 ps. So an output that
starts a span has 913 - 200 = 713 ps outside, and an input that ends one has
913 - 250 = 663 ps outside. A port whose other end is a register beside the
partition has 200 ps outside (clock-to-output 120 ps, a few um of wire and
30 ps skew, rounded up). The partition reset comes from one register in the
top, and 400 ps outside leave 513 ps for the reset tree inside.

Where the partitions' own timing had slack on a port and the top's had
little, the budget moved some of it to the top: the bank's request inputs
(673 ps) and the link's response inputs (683 ps), captured by registers at
the pins, and the link's request outputs (633 ps), which end in the ingress
queues beside it. The link's AXI5 inputs take 532 ps, since the top's own
timing lost 12 ps on ``axi_wvalid`` to derates on both clock paths beyond the
50 ps of port buffer and wire (48 ps at SS on the 833 ps layouts; 505 ps until
release 1.3). Its flit outputs take 440 ps (416 until release 1.3), since its
gated transmit registers launch late against the block's reference (design
review DR-29).

The minimum delays hold a partition's inputs and outputs only as long as the
top's paths into them take at FF. From release 1.3 each input's minimum is
taken from flat timing of release 1.2.1, which read at FF at least this much
hold to spare on every path through the pins: bank requests 56 ps (now held
60 ps, was 30), the grants 95 ps (30 ps, was 0), the link's flit inputs
41.5 ps (held from 5 ps early, was 30 ps early), its response inputs 63 ps
(70 ps, was 30), its credits 215 ps (60 ps, was 0) and its configuration
inputs 78 ps (30 ps, was 0). The AXI5 inputs had 11.4 ps then and stayed at
0 until release 2.0, which holds them 10 ps (design review DR-29). Flat
timing judges these budgets on every layout (design review DR-27), and the
run record "Area recovery" gives the hold buffers that they saved. The link's
flit outputs are held 20 ps, since the top's tree now brings the link's mean
flop arrival 15.8 ps after the top's at SS and 2.2 ps after at FF (see Clock).
Until release 1.1 inputs at the ends of spans were held 0 ps and the flit
outputs 80 ps, which took most of the partitions' hold
buffers while the top had 60 ps or more of hold slack on those pins
(``runs/power-recovery.rst``).

Both speed grades use the same SDCs, which take the period from the grade
(``GRADE`` of make, ``constraints/rme_grade.sdc``). The chip's port budgets
stay in ps, and each partition keeps its own share of the cycle in ps, so the
top's spans give up the whole 108 ps of the 833 ps grade. Minimum delays,
scan-mode budgets, the flit, AXI5, reset and scan budgets and the grants are
the same at both grades.

.. list-table:: Partition budgets that follow the period (max, ps)
   :header-rows: 1

   * - Ports
     - Kept inside
     - 941 ps grade
     - 833 ps grade
   * - bank ``req_*`` inputs
     - 268 ps
     - 673
     - 565
   * - bank ``req_credit`` and response outputs
     - 228 ps
     - 713
     - 605
   * - link ``lreq_*`` and ``rreq_*`` outputs
     - 308 ps
     - 633
     - 525
   * - link ``lreq_credit``, ``rreq_credit`` and ``cfg_*`` inputs
     - 278 ps
     - 663
     - 555
   * - link ``lrsp_*`` and ``rrsp_*`` inputs
     - 258 ps
     - 683
     - 575
   * - link ``rrsp_credit`` output
     - 228 ps
     - 713
     - 605

The tables below give the 941 ps grade.

.. list-table:: ``rme_bank`` in ``func`` (its SDC and sign-off limits)
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - Ports
     - Dir
     - Max
     - Min
     - Outside the bank
   * - ``req_*`` but ``req_credit``
     - in
     - 673 ps
     - 60 ps
     - end of the request span from the lane launch registers through the
       station above the bank
   * - ``rsp_gnt_l``, ``rsp_gnt_r``
     - in
     - 200 ps
     - 30 ps
     - grant register at the station beside the bank
   * - ``req_credit``, ``rsp_ann_l``, ``rsp_ann_r``
     - out
     - 713 ps
     - 0 ps
     - start of a span to the west end
   * - ``rsp_l_*``, ``rsp_r_*``
     - out
     - 713 ps
     - 0 ps
     - start of the response span through the station merges to ``u_link``
   * - ``rst_n``
     - in
     - 400 ps
     - 0 ps
     - partition reset register in the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 376 ps
     - 0 ps
     - the top's scan budget
   * - ``scan_en``
     - in
     - 376 ps
     - 0 ps
     - held at 0, and timed for the layout flow's repair of the shift paths

.. list-table:: ``rme_link`` in ``func`` (its SDC and sign-off limits)
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - Ports
     - Dir
     - Max
     - Min
     - Outside ``u_link``
   * - ``flit_rx_*``, ``flit_tx_credit``
     - in
     - 456 ps
     - -5 ps
     - the top's 376 ps, taken from 5 ps before to 80 ps after the link's
       own mean flop arrival
   * - ``flit_tx_*``, ``flit_rx_credit``, ``flit_ready``
     - out
     - 440 ps
     - -20 ps
     - the top's 376 ps, 20 ps for the top's port buffer, 20 ps for the
       link's mean lying after the top's at SS and 24 ps for its gated
       transmit registers; held 20 ps
   * - ``axi_*``
     - in
     - 532 ps
     - 10 ps
     - the top's 470 ps, 50 ps for the port buffer and the wire across the
       north band and 12 ps of the top's clock-path derates; held 10 ps by
       the top's port buffer and wire
   * - ``axi_*``
     - out
     - 490 ps
     - 0 ps
     - the top's 470 ps and 20 ps across the north band
   * - ``lreq_*``, ``rreq_*``
     - out
     - 633 ps
     - 0 ps
     - the ingress queues at the top's west end, beside the partition
   * - ``rrsp_credit``
     - out
     - 713 ps
     - 0 ps
     - start of a span
   * - ``lreq_credit``, ``rreq_credit``
     - in
     - 663 ps
     - 60 ps
     - end of a span from the west end
   * - ``lrsp_*``, ``rrsp_*``
     - in
     - 683 ps
     - 70 ps
     - end of the response span, captured by registers at the pins
   * - ``cfg_enable``, ``cfg_socket_id``
     - in
     - 663 ps
     - 30 ps
     - CTRL register on ``reg_clk`` in the south band, as the end of a span
   * - ``rst_n``, ``rst_joint_n``
     - in
     - 400 ps
     - 0 ps
     - partition reset registers in the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 376 ps
     - 0 ps
     - the top's scan budget
   * - ``scan_en``
     - in
     - 376 ps
     - 0 ps
     - held at 0, and timed for the layout flow's repair of the shift paths

In ``scan_shift`` every port of both partitions but ``clk``, ``scan_en``
included, is budgeted at 4.0 ns of the 10 ns period, with a minimum of 0,
except the bank's request and grant inputs and the link's response, credit
and configuration inputs, which are held as in ``func``. Each partition counts its budgets from the mean
arrival at its own registers.

.. list-table:: Reference of the partitions' budgets (``reference`` lines of ``build/signoff/LEVEL/timing/func/CORNER/sta.tsv``, build of commit 54eab35 (release 1.3))
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``rme_bank``
     - 308.6 ps
     - 219.6 ps
     - 168.7 ps
   * - ``rme_link``
     - 325.7 ps
     - 230.3 ps
     - 177.3 ps

The link's flit input budgets hold while the flit inputs reach the link's
pins no earlier than 5 ps before the link's mean, port buffer included, and
no later than 80 ps after it. Flat timing checks the earliest arrival at FF,
where it binds. The link's flit outputs are sized for the
link's mean 20 ps after the top's at SS and held for the top's mean up to
20 ps after the link's. In the build of commit 54eab35 (release 1.3) the
link's registers come 2.2 ps (FF) to 15.8 ps (SS) after the top's own on
average, and 6.0 to 10.3 ps after the mean over both levels, and the top's
own timing of the flit ports meets in both modes (see Clock).

Clock
-----

``clk`` enters on M5 at x = 351.996 um of the south edge. The top's tree runs
along the south band and up the channels to the top's registers in both bands
and to each partition's clock pin, which lies on M5 at the middle of the
partition's south edge (x = 67.596 um for ``u_link`` and 207.564, 350.556,
493.548 and 636.540 um for ``u_bank0`` to ``u_bank3`` in the top). The
buffers that feed one partition pin alone, one for ``u_bank0`` and two for
each other partition in this build, are sized after the tree and again on the
global routes to come as near as they can to their targets at SS and FF. The
targets put each bank's mean register arrival 2 ps after the top's own at SS
and 4 ps before it at FF, and ``u_link``'s 23 ps and 1 ps after it, since the
registers at the two ends of every spine span must stay within 30 ps of each
other. Inside the partitions the SRAM and register-file clock pins come off
the tree ahead of the flops, by 65 ps in the bank and in the link at SS on
average (``build/rme_bank/final/tree.rpt`` and
``build/rme_link/final/tree.rpt``), so that the macros' hold is met by the
tree.

At the 833 ps grade the same tree and targets serve. Flat timing of the
release 2.0 builds (``make signoff`` of commit 0ded6e0 at each grade) put the
mean register arrival over the block at 497.4 ps at SS and 283.1 ps at FF at
833 ps, with the top's own mean 0.6 ps before it at SS and 1.8 ps after it at
FF, and at 565.1 and 316.5 ps at 941 ps, with the top's mean 2.7 and 3.6 ps
after it. The uncontended read latency is 7 cycles to every bank at both
grades, since no register was added. The per-group table below is release
1.3's and was not taken again on the release 2.0 builds.

``make clock-insertion`` times the flat design (the top's final netlist and
SPEF with each partition's netlist and SPEF) in ``func`` at SS, TT and FF
and gives the rising-edge arrival at every register, midway between its
early and late arrival, counted from the edge at the ``clk`` pin. The SDC's
driving cell and the wire to the root buffer are inside that count, and the
root buffer's input sees the edge 4.7 ps after the pin at SS. Skew is the
spread between the earliest and the latest register of a group.

.. list-table:: Rising-edge arrival of ``clk`` at the registers, counted from the edge at the pin, mean and skew in ps (``make clock-insertion``, ``build/checks/clock/summary.txt``, build of commit 54eab35 (release 1.3))
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10 10

   * - Registers
     - Count
     - SS mean
     - SS skew
     - TT mean
     - TT skew
     - FF mean
     - FF skew
   * - root buffer input
     -
     - 4.7
     -
     - 3.2
     -
     - 2.6
     -
   * - the top's own, on ``clk``
     - 3,435
     - 553.4
     - 24.3
     - 405.4
     - 19.4
     - 319.3
     - 19.0
   * - the top's own, on ``reg_clk``
     - 57
     - 558.1
     - 1.0
     - 407.8
     - 0.9
     - 321.1
     - 0.9
   * - ``u_link``
     - 11,381
     - 569.2
     - 55.2
     - 411.5
     - 33.1
     - 321.5
     - 27.2
   * - ``u_bank0``
     - 7,799
     - 553.1
     - 49.7
     - 401.2
     - 30.0
     - 313.4
     - 22.2
   * - ``u_bank1``
     - 7,799
     - 556.0
     - 49.7
     - 400.4
     - 30.0
     - 310.5
     - 22.2
   * - ``u_bank2``
     - 7,799
     - 558.6
     - 49.7
     - 403.8
     - 30.0
     - 313.8
     - 22.2
   * - ``u_bank3``
     - 7,799
     - 555.5
     - 49.7
     - 402.7
     - 30.0
     - 314.0
     - 22.2
   * - every flop on ``clk``, both levels
     - 46,012
     - 558.9
     - 71.6
     - 404.6
     - 41.8
     - 315.5
     - 33.7

Counted from the root buffer's input instead, the mean insertion of the top's
own registers is 548.6 ps at SS, 402.2 ps at TT and 316.7 ps at FF, and that
of all registers 554.2, 401.4 and 312.9 ps. On average ``u_link``'s registers
come 2.2 (FF) to 15.8 ps (SS) after the top's own. The banks' lie from 0.3 ps
before to 5.2 ps after them at SS, and 5.3 to 8.8 ps before them at FF, since
the top sizes each partition's feed for its targets at both corners
(``partition_clock_target`` and ``partition_clock_target_ff`` in
``flow/top/settings.tcl``). The means of ``u_link`` and the earliest bank are
thus 16.1 ps apart at SS (``u_bank0``) and 11.0 ps at FF (``u_bank1``), within
the 30 ps that the span budgets assume. The registers on ``reg_clk`` lie within
4.7 ps of the top's own registers on ``clk``.

The top's own mean is within 3.0 ps of sign-off's reference (see Port
budgets), which times the partitions from their views.

Register clock
~~~~~~~~~~~~~~

``reg_clk`` is ``clk`` through one clock gate in the south band, opened in
every other cycle, so it has a period of 1,882 ps and each of its rising
edges is a ``clk`` rising edge. It clocks the 57 registers of the AXI4-Lite
block and nothing else, and does not leave the block. The AXI4-Lite master
runs on ``clk`` and reads ``reg_phase``, which is high in the ``clk`` cycle
that ends with a ``reg_clk`` edge:

- The master changes ``csr_*`` inputs only at a ``clk`` edge that ends a cycle
  with ``reg_phase`` high, and samples ``csr_*`` outputs only at such edges.
  Its logic then has the 847 ps of the ``csr_*`` budget on each side of the
  1,882 ps ``reg_clk`` cycle.
- ``reg_phase`` is a ``clk`` register, timed like the AXI5 outputs (470 ps).
- ``reg_clk`` keeps dividing through a reset of either domain alone. During a
  joint reset of both domains it runs at the ``clk`` rate and ``reg_phase``
  is 1.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``scan_shift``
   * - ``clk`` period
     - 941 ps
     - 10 ns
   * - ``scan_en``
     - 0
     - 1, every flop takes its scan input and every clock gate is open
   * - ``test_mode``
     - 0
     - 1, the reset pins bypass the synchronizers
   * - ``reg_clk``
     - ``clk`` divided by two
     - equal to ``clk``
   * - Port budgets
     - as in the tables above
     - 4.0 ns of the period, resets 5.0 ns
   * - Uncertainty, derates
     - 28 ps setup, 8 ps hold, 5% OCV (10% on the macros)
     - the same

Only shifting is constrained in ``scan_shift``, where ``scan_en`` is timed as
an input like the other ports, so that its tree to every flop and clock gate
is checked. No capture mode, in which ``scan_en`` falls for one or more
functional edges, is timed.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer on ``clk``, so ``clk`` must run while a reset is
asserted and a pulse must cover at least one rising edge of ``clk``.
Registers behind the synchronizers have synchronous resets. Every register
that holds a valid, a credit or a count is reset, so a pulse of one edge
drops every request as a longer one does, and nothing that was in flight
between the levels enters after it.

.. list-table:: Each reset alone in this build (interface specification, section Clocks and resets, and the RTL of this build)
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n`` (core)
     - ``reg_rst_n`` (register domain)
   * - Path inside
     - synchronizer, then one register for the top's own logic and one for
       each partition, so every level leaves reset on the same edge
     - synchronizer, a hold of at least 4 ``clk`` cycles in the divider,
       released on a ``clk`` edge that is not a ``reg_clk`` edge, then one
       ``reg_clk`` register in the register block
   * - Pin to ports
     - within 5 ``clk`` cycles for an assertion or a release, and at
       ``flit_ready`` 2 cycles sooner with ``test_mode`` set
     - readies rise at the fifth ``reg_clk`` rising edge after the release (the
       9th or 10th ``clk`` edge)
   * - Ports while in reset
     - ``flit_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``,
       ``axi_bvalid``, ``axi_rvalid``, ``flit_tx_valid`` and ``flit_rx_credit``
       low. No flit is taken and no credit is sent
     - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
       ``csr_rvalid`` low
   * - Lost
     - every request inside the endpoint, so the AXI5 master must be reset
       with the core domain. Remote requests taken from the flit interface
       get no answer, and their requesters complete them with SLVERR when the
       reset notice arrives
     - a register access in progress, so the AXI4-Lite master must be reset
       with the register domain
   * - Registers
     - CTRL keeps its value, STATUS and the counters read 0
     - ENABLE returns to 0 and must be written again. SOCKET_ID keeps its
       value, and only a joint reset clears it
   * - ``reg_clk``
     - keeps dividing
     - keeps dividing

Data outputs (``flit_tx_data``, ``axi_rdata``, ``csr_rdata`` and the rest)
are defined only while their valid is high. They may change while it is low,
and are unknown after power-up until the first transfer.

Order at power-up:

#. Assert both resets together with ``clk`` running, so that both
   synchronized resets are low at one ``clk`` edge at least. Only such a
   joint reset restarts the divider's phase, with its gate held open.
#. Release both. ``flit_ready`` rises within 5 cycles, and the controller then
   receives the endpoint's whole receive credit as 8 pulses of
   ``flit_rx_credit = 2'b11``.
#. Wait for the AXI4-Lite readies, then write SOCKET_ID and ENABLE in CTRL.
   SOCKET_ID is written in every endpoint of the link before ENABLE is set in
   any of them. SOCKET_ID may change only while ENABLE is 0 and no AXI5
   request is outstanding.

Every endpoint of a link, and its link controller, must take the power-up
reset together, with both pins of every endpoint asserted at once. A joint
reset of one endpoint while its peers keep running is not recovered.

A core-only reset of one endpoint while its peers keep running is recovered
by the handshake of the interface specification, section Core-only reset
across the link (design review, DR-12). After the release the endpoint sends
a reset notice with a new epoch to every other socket, and issues nothing to
a socket until that socket's acknowledgement arrives. Each peer completes its
own requests to the endpoint with SLVERR and acknowledges once it has
answered what it took before the notice. The link controller must route the
notices and acknowledgements like other packets, keep each channel's order
and discard what it holds for an endpoint while that endpoint's
``flit_ready`` is low. Its duties around a reset (``flit_ready`` low, credits
zeroed and returned) are given in the same specification, section Clocks and
resets.

Test
----

``scan_en`` selects the scan input of every flop and forces every clock gate
open, the register clock's included. ``test_mode`` bypasses both reset
synchronizers, so that the tester drives the resets straight from the pins in
step with ``clk``. Every flop is a scan flop except the first stage of each
synchronizer. Chains are stitched by location after placement: the flops of a
level are split by x into bands of equal count, one chain a band, and each
chain climbs the west half of its band and comes down the east half, so that
it starts and ends near the scan pins. At every level the flops behind one
clock gate are kept together. The top's 57 flops on ``reg_clk`` form a chain
of their own, so that no chain changes clock. ``SDFHx1`` has only an inverted
output, so a chain of odd length inverts.

``scan_en`` enters through a port buffer of its own and reaches the flops and
clock gates of each level through a buffered tree (124 buffers in the top,
327 in each bank and 497 in the link), which ``scan_shift`` times as an input.
Each ``scan_out`` port of the top keeps its port buffer, driven by the last
flop of its chain.

.. list-table:: Scan chains (``SCAN`` lines of ``build/LEVEL/place/place.log``, ``build/checks/scan/rme_top/sim.log`` of ``make scan-sim``, build of commit 54eab35 (release 1.3))
   :header-rows: 1
   :widths: 22 22 30 26

   * - Ports
     - Flops
     - Length
     - Inverting
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``u_link``
     - 2,845, 2,845, 2,845, 2,846
     - chains 0, 1 and 2
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``u_bank0``
     - 1,949, 1,950, 1,950, 1,950
     - chain 4
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - ``u_bank1``
     - 1,949, 1,950, 1,950, 1,950
     - chain 8
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - ``u_bank2``
     - 1,949, 1,950, 1,950, 1,950
     - chain 12
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``u_bank3``
     - 1,949, 1,950, 1,950, 1,950
     - chain 16
   * - ``scan_in[22:20]``, ``scan_out[22:20]``
     - the top's flops on ``clk``
     - 1,144, 1,144, 1,145
     - chain 22
   * - ``scan_in[23]``, ``scan_out[23]``
     - the top's 57 flops on ``reg_clk``
     - 57
     - chain 23

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. The longest
chain has 2,846 flops, so a full load takes 2,846 shift cycles, 28.46 us at
the 10 ns shift period. ``make scan-sim`` shifted a pattern through every
chain of every level and found no wrong bit. Along the south edge the scan
pins stand in groups below their partitions (see Pins): ``u_link``'s at
x = 53 to 65 um, ``u_bank0``'s at 206 to 209 um, ``u_bank1``'s at 349 to
352 um, the top's own at 367 to 379 um, ``u_bank2``'s at 492 to 495 um and
``u_bank3``'s at 635 to 638 um. Within each group ``scan_in`` comes first,
lowest bit to the west.

No test patterns were generated and no fault coverage was measured. The
capture cycle is not timed (see Modes).

Power
-----

Supply
~~~~~~

The block takes VDD and VSS at 0.7 V nominal from two rows of bumps on a 50 um
pitch for each rail. Each bump feeds every M9 strap of its net that lies
wholly under its 16 um pad, at points every 1.6 um along the pad, and these
points are the supply sources of sign-off's IR analysis. Below M9 the top has
M8 straps across the whole die, M5 straps in the bands and channels, and M1
and M2 rails under its cells. Stacked vias join the M8 straps to each
partition's M5 supply pins, which are the partitions' only supply connection.

.. list-table:: Bumps (``build/rme_top/pdn/bumps.txt`` and the power sources in the top's sign-off configuration, build of commit 23cffd2)
   :header-rows: 1

   * - Row
     - y (um)
     - Bumps
     - M9 straps under the pads, feed points
   * - south
     - 43.040
     - x = 25 to 675 um every 25 um, VDD at 25, 75, ... 675 and VSS at 50,
       100, ... 650 (14 VDD, 13 VSS)
     - VDD 31 and 310, VSS 29 and 290
   * - north
     - 93.040
     - x = 25 to 675 um every 25 um, VSS at 25, 75, ... 675 and VDD at 50,
       100, ... 650 (14 VSS, 13 VDD)
     - VDD 28 and 280, VSS 32 and 320
   * - total
     -
     - 27 VDD, 27 VSS
     - VDD 59 and 590, VSS 61 and 610

.. list-table:: Supply straps of the top (grid stage settings, ``build/rme_top/pdn/pdn.def``, build of commit 23cffd2)
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Extent
   * - M9, vertical
     - 1.9 um
     - 6.4 um, VDD and VSS 3.2 um apart (109 VDD, 110 VSS), one even mesh
     - whole die height
   * - M8, horizontal
     - 1.9 um
     - 12 um, VDD and VSS 6 um apart (11 of each, y = 4.16 to 130.16 um)
     - whole die width
   * - M5, vertical
     - 0.12 um
     - 5.4 um
     - bands and channels, stopping at the partitions
   * - M2 and M1
     - 0.018 um
     - rails on every 0.27 um row
     - under the top's cells

IR drop
~~~~~~~

The 3% limit of static drop on each rail is shared between the levels,
because their drops add: 2.5% for the top (bumps to the partition pins and
the top's cells) and 0.5% for each partition (its M5 pins to its cells and
macros).

.. list-table:: Static IR drop at the workload's power, TT (sign-off ``ir`` of each level, ``build/signoff/LEVEL/report.json`` and ``build/signoff/LEVEL/ir/``, and ``make ir-share``, build of commit 54eab35 (release 1.3))
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
     - Fed at
   * - ``rme_top``
     - 2.008%, 14.1 mV
     - 1.272%, 8.9 mV
     - 2.5%
     - 590 and 610 feed points under the bumps
   * - ``rme_bank``
     - 0.145%, 1.01 mV
     - 0.138%, 0.967 mV
     - 0.5%
     - 84 and 85 M5 pin shapes
   * - ``rme_link``
     - 0.153%, 1.07 mV
     - 0.148%, 1.04 mV
     - 0.5%
     - 77 and 83 M5 pin shapes
   * - top and link together
     -
     - 2.162%
     - 3%
     - ``make ir-share``

The top's run draws the whole block's power, 108 mW (``Total power`` in
``build/signoff/rme_top/ir/VDD.log``). Each partition instance
counts there with its own run's power, which enters the top's grid at the
partition's M5 pins, so the top's figure carries the partitions' current
from the bumps to their pins, as the 2.5% share assumes.

Macros and workload
~~~~~~~~~~~~~~~~~~~

The plan counts 2.0 mW for each ``fakeram_256x64`` and 1.5 mW for each
``fakeregfile_128x64``, 38 mW for the 20 macros. Sign-off's power figure adds
those values (``power.macro_mw`` in the partitions' sign-off limits) to the
power that each macro's Liberty view gives at the workload's activity. The
top's run counts each partition instance at its own run's power
(``power_mw`` in that level's report), so its total is the block's.

.. list-table:: Macro power in the partitions' runs (``build/signoff/LEVEL/power/instances.tsv`` and ``macro_power_mw`` in ``build/signoff/LEVEL/report.json``, build of commit 54eab35 (release 1.3), with each macro clock gated)
   :header-rows: 1

   * - Macro
     - Liberty, each
     - Added, each
     - Count
     - Total
   * - ``fakeram_256x64``
     - 0.94 mW
     - 2.0 mW
     - 4 in each bank
     - 11.75 mW a bank
   * - ``fakeregfile_128x64``
     - 0.13 mW
     - 1.5 mW
     - 4 in ``u_link``
     - 6.52 mW

.. list-table:: Power of the workload run (``+test=workload``, 4,088 ns at 941 ps, ``func``, TT; sign-off ``power`` of each level, ``build/signoff/LEVEL/report.json``, build of commit 54eab35 (release 1.3))
   :header-rows: 1

   * - Level
     - Total
     - Macros, or partitions in the top
     - Clock
     - Leakage
   * - ``rme_bank``, each
     - 17.93 mW
     - 11.75 mW
     - 1.88 mW
     - 0.54 mW
   * - ``rme_link``
     - 20.35 mW
     - 6.52 mW
     - 3.60 mW
     - 0.54 mW
   * - ``rme_top``, the block
     - 107.54 mW
     - 92.07 mW
     - 1.82 mW
     - 0.03 mW
   * - the top's own cells
     - 15.46 mW
     - 0
     - 1.82 mW
     - 0.03 mW

The top's own cells are the block's total less the partitions, and clock and
leakage of the top's run are those of its own cells. The notes of the top's
``power`` check give the figure that each partition counts with, while
``build/signoff/rme_top/power/instances.tsv`` lists the partitions at zero.
Activity comes from a run without cell delays, so glitch power is left out,
and the macro figures are estimates.

What was checked
----------------

.. list-table:: Sign-off of each level (``build/signoff_LEVEL.log`` and ``build/signoff/LEVEL/report.json`` of ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit 54eab35 (release 1.3), and the own checks that it runs after them)
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Result
     - Notes
   * - ``rme_bank``
     - SIGNOFF PASS, 29 checks
     - Setup +30.3 ps at SS and hold +12.2 ps at FF in ``func``. The run
       wrote its figures to ``runs/signoff.csv``. DRC ran on 36 of 154
       windows.
       Equivalence and RTL comparison with ``scan_en`` = 0 only,
       ``scan_out`` not compared. Paths through the SRAMs are estimates,
       since their timing view is typical only. 30 of 30 mutants caught
       and 20 of 20 in control. Of those drawn, four that sign-off proved to
       change no output (8, 17, 107 and 109) and two set aside by rule
       (6 and 15) were replaced. The ``faults`` check, added after release
       1.2, saw the views check fail on a view with a moved ``rst_n`` setup
       arc.
   * - ``rme_link``
     - SIGNOFF PASS, 28 checks
     - Setup +34.5 ps at SS, hold +12.6 ps at FF. DRC ran on 36 of 143
       windows. 30 of 30 mutants caught. Otherwise as for the bank.
   * - ``rme_top``
     - SIGNOFF PASS, 30 checks
     - ``levels`` read both partitions' own runs. Setup +14.4 ps at SS, on
       a request span from ``u_req_arb`` to ``u_bank3``, and hold +13.5 ps
       at FF, on ``axi_rready`` into ``u_link``. The top's static drop with
       the partitions' current is 2.01% against its 2.5% share. DRC ran on
       199 of 994 windows. The partitions are timed from their views and
       traced to their pins only.
       29 of 30 mutants caught. The survivor holds ``scan_en`` at 1 on one
       of the register-file read clock gates in ``u_link``. The ``faults``
       check saw the bench fail with that gate's ``SE`` pin held at 1.
   * - flat, both levels
     - PASS
     - every path meets, in ``func`` setup +5.7 ps at SS and hold +12.8 ps
       at FF, and the top's own mean lies 5.5 ps before the mean over both
       levels at SS and 3.8 ps after it at FF, within 10 ps (``make
       flat-top``, ``build/rme_top/flat/summary.txt``)
   * - project checks
     - PASS
     - Supply sources (1,200 feed points, the same in the grid stage and in
       the top's sign-off configuration), scan shift of all 24 chains
       (``build/checks/scan/*/sim.log``), latency on the RTL and the final
       netlists, unknown outputs, SLVT share, placed cells by class
       (149,165 over the block against 150,000, and 7,336 hold buffers
       against 7,750, ``build/checks/cell_classes.txt``), floorplans and
       channels, M4 line ends at supply vias, IR share (2.162% for the top
       and the link against 3%), flat timing, hand-off views and pin tables
       passed. The timing views of ``rme_bank`` and ``rme_link`` differ from
       their final netlists by at most 0.75 and 1.29 ps, both at SS, against
       the 3 ps that the views check allows (``build/checks/views/``).

Not checked at any level:

- antenna rules, which the kit does not have;
- devices in LVS, since the kit has no LVS deck (metal and vias were traced to
  the cells' pins);
- the SRAM and register-file layouts, which the kit does not ship;
- the scan capture cycle, test patterns and fault coverage;
- clock domain crossings in ``scan_shift``, and the resets' path in
  ``scan_shift``, which is listed with a reason and not verified;
- recovery from a joint reset of one endpoint while its peers run, which the
  design does not provide;
- current density;
- glitch power.
