Clock routing at the top
========================

The top's stage logs showed setup at SS of -2.6 ps after the clock tree's
repair and -74.4 ps once routed, with 4,522 hold buffers put in on the global
routes. The global route appeared to move the top's flops later than the
tree had them.

Cause
-----

We read the clock arrivals of the first full run's global-route database under
each estimate, and the clock nets' capacitance against the final SPEF.

.. list-table:: Mean arrival and skew at the top's 3,433 flops at SS, first full run
   :header-rows: 1

   * - Parasitics
     - Mean (ps)
     - Skew (ps)
   * - placement estimate, M5 wire values (the tree stage)
     - 554.4
     - 20.5
   * - global-route estimate (the global-route stage)
     - 652.0
     - 89.6
   * - global-route estimate, extraction rules read
     - 547.9
     - 65.4
   * - extraction (final stage)
     - 542.0
     - 53.0

The global-route estimate gave the clock trunks 20 to 50% more capacitance
than extraction did (``clknet_10_0_0_clk``: 33.1 fF estimated, 23.6 fF
extracted), so the whole tree came out 100 ps late and 90 ps skewed, and the
repairs on the global routes worked against that clock. The estimates never
read the kit's extraction rules. With them read, the same routes forecast
the tree within 6 ps of extraction.

A second fault lay in the stage logs themselves. The ECO stage timed the
routed design straight from ``extract_parasitics``, and read both corners
with the fast corner's clock arrivals. Read back as SPEF, as the final stage
does, the first run's routed database gave -27.0 ps and not -74.4 ps.

Fix
---

- Every stage of the top from placement on forecasts the extraction rules
  (``hook_estimate_rules`` in ``tools/``).
- The 216 clock nets above the leaves take a rule of twice the spacing on
  M5 to M7, the layers that the clock nets keep. Twice the width was tried
  too: the router kept the least width wherever the cuts below it could not
  widen, and that tree came out 60 ps slower than the tree stage had it.
- Hold on the global routes is repaired only where it fails. At a margin of
  3 ps the repair also padded the ends that met narrowly, 1,510 buffers; the
  ECO stage repairs hold to the full margin on the extracted routes.
- The ECO and final stages time the routes from the SPEF that they write.
- SLVT cells go back to LVT by their slack on the extracted routes, in
  passes that are undone when setup falls under the margin.
  ``repair_timing -recover_power`` gave nothing back once setup was met.

Before and after
----------------

The trial ran the changed top flow on the first run's netlist and partition
views, with the bank's new grid (``/var/cache`` trial, not a make target).

.. list-table:: Top at SS, setup / hold in ps (hold at FF in brackets)
   :header-rows: 1

   * - Stage
     - First full run
     - Trial with the fix
   * - tree, after its repair
     - -2.6 / 4.1 (-6.2)
     - +9.2 / 20.1 (9.9)
   * - global routes, after repair
     - -69.1 / 8.7 (6.9)
     - +9.0 / 2.3 (1.7)
   * - routed, before the ECO stage (SPEF read back)
     - -27.0 / 6.5 (5.2)
     - +10.9 / 4.8 (0.3)
   * - final
     - +0.5 / 19.3 (6.1)
     - +10.2 / 22.5 (10.0)
   * - clock mean at the tree, global routes, final
     - 554.5, 652.0, 542.0
     - 506.1, 517.3, 503.7
   * - hold buffers after the tree: global routes, ECO
     - 4,522, 38
     - 17, 43
   * - SLVT share of the final cells
     - 18.7%
     - 7.6%

The routed timing before the ECO stage now lies within 2 ps of the tree's
figure, and the clock keeps its arrival within 14 ps from the tree to the
final extraction. The figures of the rebuilt design are in
``runs/signoff.csv`` and ``runs/rme_top/flow.txt``.
