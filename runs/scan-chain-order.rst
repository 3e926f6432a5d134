Scan chain order and hold buffers
=================================

Hold repair put about 3,800 buffers into the bank at the clock-tree stage.
We read the hold paths of the placed bank with the tree built and before
hold repair (current netlist, both corners). Of the 2,986 endpoints under
10 ps, 1,695 were SI pins fed by the previous flop of a chain and about 1,250
were D pins fed from the request inputs (``req_data``, ``req_strb`` and the
rest), whose minimum input delay of 0 counts from the mean flop arrival. The
SI pins fail even in functional mode, since case analysis on SE does not
remove the hold check on SI.

The SI paths were short (median 1.35 um between neighbours), so chain order
across distant flops was not the cause. In every one of the 1,695 paths the
launch and capture flops hung from different clock drivers, and in 1,164 of
them at least one side was behind a clock gate. The tree builder balances
gated branches only coarsely (the gates spread over 96 ps at SS), and two
branches that part near the root share little path, so clock reconvergence
pessimism removal gives back only a few ps of the 5% derate. A typical path
at FF: launch clock 155.0 ps, capture clock 200.6 ps, a credit of 5.9 ps, and
a slack of -17.6 ps.

The stitcher now keeps the flops of each clock gate together: the serpentine
walk takes a gate's whole group when it meets its first flop, and ungated
flops keep the serpentine order. In the bank the chains grew from about
2,330 um to about 5,200 um of neighbour distance each, which the 10 ns shift
period absorbs. The port paths are untouched, since their budget comes from the
top level.

.. list-table::
   :header-rows: 1

   * - Run (current netlists, same flow settings)
     - Hold buffers in the final netlist
     - Cell area (um2)
     - Final setup at SS (ps)
     - Final hold at FF (ps)
   * - bank, serpentine order
     - 4,912
     - 7,659
     - +4.0
     - +7.8
   * - bank, gate groups kept together
     - 2,567
     - 7,466
     - +0.3
     - +8.8
   * - link, serpentine order
     - 9,700
     - 7,849
     - +10.8
     - +6.1
   * - link, gate groups kept together
     - 5,994
     - 7,537
     - +1.4
     - +11.7

The serpentine rows are scratch runs of the same flow with the previous
stitcher. In the link the chains grew from about 3,450 um to about 8,440 um
each. Setup at the end of the flow came out lower in both partitions with the
new order, by 4 and 9 ps. In both new runs the worst path runs from a data
input port (``req_data``, ``rrsp_data``) to its first register, a path that
also carries hold buffers because of its minimum input delay of 0. We did not
trace the loss further.
