First placement of the top level
================================

The first top-level placement (``make place-top``) used the partitions'
abstracts and SS timing views written from their placed databases at the
95.04 um height, so the die was 880.6 x 125.3 um.

Results at SS after placement-stage repair, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS
     - -1,592.4 ps / -427,210 ps
   * - Hold WNS
     - +10.5 ps
   * - Global-route overflow
     - 319,172, 22% of the die over 100%
   * - Nets crossing the channel west of ``u_bank1``
     - 2,971 (plan: about 1,200)
   * - Top cells after placement
     - 33,404, and 4,868 taps

The worst path runs from ``u_req_arb.lane_l_data[265]`` to
``u_req_station3.req_data[265]``, about 600 um, arriving at 2,472 ps through
12 repair buffers, three of them with single segments of 430 to 550 ps.

Diagnosis:

- The long spans were timed with the platform's generic signal resistance,
  though they route on M6 and M7 over the partitions.
- Synthesis flattened the response stations' AND-OR merge into trees, so every
  bank's response bits ran the whole way west. That is where the crossings
  came from, 2.5 times the plan's count.
- The request stations held a register each (320 flops a station), which the
  plan's latency table does not have, and the die was 7 : 1.

Changes for the next run: the request stations became combinational lane
selects (the bank's input register captures the span, as the plan's latency
table has it), the response merge is kept as a chain station by station (the
stations stay modules in synthesis), nets longer than 50 um get the layer
range M4 to M7 and are repaired with a 120 um wire limit in the bands, the
router's crosstalk buffering is off (it added about 18,000 buffers in one
trial, which no limit asks for), and the partitions are 105.84 um tall.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the changes
   * - Die
     - 880.6 x 125.3 um (7.0 : 1)
     - 694.4 x 136.1 um (5.1 : 1)
   * - WNS at SS
     - -1,592 ps (placement estimate)
     - +75.9 ps (global-route parasitics, after one repair round)
   * - TNS
     - -427,210 ps
     - 0
   * - Hold WNS, ideal clocks
     - +10.5 ps
     - +17.4 ps
   * - Global-route use
     - 22% of the die over capacity
     - 0.1% of the die over, worst spot 109%
   * - Nets across the channel west of ``u_bank1``
     - 2,971
     - 1,445
   * - Top cells (without taps)
     - 33,404
     - 15,313
   * - SLVT share
     - not reported
     - 0%

The worst path is now ``axi_awvalid`` into ``u_link`` (+75.9 ps), only the
470 ps port budget and the link's own setup. The top's worst own path is the
lane L merge from station 3 to ``u_link`` (+77.1 ps), one AND-OR stage a
station with a buffer a hop. Two trials did not serve: giving the long nets
M6 and M7 only made every hop between band cells climb over a partition and
back (-336 ps on the route, against -233 ps with M4 to M7 at that point), and
a fixed region at the west end for the ingress queues and the arbiter was too
small for them (-141 ps). The ingress queues and lane registers therefore sit
in the north band over banks 0 and 1, which is why 1,445 nets cross the
widest cut against the plan's 1,200.

Not checked at this stage: the clock tree, hold with real clocks, routing.
