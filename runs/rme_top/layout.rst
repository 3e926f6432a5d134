Top level from the clock tree to routing
========================================

The top now reads the partitions' hand-off views (abstract LEF and one timing
view a corner, written from their final stages) in place of the abstracts of
their placed databases. The stages after placement are ``make cts-top``,
``grt-top``, ``route-top`` and ``final-top``, each under build/rme_top/STAGE,
and ``make flat-top`` times both levels flat. Stages from the clock tree on
time SS and FF together.

The layout does not route. The router stops after its first pass with
237,110 markers, so there is no extracted top, no GDS of a routed top and no
sign-off of timing yet. The figures below come from the runs named in each
table.

Placement with the hand-off views
---------------------------------

With the partitions' final views, ``make place-top`` ends at -61.6 ps at SS
on global-route parasitics, where the placed views had given +75.9 ps. The
final views carry each partition's clock insertion (min and
max_clock_tree_path of 200 to 350 ps at SS), and with ideal clocks the timer
starts each partition pin ahead of the top's flops by its view's
min_clock_tree_path (239 ps for the link). The worst path is the response grant
from ``u_rsp_station3`` through the AND-OR chain of the four stations into
``u_link/lrsp_data``, 830 ps of data.

Clock tree
----------

The tree is built from the clk pin at the middle of the south edge over the
top's 3,433 flops, 81 clock gates, the register clock's 57 flops and the five
partition clock pins. The builder balances each partition pin plus the
max_clock_tree_path of its view against the top's flops. Clock nets are held
to M5 to M7, the layers whose values the tree is built with. Without that,
the top's flops came 160 ps later on the global route than in the tree.

``flow/top/clock_report.tcl`` writes tree.rpt at each stage. A partition's
"flops" are its pin arrival plus the min and max clock tree path of its view
at the pin's slew.

.. list-table:: Clock arrival at SS (ps), from cts/tree.rpt, grt/tree.rpt and the extraction of the unfinished route
   :header-rows: 1

   * - Figure
     - Tree (placement estimate)
     - Global route
     - Extracted, unfinished route
   * - Top flops on clk: mean, skew
     - 579.7, 20.4
     - 657.7, 110.9
     - 568.8, 78.7
   * - Register clock flops: mean, skew
     - 583.9, 2.2
     - 632.3, 2.1
     - 540.4, 1.7
   * - Partition pins (bank0 to bank3, link)
     - 293, 293, 292, 299, 239
     - 333, 342, 378, 373, 299
     - 281, 289, 305, 295, 226
   * - Top flop mean after the middle of the partitions' flops
     - +28 to +44
     - +30 to +70
     - +18 to +46

The insertion of about 580 ps comes from balancing. The partitions' flops lie
250 to 300 ps behind their pins, so the builder pads the top's branches by
that much over the pins. An own trunk that feeds the partition pins first
was tried (taps chosen by arrival, with the pins off the tree): the top's
flops came at 409 to 483 ps, but taps fed over up to 280 um of unbuffered wire
missed their targets by up to 230 ps, and hold repair left -61 ps at SS and
-77 ps at FF, so it was dropped.

Timing by stage
---------------

.. list-table:: Worst slack (ps), func constraints, from the stage logs
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Tree, after repair (placement estimate)
     - +4.3
     - +15.6
     - +171.6
     - +9.3
   * - Global route, before repair
     - -516.9
     - -67.1
     - +92.5
     - -67.5
   * - Global route, three repair rounds and hold
     - -288.1
     - +8.0
     - +140.9
     - +3.6
   * - Extracted, unfinished route
     - -255.3
     - +1.4
     - +175.7
     - +2.3

The failing paths at the global route run into the partitions: from
``u_req_arb.lane_*_data`` over the north band into ``u_bank3/req_data``
(-288 ps), and from the station grants into ``u_link/lrsp_data`` (-244 ps).
Paths out of the partitions into the top's flops had about +300 ps after one
repair round. Global-route
overflow after repair is 5,437 (M7 2,600, M6 1,451, M4 948), with 0.6% of
the die over what detailed routing can fill, by the router's own estimate.

Detailed route
--------------

The router makes one pass and stops: 237,110 markers (105,149 shorts, 55,199
end-of-line keep-outs, 41,438 cut spacings), mostly on M4, M5 and M6 in both
bands, and it reports that further rounds cannot part them. Two changes left
that count where it was:

.. list-table:: Router markers after the first pass
   :header-rows: 1

   * - Run
     - Markers
   * - As placed (density 0.55)
     - 237,110
   * - Global placement at density 0.40 with one site of padding a side
     - 248,024
   * - The same guides, at the router's high effort
     - 237,110

OpenROAD's own detailed router was started on the same database (DEF and
the global-route guides). Its first pass had 10,163 markers at half of the
die after 20 minutes and was still running when this note was written, so
routability by that router is not known yet.

Taller bands (20.52 um, die 694.4 x 149.0 um) gave -4.9 ps at the placement
stage's global route, against -61.6 ps at 14.04 um, but that run was not
routed.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads both levels' final netlists, links the top,
reads the top's SPEF and each partition's SPEF with -path for u_link and
u_bank0 to u_bank3, and times one mode and corner a session. It stops when a
driver has no parasitics. On the extraction of the unfinished route it stops
there (33 drivers without parasitics). With that check relaxed in a scratch
copy, it gave:

.. list-table:: Flat timing on the unfinished route (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst setup path
   * - func SS
     - -262.5 (TNS -72,848)
     - +1.4
     - u_req_arb.lane_l_data[56] to u_bank3/u_input_queue.tail[0][56]
   * - func FF
     - +187.9
     - +0.4
     - axi_rready to u_link/u_rob.u_ram.u_ram3/ren_in
   * - scan_shift SS
     - +4,520.6
     - +1.4
     - rst_n to u_csr.csr_rdata[1]
   * - scan_shift FF
     - +4,711.9
     - -13.5
     - rst_n to u_csr.csr_rdata[1]

The scan_shift hold miss at FF is the output port csr_rdata[8] from its
register. The flow repairs hold with the func constraints and scan_en free,
so shift-mode port budgets are not repaired.

Not done
--------

- A routed top, its GDS and picture, and every sign-off check that needs
  extracted parasitics.
- Flat timing on routed parasitics.
- The trunk of the architecture (partition pins fed first from a buffered
  trunk along the south band); the builder's own balancing stands in.
