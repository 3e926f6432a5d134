Area recovery
=============

Release 1.2.1 (commit 3f404ef) places 158,361 cells over the block, with each
of the four banks counted: 24,476 in a bank, 36,233 in the link and 24,224 at
the top. Of these, 15,504 are hold buffers (1,683 in a bank, 6,621 in the
link, 2,151 at the top), 20,766 are repeaters and repair buffers, 7,437 are
port buffers and 5,448 are clock tree cells. The sign-off configurations now
carry the goals of release 1.3: 150,000 cells over the block (bank 23,300,
link 34,800, top 22,000), setup and hold no more than 2 ps under release
1.2.1's, and coverage and mutants no lower. ``make cell-classes`` counts the
placed cells by origin from the final DEFs against 150,000 cells and 7,750
hold buffers, and it fails on release 1.2.1's build.

Hold buffers and repeaters of release 1.2.1
-------------------------------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) follows each hold buffer
of a final layout through its chain to the pin where the chain ends, and
times that end at FF and SS. The hold needed is the chain's delay less the
slack left, that is, what the path would lack without the chain. A negative
figure means that the path meets hold without it. Clock arrivals are means
over the chain ends.

.. list-table:: Hold buffers by chain end, release 1.2.1: buffers (ends), hold needed at FF / SS (ps), launch / capture clock at FF (ps)
   :header-rows: 1

   * - Chain ends on
     - ``rme_bank``
     - ``rme_link``
     - top
   * - a scan input
     - 316 (233), -8.1 / -34.8, 155.6 / 183.7
     - 510 (375), -8.8 / -37.6, 162.1 / 191.8
     - 2,043 (1,930), -7.9 / -31.5, 315.1 / 361.5
   * - a flop behind a port
     - 861 (725), -4.7 / +0.8, 156.0 / 181.0
     - 5,726 (1,511), +25.7 / +32.5, 163.7 / 194.8
     - 77 (40), +4.3 / -17.5, 317.4 / 311.7
   * - a flop inside
     - 496 (393), -16.2 / -45.7, 152.6 / 186.6
     - 314 (270), -16.2 / -51.1, 160.7 / 198.7
     - 22 (21), -14.6 / -56.3, 316.8 / 363.7
   * - a port
     - 6 (6), -22.3 / -54.8, 159.1 / 184.2
     - 63 (53), -15.1 / -64.6, 165.0 / 210.7
     - 4 (3), -2.9 / -62.0, 297.2 / 360.2

Chains on scan enable pins (4, 8 and 4 buffers) and one untimed buffer at
the top are not shown. The link's flops behind a port are the only class
that needs its buffers by more than a few ps. Split by input group, they took
about 2,400 buffers behind ``flit_rx``, needing about 63 ps at FF, about
1,540 behind ``axi_wdata`` and ``axi_wstrb``, needing 36 to 40 ps, and about
1,220 behind ``rrsp`` and ``lrsp``, needing about 0. In the bank, 706 of the
861 buffers behind a port sit on ``req_data`` paths that need about 0.

Counted by instance name, the repeaters and repair buffers are mostly setup
repair (``rebuffer``) and rebuilt logic (``remap``). Long nets
(``max_length``) take only about 150 to 170, all at the top.

.. list-table:: Repeaters and repair buffers by instance name
   :header-rows: 1

   * - Class
     - Release 1.2.1, bank (each) / link / top
     - Trial X5, bank (each) / link / top
   * - setup repair (``rebuffer``)
     - 1,589 / 2,688 / 5,996
     - 1,582 / 2,657 / 6,444
   * - logic rebuilt (``remap``)
     - 190 / 211 / 2,900
     - 202 / 224 / 2,767
   * - slew and fanout repair (``load_slew``)
     - none / 90 / 1,613
     - none / 91 / 818
   * - long nets (``max_length``)
     - none / none / 152
     - none / none / 169

The placement estimate times a signal wire with the kit's default RC from
setRC (32.3 ohm/um and 0.173 fF/um). The top's spans route on M6 (11.9 ohm/um,
0.176 fF/um) and M7 (12.5 ohm/um, 0.147 fF/um). The spine nets carry a layer
range of M4 to M7 (``hook_net_layers``), which the estimates keep. We did not
change the repeaters, since the goal was met without them, and that
candidate was not tried.

Causes
------

**Input hold budgets.** The partitions held their inputs far longer than the
top's real paths take. Flat timing of release 1.2.1 read hold to spare at FF
on every path through the partitions' pins, as below. Only the AXI5 inputs,
whose budget is unchanged, were close.

