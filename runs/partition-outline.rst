Partition height and die aspect
===============================

The first placement of both partitions drew their widths from the measured
area at 53% utilization and the plan's height of 95.04 um
(``make place-bank place-link``, bank at 16 lock entries).

.. list-table::
   :header-rows: 1

   * - Run
     - Bank die (um)
     - Link die (um)
     - Top die (um)
     - Aspect
   * - 95.04 um, 16 entries
     - 177.120 x 95.040
     - 134.784 x 95.040
     - 880.6 x 125.3
     - 7.0 : 1
   * - 105.84 um, 8 entries
     - 132.192 x 105.840
     - 123.120 x 105.840
     - 694.4 x 136.1
     - 5.1 : 1

The plan's 0.17 um2 a cell was low: the bank placed at about 0.215 um2 a cell
once scan flops replaced the plain ones, and both partitions hold more flops
than planned (7,603 in the bank at 8 entries, 11,178 in the link). The
customer's floorplan asks for a strip of about 5:1, which the plan meant to
keep by making the partitions taller.

Fix: ``LOCK_ENTRIES`` = 8 (see the trial synthesis record) and a common
partition height of 105.84 um (392 rows, a multiple of 2.16 um so that every
copy lands on the 0.27 um rows and the 0.432 um grid). The height solves
die width = 5 x die height with the measured areas, the four 10.4 um channels
and the two 14.04 um bands. The next step, 108.00 um, gives 4.93 : 1.

Both partitions then placed with positive slack at SS after placement-stage
repair (bank +21.9 ps, link +52.3 ps), no SLVT cells, and the floorplan and
SLVT checks passing.
