Top IR drop with the partitions' current
========================================

The top's sign-off read a static drop of 3.19% on VDD and 4.57% on VSS once
each partition's own power (150 mW of the 166 mW) was drawn at its pins,
against the top's share of 2.5%. The worst node was ``u_link``, with the
top's cells at the west end of the die close behind (4.1%).

Cause
-----

Two things added up.

- The feed points. Each bump was fed at one 1.6 x 1.6 um point on each M9
  strap of its net under its pad, so the whole bump current (up to 7.4 mA)
  entered the strap through 1.6 um of its length. A 16 um pad touches the
  strap over all of its 16 um. At 0.4 ohm a square, M9 dropped several mV
  between the point and the strap's first M8 crossings.
- The M8 and M9 straps. They were 1.6 um wide, with M9 at 10 um a net
  (16% of the layer for each net) outside the channel strips. M8 and M9
  carry no signals, so both were thinner than they need be.

Probes
------

Each probe rebuilt the top's grid on the signed-off final layout of commit
3eb3b84 with trial settings (``pdngen -ripup``, then the grid stage's
commands) and solved the net with the instance power of that sign-off run.
With the old settings and feed points it gave the sign-off's own 4.57% on
VSS, so it measures the same thing. The probe script was a scratch file and
is not kept.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points
     - VSS
     - VDD
   * - M9 1.6 um at 10 um, channel strips at 5.4 um, M8 1.6 um at 12 um
     - one a strap
     - 4.57%
     - 3.19% (sign-off)
   * - same
     - along the pad
     - 2.50%
     - 2.67%
   * - M9 2.0 um
     - along the pad
     - 2.33%
     -
   * - M9 2.0 um at 6 um everywhere
     - along the pad
     - 2.09%
     -
   * - M8 2.0 um
     - along the pad
     - 2.40%
     -
   * - M8 at 8 um
     - along the pad
     - 1.84%
     -
   * - 12 rows of cuts in each M5 to M8 stack
     - along the pad
     - 2.29%
     -
   * - M9 1.9 um at 6.4 um, M8 1.9 um at 12 um (chosen)
     - along the pad
     - 2.14%
     - 2.26%
   * - chosen, and M8 at 8 um
     - along the pad
     - 1.47%
     - 1.79%
   * - chosen, and 12 rows of cuts
     - along the pad
     - 1.91%
     -

Fix
---

- The grid stage writes ten feed points along each strap wholly under a pad,
  1.6 um apart, which covers the pad's 16 um.
- M9 is one even mesh of 1.9 um straps at 6.4 um a net over the whole die,
  in place of 1.6 um at 10 um with denser strips over the channels. The
  channels get what they had and the partitions twice as much.
- M8 straps are 1.9 um wide at the same 12 um pitch. The deck's maximum
  width on M8 and M9 is 2 um.

A denser M8 or more rows of cuts would take the drop lower, but both add via
area on the M6 and M7 tracks over the partitions, where the top's lanes run.
The chosen settings keep the number of stacks and their rows of cuts, so
the signal routing keeps its resources.

Result
------

.. list-table:: Sign-off ``ir`` of the top, with each partition's own run's power at its pins
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Feed points
   * - whole sign-off of commit 3eb3b84 (old grid, one point a strap)
     - 3.19%
     - 4.57%
     - 47 and 47
   * - trial sign-off of the new grid (trial layout)
     - 2.31%
     - 2.20%
     - 590 and 610
   * - release run, clean clone of commit 23cffd2
     - 2.28% (15.9 mV)
     - 2.20%
     - 590 and 610

With the link's own 0.23% the worst stack is 2.51% of the 3% budget
(``make ir-share`` in the release run). The new grid's layout passed DRC in
both sign-off runs, each in its sampled windows (199 of 994). The trial
layout also showed that ``scan_out[22]`` had lost its port buffer. The scan
stitching now keeps each port's buffer, and the release layout has one on
every ``scan_out`` port.
