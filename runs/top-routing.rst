Top-level detailed routing
==========================

The first detailed route of the top did not close: 256,301 markers after the
first pass and 204,166 when the router gave up, spread over both bands from
x = 105 um to x = 600 um (shorts on M4 to M6, V4 cut spacing). The global route
had reported an overflow of 4,792 tracks, and a routability check of the same
database said the design would route.

We ruled out capacity first. In the bands M4 and M6 were filled to the last
track, while M6 over the partitions stayed half empty, so we gave the global
router less room in the bands and made the bands taller. Each try was judged
by the router's first passes:

.. list-table::
   :header-rows: 1

   * - Try
     - Markers after the first pass
   * - first run (bands 14.04 um)
     - 256,301
   * - band capacity on M4 and M6 cut by 60% in the global route
     - 60,464 (49,870 after two more)
   * - bands 18.36 um
     - 165,265
   * - bands 20.52 um
     - 206,019
   * - bands 14.04 um, layer ranges dropped before detailed routing
     - 10,687 (4,279 after three more)

The cause was the layer range that placement gives every net longer than
50 um (3,545 spine nets, M4 to M7). The global routes keep it, which serves
the estimates and the repairs, but the detailed router then had to leave
every cell pin in a stack of vias straight up to M4, and in the bands those
stacks could not all fit. The route stage now drops the ranges of signal
nets before detailed routing (a hook in ``tools/``); clock nets keep theirs.

The full run with that change left 3,423 markers, all at x < 35 um along the
flit pins on the west edge. The top's flit ports lie exactly on the pins of
``u_link``, which abuts the die's west edge, and repair had buffered some of
those nets. The port and the partition pin were then on two nets whose pins
overlap. Placement now marks every net that joins a port to a partition pin
beside it as don't-touch (664 nets). That run left 8 markers, all on
``flit_ready``, which also has a load inside the top and was missed by the
first form of the rule. The rule now covers such nets too.

The flit ports can no longer take hold buffers at the top, so the link
partition holds the margin itself: its flit budgets count from 30 ps before
to 80 ps after the top's mean flop arrival (see the partition ports in the
plan).

Not checked here: the band heights and capacity cuts were judged on one
global route each, and none of them was taken further.
