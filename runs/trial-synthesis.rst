Lock table size from trial synthesis
====================================

The bank's area parameter is ``LOCK_ENTRIES``, because every lock entry holds a
whole request of about 320 bits. The plan allowed 8 to 32 entries and asked
for the size that comes nearest 21,000 placed cells per bank.

We synthesized the bank at three sizes with ``make trial-bank`` (SS corner,
941 ps, RVT and LVT, clock gates inferred at 32 bits per gate).

.. list-table::
   :header-rows: 1

   * - LOCK_ENTRIES
     - Cells
     - Registers
     - Area (um2, with the four SRAMs)
     - Slack at synthesis (ps)
   * - 8
     - 19,590
     - 7,631
     - 6,256.5
     - 0
   * - 16
     - 25,666
     - 10,487
     - 7,466.7
     - +1
   * - 32
     - 39,426
     - 16,583
     - 10,193.9
     - 0

Synthesis spends any spare time on area, so a slack of 0 to a few ps means
the clock is met. Placement added 9 to 16% of cells in the partition runs
(buffers, scan flops and repair), so 16 entries came to 29,399 placed cells
in the first bank placement and 8 entries to 21,674.

Decision: ``LOCK_ENTRIES`` = 8, the default in ``rme_bank``. Eight entries
still cover the workload, since at 0.9 remote atomics per cycle a bank sees
about 0.23 atomics per cycle, each owning an entry for four cycles.
