Port budgets and the mean flop arrival
======================================

The first whole sign-off of the routed link failed setup by 2.6 ps on 20
input paths (``rrsp_data[80]`` to ``rrsp_input_data[80]``), where the flow's
final report had +7.2 ps on the same path:

.. code-block:: text

   fail setup/func/SS: -0.002615 ns (at least 0), rrsp_data[80] to rrsp_input_data[80]$_DFF_P_/D;
   20 of 23104 endpoints miss, by 0.0177 ns in all

The parasitics were not the cause. Timed in the router's own timer with
sign-off's SPEF, the path still had +7.16 ps. The difference was where the
input delay started: 319.97 ps in the flow and 329.6 ps in sign-off. Every
port budget counts from the mean flop arrival, and the SDC computes that
mean when it is read. The flow read the SDC at the start of each stage,
before any wire had parasitics, so the clock tree looked 10 ps faster than
it was and every input budget started 10 ps early. Reading the same SDC
again after the SPEF gave -4.0 ps, close to sign-off's figure.

The global route, ECO and final stages now read the SDC again once the
wires have parasitics, and the hand-off SDC is written after the SPEF is
read. The earlier setup margins on the route stages (10 and 12 ps) had been
covering this gap without a known cause. They stay as margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Mean arrival at the inputs
     - Worst input path at SS
   * - link, flow final report, SDC read first
     - 319.97 ps
     - +7.2 ps
   * - link, sign-off
     - 329.6 ps
     - -2.6 ps
   * - link, same database and SPEF, SDC read again
     - 329.6 ps
     - -4.0 ps

The clock tree stages were already right, since they read the SDC again after
the tree was built and estimated. The bank's own sign-off had passed with
+6.1 ps and was not checked path by path.