.. list-table:: Partition inputs, hold to spare at FF in flat timing of release 1.2.1, and their earliest arrival
   :header-rows: 1

   * - Inputs
     - Hold to spare (ps)
     - Earliest arrival, 1.2.1 and now (ps)
   * - bank requests (``req_*``)
     - 56 to 122
     - 30, 60
   * - bank grants (``rsp_gnt_l``, ``rsp_gnt_r``)
     - 95 to 139
     - 0, 30
   * - link flit inputs (``flit_rx_*``, ``flit_tx_credit``)
     - 41.5 to 53.9
     - -30, -5
   * - link responses (``lrsp_*``, ``rrsp_*``)
     - 63 to 110
     - 30, 70
   * - link credits (``lreq_credit``, ``rreq_credit``)
     - 215 to 230
     - 0, 60
   * - link configuration (``cfg_enable``, ``cfg_socket_id``)
     - 78 to 88
     - 0, 30
   * - link AXI5 inputs
     - 11.4 to 22
     - 0, 0

**Padding of ends that meet the margin.** The router's default hold repair
also pads ends that already meet its margin. On the bank's global routes it
found 6 ends under the margin and added 751 buffers. Most classes of chain
end in the first table meet hold without their chains.

**Top scan order.** The top's chains ran serpentine through the gated
ingress entries and the ungated lane registers of the request arbiter. They
crossed between the two 1,930 times, with the capture clock 46 ps after the
launch at FF, and each crossing took a buffer. Without it the median crossing
met hold by 9.5 ps, under the routed repair's 15 ps margin.

**Buffers as delay.** Long hold chains were built from BUFx2, which gives
14 ps at FF for 0.073 um2. The kit's HB4xp67 delay cell gives 35 ps for
0.102 um2, but the platform's ``*xp*`` pattern bars it.

Changes kept
------------

- The partition budgets follow the top's paths, as in the last column of the
  inputs table, in functional and scan shift mode alike (integration notes, section
  Partition ports). A top layout with a shorter path into such a pin would
  miss hold inside the partition, which is design review DR-27.
- The top's scan stitcher keeps each clock gate's flops together, as the
  partitions' stitcher does. Ungated flops keep the serpentine order.
- The bank's hold repair pads only the ends under a 13 ps margin, with the
  kit's delay cells (``hook_repair_hold``, also in the routed repair). Its
  sign-off hold reads within 0.2 ps of the flow's. The link keeps the
  router's default padding with buffers at 10 ps.
- The routed repair's setup margins are 10 ps (bank) and 20 ps (link), where
  both had 5 ps, so that hold repair on the routes keeps release 1.2.1's
  setup. At 5 ps, with hold padded only where it missed 13 ps, the link's
  setup fell to +6.6 ps behind a hold cell on ``lreq_credit`` and the top's
  to +0.7 ps in sign-off (trial E4). With the new margins the top read
  +7.6 ps (trial E5).
- At the top, the tree stage pads hold to 16 ps (was 10), the shift paths to
  15 ps (was 3) and the routed repair aims for 18 ps (was 15).
- The banks' clocks are held 4 ps later at FF (target -4 ps, was -8). With
  the new budgets the top's mean had come 11.1 and 10.7 ps after the block's
  at FF (trials E7 and T1), over the 10 ps that the interface specification
  allows (section Port timing), and trial T2 gave +7.5 ps.
- The top's placement repair takes a second RVT and LVT pass before SLVT is
  freed.
- The partitions' sign-off configurations carry the same earliest arrivals
  as their SDCs. The first release run failed sign-off's ``sdc`` check at
  the bank, whose configuration still held the requests from 30 ps.

Before and after
----------------

Each trial builds on the ones before it, and the trials between the rows are
given under Trials not kept. Slacks are sign-off's at the top (setup at SS,
hold at FF) and flat timing's.

.. list-table:: Trial builds against release 1.2.1
   :header-rows: 1

   * - Run
     - Cells over the block
     - Hold buffers, bank / link / top (over the block)
     - Top setup / hold (ps)
     - Flat setup SS / hold FF (ps)
   * - release 1.2.1
     - 158,361
     - 1,683 / 6,621 / 2,151 (15,504)
     - +16.2 / +13.4
     - +1.8 (``axi_wvalid``) / +11.4
   * - E1, budgets moved, top scan grouped by gate
     - 151,097
     - 1,177 / 4,760 / 296 (9,764)
     - +17.3 / +10.4 (``axi_rready``)
     - +8.4 / +12.6
   * - E2, delay cells at every level
     - 149,130
     - 1,336 / 2,792 / 245 (8,381)
     - not read
     - not read
   * - E3, pad only the misses (margin 10)
     - 143,791
     - 262 / 1,654 / 331 (3,033)
     - not read
     - not read
   * - E6, margin 13, routed repair's setup margins, budgets of credits, configuration and grants, top padding only misses without delay cells
     - 144,798
     - not counted by level (3,529)
     - +16.9 / +1.3 (``axi_rready``)
     - +3.5 / +4.5
   * - X1, link back to default padding with buffers, top as in trial T2 (routed repair at 15 ps)
     - not counted
     - 327 / 5,120 / not counted
     - not read / +10.75
     - not read
   * - X5, top tree stage at 16 ps, routed repair at 18 ps (release candidate)
     - 149,165
     - 327 / 5,120 / 908 (7,336)
     - +14.4 / +13.5 (``axi_rready``)
     - +5.7 / +12.8

