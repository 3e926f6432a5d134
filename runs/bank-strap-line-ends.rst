M4 line ends at the bank's strap vias
=====================================

The top's sign-off DRC found 10 markers of M4.S.2 (31 nm against 40 nm)
inside ``u_bank0`` and ``u_bank1``, all at bank x 113.75 um. The bank's own
sign-off had passed, since its DRC samples 36 of its 154 windows and none of
them held a marker.

Cause
-----

The east SRAM pair stands at x 113.724 um with its pins on the west edge.
With the core grid's M5 straps at an offset of 1.5 um, the strap at x 113.712
to 113.832 um crossed that pair 48 nm inside the pin edge, and its M4 to M5
vias onto the SRAMs' VSS bars put an M4 pad 31 nm from the end of each pin
wire. The router's rules accept that spacing, and the pin position leaves it
no other way in. The west pair's pin edge (x 18.9 um) had a strap 0.3 um
away and no marker.

Fix
---

The bank's straps move to an offset of 0.108 um (``strap_offset`` in the
bank's settings), which puts every strap 1.28 um or more from both pin
edges. The pitch, width and the link's grid are unchanged.

The layout is measured in full by ``make strap-ends``
(``scripts/strap_line_ends.py``), which reads each partition's final DEF and
lists every signal shape on M4 that faces a supply via's M4 pad end on, with
the gap.

.. list-table::
   :header-rows: 1

   * - Layout
     - Supply via pads on M4
     - Gaps under 40 nm
     - Smallest gap
   * - bank, strap offset 1.5 um (build of 0593db2)
     - 27,454
     - 18, all at x 113.748 um
     - 31.0 nm
   * - bank, strap offset 0.108 um
     - 26,830
     - 0
     - 51.0 nm
   * - link, unchanged
     - 27,076
     - 0
     - 51.0 nm

The rebuilt bank met timing after the ECO stage with setup +18.7 ps at SS
and hold +11.2 ps at FF (flow figures, before sign-off). Its sign-off and
the top's DRC on the new layout are recorded in ``runs/signoff.csv``.
