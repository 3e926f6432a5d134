Link router markers at the register-file pins
=============================================

The routed link kept 386 markers (old netlist) and 356 (current netlist,
same floorplan), almost all on M4 at the outer pin edges of
``u_rob.u_ram.u_ram0`` (x = 16.4 um) and ``u_rob.u_ram.u_ram3`` (x = 77.5 um),
each between a signal net and VDD or VSS:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_11373_ net:VDD
       bbox = (77.4860, 59.6400) - (77.5090, 59.6640) on Layer M4

The register file's pins are 24 nm wide on M4 at one edge, and its M4 supply
bars start 24 nm further in. The routed nets at those two macros dropped a
VIA45 straight onto the pin, on an M5 track that crossed it (16.428 um at the
centre of the u_ram0 pins, 77.532 um 2 nm inside the u_ram3 edge). The
via's M4 pad is 46 nm wide, so it reached 13 nm (u_ram0) and 23 nm (u_ram3)
from the bars, under the 24 nm spacing. At u_ram2 the nearest track ran along
the inner end of the pins, a via there would have come 1 nm from a bar, and
the router entered those pins on M4 from outside with hardly any marker. The
orientation was not the cause, since u_ram0 and u_ram2 are both R0.

The fix is in the floorplan (``flow/rme_link/macros.tcl``):

- Every register file is shifted by less than one M5 pitch so that the M5
  track nearest its pin edge runs along the inner end of the pins, as at
  u_ram2. The shift is at most 47 nm, and the macros of a pair now stand
  32 nm apart.
- With that alone, two nets a run still got a via on the inner track once the
  tracks outside were taken. A 24 nm M5 routing blockage along that track,
  over the height of each macro, takes the choice away. The track outside the
  pins stays 24 nm clear of it, and no supply strap crosses it.

Each try was judged at global route first (overflow) and then routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow (tracks)
     - Router markers
   * - old netlist, tracks over the pins
     - 41
     - 386
   * - current netlist, tracks over the pins
     - 37
     - 356 (331 at the two outer pin edges)
   * - inner pin end on an M5 track
     - 29
     - 6 (one via on the inner track at u_ram2 and one at u_ram3)
   * - track 30 nm inside the edge (scratch run)
     - 34
     - 6 (two vias on the inner track at u_ram3)
   * - inner pin end on an M5 track, M5 blockage on it
     - 24
     - 0

The tightest global-route area is unchanged, at the north-east corner above
u_ram3, where about 2 to 4% of the die stays above 100% of what detailed
routing can fill.