Trial X5 places 23,113 cells in a bank, 34,730 in the link and 21,983 at the
top, each under its goal, and 7,336 hold buffers against the limit of
7,750. Its top setup and hold in sign-off are within the 2 ps that the goals
allow under release 1.2.1's. The worst setup path at the top runs from
``u_req_arb.lane_r_data[63]`` to ``u_bank3/req_data[63]``. The top's mean
lies 5.5 ps before the block's at SS and 3.8 ps after at FF (release 1.2.1
-9.0 and +9.4). On trial X1's partitions the link's sign-off read +34.5 ps
setup and +12.6 ps hold, and the bank's flow +28.3 and +13.3 ps. At the top,
234 chains with 287 buffers end on scan inputs, where 1.2.1 had 1,930 and
2,043. The top's flops behind a port and inside took more buffers (379 and
234, against 77 and 22), with the tree stage's margin at 16 ps.

Trials not kept
---------------

- Delay cells at the top (trial E2) turned the port buffer of an AXI5 input
  into an HB1 delay cell, which lost setup there. The top keeps buffers.
- Padding only the misses in the link, or with delay cells, made its views
  ask the top for up to 16 ps more hold on the AXI5 inputs. The arcs of
  ``axi_rready`` (setup at SS and hold at FF) read 36 and 117 ps in release
  1.2.1, 37 and 122 ps in trial E1 and 30 and 133 ps in trial E6, where the
  top read hold +1.3 ps on ``axi_rready`` in sign-off. In trial E10, with the
  link's AXI5 inputs taken from 15 ps early, the top read setup +0.8 ps in
  sign-off and -1.0 ps in flat timing, with its mean 12.3 ps before the
  block's at SS.
- One top placement of trial E3 stopped 11 ps short on a span
  (``u_link/rrsp_data[193]`` from ``u_bank3``), freed SLVT and took 43% of
  its cells in SLVT. The second RVT and LVT pass above prevents that.
- Trial E9 tightened the link's AXI5 input budget to 510 ps. The larger
  netlist grew the link's outline by 0.432 um, and the trial was dropped
  since the outline is fixed.
- The top's routed repair at hold margins of 15, 18 and 21 ps (trials X1,
  X2 and X3) gave sign-off hold of 10.75, 11.18 and 8.87 ps. At 18 ps the
  flow read 11.4 ps with 37 ends left, and the repair reported "rounds end
  short of the target (hold), since round 4 was undone". With ``-all_gains``
  (trial X4) the result was the same as X2. The tree stage's margin went to
  16 ps instead, which gave +13.5 ps in trial X5.

Sign-off's reading of the top's clock branches
----------------------------------------------

On the layout of trial E6 the flow read ``u_link/clk`` at 148.8 ps at FF and
sign-off at 165.3 ps, 16.5 ps later. The net ``clknet_1_0__f_clk`` that feeds
``u_link`` runs 136 um on M6. Sign-off's extraction writes that run as one
segment of 1,620 ohm, where the router's has about 35 segments. The top's own
shift paths read 5 to 7 ps worse in sign-off, which the higher margins above
allow for.

The routed repair's port hold guard (6 ps) was derived again on the
candidate's layout. Without the guard the flow read ``axi_rready`` hold at
FF at 18.3 ps, and sign-off read 13.5 ps, a gap of 4.8 ps. That is within the
guard, so it stays at 6 ps.

Not done
--------

- Lockup latches in the top's chains were not added. With the chains
  grouped by gate, the shift paths met hold in sign-off's ``scan_shift``
  mode and in flat timing with hold buffers alone.
- The capture registers behind the partitions' inputs were not placed anew.
  The link still has 4,210 hold buffers behind its ports (trial X1).
- The top's repeaters, their RC estimate and their spacing were not changed.
- The figures above are from incremental trial builds, named by their trial
  labels. The release run's figures are in the README's status.
