Partition clock balance at the top
==================================

Flat timing of release 1.0 (commit 23cffd2) met every path, but the top's own
mean flop arrival lay 10.3 ps before the mean over every register of the
assembled block at SS, against the 10 ps that the interface specification
allows (section Port timing). At FF it lay 3.5 ps after.

Cause
-----

The block's mean is set by the partitions, which hold 42,585 of its 46,069
flops. We read the release build's final layout with its SPEF at both corners
and set each partition's pin arrival plus the mean insertion of its view's
clock table against the top's own mean. The estimate gave -10.8 ps at SS and
+3.2 ps at FF for the top against the block, within 0.5 ps of flat timing. The
probe script was a scratch file and is not kept.

.. list-table:: Partition mean flop arrival after the top's own mean, release build, final layout
   :header-rows: 1

   * - Partition
     - SS (ps)
     - FF (ps)
   * - ``u_bank0``
     - +22.4
     - +2.8
   * - ``u_bank1``
     - +1.8
     - -13.9
   * - ``u_bank2``
     - -8.5
     - -22.3
   * - ``u_bank3``
     - +7.1
     - -4.0
   * - ``u_link``
     - +28.0
     - +12.5

The tree builder balances a partition's pin on the middle of its view's
clock-tree arcs, while most of a partition's flops sit behind clock gates and
come later than that middle (the bank's mean insertion is 276 ps at SS, the
middle of its arcs 254 ps). The flow then added a BUFx4 ahead of each pin
that came early. That buffer moved a partition by about 30 ps, not the 20 ps
assumed, so ``u_bank0`` went from early to 22 ps late, and a partition left
late could not be brought back.

The partitions come 11 to 20 ps earlier against the top's flops at FF than
at SS. The top's offset from the block's mean is thus about 11 ps larger at FF
than at SS, and both fit within 10 ps only if the partitions' weighted
lateness at SS lies in a window about 9 ps wide.

Fix
---

``balance_partition_clocks`` now sizes the buffers that feed one partition's
clock pin alone (one to three of the tree's own buffers, which serve no other
sink), choosing each from BUFx2 to BUFx24 by the partition's mean arrival at
SS, in two rounds. It adds a buffer only where no size makes a partition late
enough, and takes out one that it added where no size makes it early enough.
The targets are 1 ps before the top's mean for the banks and 20 ps after it
for ``u_link``, which captures the banks' responses straight from their output
queues and takes the AXI5 inputs. It runs after the tree and again on the
global routes, and took 16 s at the tree stage.

Results
-------

The trial ran the top's stages from the clock tree on, on the release build's
placement and partitions. Its sign-off ran every check; only design failed,
on a bench file under test at the time, which is not part of this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - partition means after the top's at SS, global routes (ps)
     - -9.3 to +26.6
     - -1.8 to +21.6
   * - spread of the partition means at SS, global routes (ps)
     - 35.9
     - 23.4
   * - top's mean against the block's, flat timing, SS / FF (ps)
     - -10.3 / +3.5
     - -4.2 / +5.3
   * - flat timing, func setup at SS / hold at FF (ps)
     - +5.7 / +10.5
     - +7.6 / +9.3
   * - top sign-off, setup / hold (ps)
     - +9.3 / +9.8
     - +4.3 / +5.3

The top's own sign-off margins fell, while flat timing between registers rose
from +7.8 to +9.4 ps at SS. In both builds the top's worst setup is a span from
``u_bank3`` to ``u_link`` along the spine, timed from the partitions' views.
The worst hold moved from ``axi_wstrb[3]`` into ``u_link`` to ``scan_in[17]``
into ``u_bank3`` at FF.

One ``make signoff`` in a clean clone of commit 03706f0, with an empty build
folder, rebuilt the same layouts (the top's final DEF equal to the trial's, the
partitions' equal to release 1.0's) and gave SIGNOFF PASS at every level, the
top's design check included, with every own check passing. On that build
``make clock-insertion`` gives the banks' means from 2.9 ps before to 0.8 ps
after the top's own at SS and ``u_link``'s 20.7 ps after, so the partitions
lie within 23.6 ps of each other at SS and 26.5 ps at FF, against the 30 ps
that the spine's span budgets assume.
