Scan enable slew in the link
============================

Sign-off of the first routed link (netlist before the current RTL) failed the
electrical check on 23 SE pins in ``u_axi_slave.u_aw_buffer``, all on one
scan_en net:

.. code-block:: text

   fail slew/func/SS: 23 pins over; worst u_axi_slave.u_aw_buffer.entries[1][30]$_DFFE_PP_/SE 0.4572 ns (at most 0.32)

The functional constraints hold scan_en at 0 by case analysis, and repair
leaves the nets of a port under case analysis alone. The scan_en tree that
placement built (326 buffers in the bank, at most 49 loads a net) was never
repaired again once cells moved in clock tree and hold repair, so one leaf
net stretched across the AXI write buffer. The flow's own electrical report
was written with the same constant, and showed only the 34 ps miss of the
functional view without failing the stage.

We now repair the scan_en tree with the constant lifted, after the clock tree
and again on the global routes (``repair_scan_enable`` in the common flow
file, called ahead of ``repair_design`` in both stages). The constant goes
back on before timing repair. The electrical report of the clock tree, global
route and final stages is written with scan_en free, and its count of misses
is printed in each stage log (``ELECTRICAL``).

On the link with the current netlist the repair at global route found 2 slew
misses and buffered 26 nets with 39 buffers. The final stage then reported no
pin over a slew, capacitance or fanout limit in either partition.

.. list-table::
   :header-rows: 1

   * - Run
     - SE pins over 0.32 ns at SS
     - Worst SE slew at SS
   * - old netlist, sign-off electrical
     - 23
     - 0.457 ns
   * - current netlist, flow final stage (``make final-link``)
     - 0
     - under the limit
