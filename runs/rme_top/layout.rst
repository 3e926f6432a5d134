Top level from placement to GDS
===============================

The top reads the partitions' hand-off views (abstract LEF and one timing
view a corner). ``make final-top`` takes it through the clock tree, global
route, detailed route, an ECO stage on the routes, fill, extraction and the
GDS merge with the partitions' GDS. The figures below come from the stage
logs of the run at commit e3f84a3 (``runs/rme_top/flow.txt``).

.. list-table:: Worst slack (ps) after each stage
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - placement, on the global route
     - +21.0
     - not timed
     - not timed
     - not timed
   * - clock tree, after repair
     - -2.6
     - +4.1
     - +177.8
     - -6.2
   * - global route, after repair
     - -69.1
     - +8.7
     - +148.4
     - +6.9
   * - detailed route, extracted
     - -74.4
     - -43.9
     - +188.7
     - -29.5
   * - ECO on the routes
     - +2.2
     - +19.3
     - +175.8
     - +5.2
   * - final, after fill
     - +0.5
     - +19.3
     - +174.7
     - +6.1

Notes:

- The tree balances the top's flops against the last flop inside each
  partition. We feed each partition's clock pin through delay buffers until
  the middle of its flops meets the top's mean. After extraction the top's
  mean lies from -7.0 to +12.7 ps of each partition's middle at SS, and its
  own flops spread over 53 ps.
- The global route moves the top's flops later than the tree had them, and
  later repair rounds there lose as often as they gain, so a round that loses
  slack is taken back (round 3 above).
- The ECO stage first gives spare slack back to slower cells (46.1% of the
  cells were SLVT after routing, 18.7% after it), routes the moved cells,
  then repairs setup and hold on extracted parasitics. On the same routed
  database without the power recovery the repair alone reached -14.5 ps at SS.
- Every port has a buffer. The flit ports' buffers stand in a 4.32 um strip
  of rows between the west die edge and ``u_link``.
- The detailed route ends with 0 markers (see top-routing.rst for the run
  that did not route).

Not done here: the flat timing of both levels is recorded in
``runs/rme_top/flat.txt``, and the whole sign-off in
``runs/rme_top/signoff.txt``.
