Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Every fault below was shown with its failing case
and fixed in the plan, except DR-12, which is open. DR-12 to DR-14 are later
cases in the reset and bank rules, worked through in the same way. Cycle
names are those of the bank pipeline in the plan: a request accepted in A
reads the SRAM at the end of A, modifies in A+2 and writes back at the end of
A+3.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - An atomic owns word W. A read and then an atomic to W are held behind
       it. In A+3 the read is replayed without taking a lock, so no later
       write-back wakes the atomic. Requests stranded like this fill the lock
       table, the bank stops, and both lanes stall behind it.
     - Held requests to a word without an owner are accepted in order, one per
       cycle, through the normal accept rule. A new request to a word with
       held requests is held behind them. In A+3 a request to the released
       word takes the bypass.
     - ``make model`` (``bank``, ``bank_stream``, and the broken variants
       ``bank_replay_no_lock`` and ``bank_wake_on_write``), bench
       ``+test=dr_cases`` (DR-1 sequences)
   * - DR-2
     - high
     - A bank with one output queue holds a remote atomic's response ahead of a
       local read's. Lane R has no credit and lane L is granted, so the remote
       old value goes to the reorder buffer. Grants on both lanes in one cycle
       duplicate one response and lose another.
     - One output queue, response register and station merge per lane in every
       bank (``rsp_l_*``, ``rsp_r_*``).
     - bench ``+test=dr_cases`` (lane R held while bank 1 alternates local
       reads and remote atomics), bench ``+test=credits``, ``make model``
       (``bank``: pending count equals queue occupancy per lane)
   * - DR-3
     - high
     - Transmit response credits are withheld for 100 cycles while remote
       atomics arrive at 0.9 per cycle. Each bank gains 0.225 responses a
       cycle, and an 8-entry output queue overflows after about 36 cycles.
     - A request is accepted only when its lane's output queue has a free
       slot, counting responses not yet granted.
     - bench ``+test=credits`` (600 remote atomics at 0.9 per cycle, response
       credits at zero for 200 cycles, every request answered once),
       ``make model`` (``bank_no_oq_check``)
   * - DR-4
     - high
     - Word W holds 5 and word V holds 100, and every request adds 1. X to W
       is accepted in A, Y to V in A+1, and Z to W is held. Replaying Z from
       the write-back register in A+4 reads Y's 101 instead of X's 6, so Z
       returns 101 and writes 102.
     - The written word is copied into a bypass register in A+3, and the
       replayed request takes it as read data at the end of A+4.
     - bench ``+test=dr_cases`` (DR-4 sequence), ``make model`` (data
       property of ``bank``, broken variant ``bank_no_bypass``)
   * - DR-5
     - high
     - The write was latched one cycle late. A read of another row accepted in
       A+3 met X's write-back on the same edge of a single-port SRAM, and one
       of the two was lost.
     - The write is latched at the end of A+3 from the write-back register,
       and no read is accepted in A+3.
     - ``make model`` (one SRAM operation per edge in ``bank``, broken variant
       ``bank_read_in_a3``), bench ``+test=dr_cases`` (atomic to bank 0, then
       a read of another bank-0 row at every distance up to 6 cycles)
   * - DR-6
     - high
     - With the bank taken from word index bits [1:0], a 128-byte stride (4
       words) sends every atomic to one bank. Two port cycles per atomic cap
       that bank at 0.5 per cycle, against 0.9.
     - The bank is the XOR of index bit pairs [1:0] to [9:8], and the row
       stays [9:2]. Throughput is measured on increasing and on random
       distinct words.
     - bench ``+test=workload`` at word strides 1, 2, 4, 16 and 128 and on
       random words, bench ``+test=dr_cases`` at strides 8, 32, 256 and 512,
       reference model tests (``python3 model/test_model.py``: every stride of
       1 to 256 words spreads over four banks)
   * - DR-7
     - high
     - Credits registered at both ends give four-cycle loops. With one ingress
       register per lane, lane R carries one request every four cycles, and
       the remote response queue has the same loop, which caps remote atomics
       at 0.25 per cycle.
     - Every credited buffer holds at least as many entries as its loop has
       cycles and passes a transfer through when empty. The plan lists each
       loop.
     - bench ``+test=workload`` (``remote_atomics_per_cycle`` at least 0.9),
       bench ``+test=dr_cases`` (remote reads at one flit per cycle), credit
       balances in ``make model`` (``link``)
   * - DR-8
     - high
     - ``rst_n`` alone while both channels are busy. The link controller does
       not know of the reset and spends its credits into the reset partition,
       and afterwards the endpoint holds more transmit credits than the
       controller has entries.
     - ``flit_ready`` is low while ``u_link`` is in reset, the controller then
       zeroes its counts and sends nothing, and the endpoint returns its whole
       receive credit when ``flit_ready`` rises.
     - bench ``+test=reset_core`` and ``+test=dr_cases`` (no flit taken in
       reset, credits balanced, a flit in the first cycle that has a credit),
       ``make model`` (``link_keep_credits``)
   * - DR-9
     - high
     - The divider's enable flop had no workable reset. Without one it is
       unknown. Reset by ``rst_n`` with the gate shut, the register domain sees
       no edge in a joint power-up reset. With the gate open, a core-only reset
       runs ``reg_clk`` at 941 ps in the middle of a register access.
     - The divider is reset, with the gate open, only while both resets are
       asserted, and keeps dividing through a reset of either domain alone.
     - every bench run in the four-state simulator (``make bench-sim``)
       checks that no control output, ``reg_phase`` and the ``csr_*``
       handshakes included, is unknown once the joint reset is released.
       Bench ``+test=dr_cases`` (``rst_n`` alone during register writes)
   * - DR-10
     - medium
     - A 2.0% top and 1.0% partition split of the 3% IR limit. Two facing SRAM
       columns of neighbouring banks draw 8 mW in 43 x 84 um, which puts the
       top's drop between 1.8% and 3.7% with 50 um bumps, while a partition fed
       over all its M5 pins drops about 0.2%.
     - 2.5% for the top and 0.5% for each partition. Each bump is fed over the
       straps under its pad, and M8 and M9 are strengthened over the channels
       between banks.
     - static IR drop of each level in sign-off (``signoff run``), with the
       top's sources at the bump sites. Not run yet, because it needs the
       workload's power
   * - DR-11
     - medium
     - At 0.15 um2 a cell, a bank whose lock table alone holds 4,800 scan
       flops (1,750 um2) leaves 0.067 um2 for each of its other 15,000 cells.
       At a realistic mix the bank is 132 to 150 um wide and the die 5.7 to
       6.0 to 1.
     - ``LOCK_ENTRIES`` and the outline are set from synthesis:
       ``LOCK_ENTRIES`` = 8, partitions 105.84 um tall, bank 132.624 um and
       link 123.120 um wide, die 700.5 x 136.1 um (5.15:1).
     - ``make trial-bank`` (8, 16 and 32 entries),
       ``scripts/check_floorplan.py`` in ``make place-bank`` and ``make
       place-link`` (53% utilization), the outline of ``make place-top``
   * - DR-12
     - high
     - ``rst_n`` of one endpoint alone while its peers keep running. A
       response to a request issued before the reset can arrive after it and
       fill a reorder buffer entry that has been allocated again. A peer's
       request dropped in the reset is never answered.
     - Open. The interface specification states that the endpoint does not
       recover alone in this version and requires the chip to reset all
       endpoints of a link and their link controllers together. It gives the
       handshake for a later version: the controller discards what it holds
       for the endpoint while ``flit_ready`` is low, and a reset notice and
       acknowledgement pass between the endpoint and each peer.
     - not covered. ``make model`` (``link_core_only_reset``) shows the fault.
       ``+test=reset_core`` checks only the endpoint's own rules (no flit
       taken in reset, credits balanced)
   * - DR-13
     - high
     - A full-lane store to W is held while atomics chain on three other busy
       words of its bank. Their write-backs and replays take the SRAM port at
       the end of every cycle, so the store never finds the port free.
     - Held requests to words without an owner are accepted before the input
       register, oldest first. A held request counts its wait from the cycle
       in which it becomes the first held request to a word without an owner,
       cycles with its lane full included. Once a count reaches 16, only such
       requests are accepted, oldest first, until none is left. A long-withheld
       lane R can then stall lane L in that bank.
     - bench ``+test=dr_cases`` (remote and local full-lane stores behind three
       atomic chains), bench ``+test=lock_table`` (held stores in every lock
       entry, a full lock table, and the 16-cycle escape with lane R held, with
       the waiting atomic in every lock entry, lane L writes behind it at least
       16 cycles apart and held atomics waiting in all four banks at once),
       ``make model`` (``bank_stream``, broken variant ``bank_no_age_bound``)
   * - DR-14
     - high
     - A register-only reset under a running AXI4-Lite master. With the
       divider reset by the register reset and its gate held open,
       ``reg_clk`` runs at the ``clk`` rate and changes phase while the master
       is clocked by the divided clock.
     - ``reg_clk`` keeps dividing through a register-only reset. That reset
       is held for at least 4 ``clk`` cycles after its synchronizer, released
       only on a ``clk`` edge that is not a ``reg_clk`` edge, and then passes
       one ``reg_clk`` register that also gates the ``csr_*`` ready and valid
       outputs.
     - bench ``+test=reset_reg`` (reset during a register write, first access
       taken within 4 ``reg_clk`` cycles, readies at the fifth ``reg_clk`` edge
       after the release for pulses of one to four cycles at both phases)

The same review recomputed the following and found them consistent: the SRAM
sizes and the two-high stack, pins on every partition edge against the M4 and
M5 pitch, the spine's horizontal wire demand against supply, the longest
one-cycle span, SRAM hold at the fast corner with the SRAM clock early, the
seven-cycle latency table, the SLVT cap against the one-cycle lock lookup, and
the 10 um channels.
