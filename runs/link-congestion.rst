Link partition congestion at the register files
===============================================

The first link placement (``make place-link``, 95.04 um tall) overflowed
global routing by 5,812 tracks, all in a strip above the north-west corner of
``u_rob.u_ram.u_ram2``, where the AXI5 pin nets and the reorder-buffer pins
meet. Moving the AXI read-data pins over the gaps between the register files
and widening the gap between the two macro pairs to 25.92 um brought it to
about 900.

The cause of the rest: the four register files stood against the north edge
and block M1 to M4, so data crossing the partition from west to east (AXI
write data and incoming request data) had only the 2.16 um inset as a
horizontal path.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - WNS at SS (ps)
   * - macros on the north edge, 95.04 um
     - 931
     - +14.0
   * - macros 10.8 um below the north edge, 105.84 um
     - 251
     - +15.4
   * - density 0.56, response inputs registered at the pins
     - 206
     - +52.3

The remaining 206 tracks are spread one or two tracks over on single edges,
mostly under the west pair of register files where the flit receive data
passes; no edge is short of real tracks. They are left for detailed routing
to judge.
