Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Every fault below was shown with its failing case
and fixed in the plan. DR-12 to DR-14 are later cases in the reset and bank
rules, worked through in the same way. DR-15 to DR-23 come from a fresh
review of the core-only reset handshake that closes DR-12, and from the flit
link model that checked it. DR-24 and DR-25 come from a reading of the gated
macro clocks against the specification by a reader with no part in them.
DR-26 comes from the hand-off views check, which failed on release 1.2's
views (run record "Reset arcs of the timing views"). DR-27 comes from the
area recovery of release 1.3 (run record "Area recovery"), which moved the
partitions' input hold budgets and reordered the top's scan chains.
Cycle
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
       top's sources along each bump pad's straps and the partitions' own
       power at their pins. Release 1.1 (make signoff in a clean clone of commit
       03706f0, as in release 1.0): top 2.28% (VDD) and 2.20% (VSS), bank
       0.21%, link 0.23%, top and link together 2.51% (``make ir-share``). The M9 mesh turned out to be needed
       as dense over the partitions as over the channels (run record Top IR
       drop with the partitions' current)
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
     - The core-only reset handshake of the interface specification (section
       Core-only reset across the link): epochs kept through a core-only
       reset, a reset notice to every other socket, an ACK after the peer's
       drain, the sweep of entries waiting for the reset endpoint with
       SLVERR, and the epoch checks on requests and responses.
     - ``make model`` (``link_core_only_reset``, ``link_core_only_reset_deep``
       and the broken variants of the handshake, ``link_no_handshake`` for
       the old fault), bench ``+test=reset_core``, ``+test=reset_stale``,
       ``+test=sweep_sockets``, ``+test=wrong_source`` and
       ``+test=reset_peer`` (two endpoints through a model of the link
       controller)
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

   * - DR-15
     - high
     - Two endpoints are reset together. A takes B's NOTICE and answers with
       an ACK, which the rule for responses, as first written, took as a
       response: it ended no wait, or completed a waiting read with zero
       data.
     - An ACK never completes an entry. It ends the wait for its sender only
       while the endpoint waits and its notice epoch is the endpoint's own;
       every other ACK is discarded.
     - ``make model`` (``link_ack_any_epoch``, ``link_ack_sets_epoch``), bench
       ``+test=reset_peer``
   * - DR-16
     - high
     - A NOTICE whose epoch the peer had already learned from an ACK swept
       requests that were being answered, so an atomic completed with SLVERR
       after it had been performed.
     - A NOTICE acts only at the head of the request receive buffer and
       sweeps only when its epoch is new to the receiver.
     - ``make model`` (``link_every_notice_sweeps``), bench
       ``+test=reset_peer``
   * - DR-17
     - high
     - An ACK can overtake an older NOTICE of its sender, since they travel on
       different channels. With the ACK setting the learned epoch, the older
       NOTICE then swept requests of the new epoch (three resets).
     - Only a NOTICE sets the learned epoch. A NOTICE with a new epoch is
       answered with a NOTICE of the receiver's own epoch, so that a NOTICE
       lost in a reset is made good.
     - ``make model`` (``link_notice_known_epoch``, ``link_no_reply``), bench
       ``+test=reset_peer`` (second reset during the handshake)
   * - DR-18
     - medium
     - cmd 3 was still listed as a reserved request, answered with SLVERR, and
       the epoch check of requests would have discarded a NOTICE.
     - cmd 3 on the flit interface is the NOTICE, which never reaches a bank.
       The epoch check covers READ, WRITE and ATOMIC only.
     - bench ``+test=errors``, ``+test=reset_core``
   * - DR-19
     - medium
     - A beat to the reset socket issued in the cycle in which the NOTICE
       acts carried the old epoch and missed the sweep, so it waited for
       ever.
     - The epoch is fixed when a beat takes its entry, and no beat to the
       NOTICE's source is issued in the cycle in which it acts.
     - RTL assertion ``request_to_waited_socket``, bench ``+test=reset_peer``
   * - DR-20
     - medium
     - At power-up the register reset is released before the core reset, so
       the end of the core reset looked like a core-only reset and every
       endpoint sent NOTICEs with ``SOCKET_ID`` 0.
     - A core reset during which both resets were asserted together in any
       cycle is a joint reset: epochs are cleared and no NOTICE is sent.
       ``u_link`` takes the joint reset on ``rst_joint_n``.
     - bench ``+test=reset_core`` (joint and core-only resets)
   * - DR-21
     - medium
     - A register-only reset cleared ``SOCKET_ID`` while the core domain ran
       on, so answers carried a wrong source and later beats went out under
       another socket's name.
     - ``SOCKET_ID`` is kept through a register-only reset and cleared only
       by a joint reset.
     - bench ``+test=reset_reg``
   * - DR-22
     - medium
     - The link controller's duties were spread over several sections, and a
       controller that carried both channels between one pair in one queue
       deadlocked two drains.
     - One list of the controller's obligations, with the two channels
       independent from end to end and no order between them.
     - ``make model`` (``link_core_only_reset``: channels kept apart)
   * - DR-23
     - low
     - The plan named none of the new state: the joint reset input, the
       socket of each reorder buffer entry, the count of remote requests in
       flight for the drain.
     - The plan's units, partition ports and RTL freeze sections list them.
     - review of the plan
   * - DR-24
     - medium
     - The macros' Liberty views put all their power on the clock pins, so
       their clocks are gated. A gate enabled by the SRAM chip enable itself
       puts the bank's lock lookup and accept decision, its longest path, on
       the gate's enable, whose clock arrives about 70 ps ahead of the SRAM
       pin. A gate that is closed in a cycle in which its macro is enabled
       loses that read or write.
     - Each gate's enable is a superset of the macro's enables, built from
       registers: in a bank the write-back lanes in A+3 and any candidate
       otherwise; in the reorder buffer the R return's pointers for reads and
       an arriving response for writes. The macros' own enables are
       unchanged. ``scan_en`` holds the gates open and ``test_mode`` does not
       act on them.
     - RTL assertions ``sram_clock_stopped``, ``read_clock_stopped`` and
       ``write_clock_stopped`` in every bench run, each seen to fail on an
       enable with a term left out; the bench's data checks at every level;
       equivalence; sign-off timing of the gate enables
   * - DR-25
     - low
     - The first text of the memory clocks said that a register file's read
       clock runs while any entry is allocated (it runs while the R return has
       an entry to pass), that no stage reads a macro's output after an edge
       without a read (the reorder buffer holds it through R stalls), that
       any filling remote response opens the write clock (one that passes the
       epoch check does), and gave each macro one gate (each clock pin has
       one).
     - The interface specification, section Memory clocks, states each of
       these as built.
     - review of the specification against the RTL
   * - DR-26
     - medium
     - The partitions' timing views were written by the router's timer,
       which times the inputs of a gate that carry one signal as switching
       together and makes the gate later; sign-off, the top's timing and flat
       timing time each input on its own. ``rst_n`` reaches two or three
       inputs of 27 gates in a bank and 82 in the link, so release 1.2's
       views asked 11.8 and 10.6 ps more setup on ``rst_n`` at SS than the
       netlists, and up to 8.6 ps more hold on ``rst_joint_n``. An
       integrator refuses views that the block's own check rejects. The
       remaining risk: neither the views nor sign-off count inputs that
       switch together, so such gates can be later on silicon than the
       tables say (11.5 ps at SS on the worst ``rst_n`` path, against its
       400 ps budget); the partitions' layouts are closed with the router's
       timing, which keeps that margin inside them.
     - The view sessions time each input of a gate on its own, as sign-off
       does; the layouts' own stages keep the router's timing.
     - ``make check-views`` (every arc within 3 ps of the netlist, or 10 ps
       where the view asks more: 1.26 ps at worst on the 1.2 layouts); the
       bank's sign-off fault that moves ``rst_n``'s setup arc by 11 ps and
       sees the check fail
   * - DR-27
     - medium
     - Release 1.3 holds partition inputs only as long as the top's paths
       into them take at FF: bank requests 60 ps (was 30), grants 30 ps,
       the link's flit inputs from 5 ps early (was 30 ps early), responses
       70 ps (was 30), credits 60 ps and configuration 30 ps (were 0). The
       partitions stop padding those paths, so a top layout whose path into
       such a pin is shorter (a port buffer sized down, a span with fewer
       repeaters, a partition clock brought later at FF) misses hold inside
       the partition, and neither level's own sign-off sees it. The top's
       scan chains now keep each clock gate's flops together, so a chain
       crosses between clock subtrees once per gate; a shift path across
       two subtrees with the capture clock late misses hold.
     - The budgets are written into the integration notes (section
       Partition ports) with the flat-timing figure that each rests on; the
       top's shift paths are repaired with the scan enable free, at 15 ps.
     - ``make flat-top`` (hold in both modes at FF, every path through the
       partitions' pins); sign-off's hold in ``scan_shift`` at each level;
       ``make scan-sim`` (every chain shifted through the final netlists);
       the gate-level bench runs of sign-off
   * - DR-28
     - medium
     - At 833 ps the AXI5 handshakes reached deep into the link. On release
       1.3's RTL, ``axi_rready`` ran through the R return's stage-1 move to
       the reorder buffer's read enables and the clock gates of the stage-1
       registers, whose clocks come early, and missed by 30.9 ps at the
       link's global route (8 ends) and by 73.7 ps at the top's, where the
       link's view asked 22.3 ps after its clock pin and the top padded the
       port for hold. ``axi_wvalid`` (24.4 ps) and ``axi_bready`` (5.2 ps)
       missed at the top the same way, through the write buffer's storage
       enables and the B return's pointer step. A fix that registers a
       ready must keep every beat in order, keep VALID up until READY, and
       cost no cycle.
     - R and B each get a skid register behind their output registers. The
       master's ready loads only those registers; stage 1 and the B
       pointers move on while the skid register is empty, and a beat that
       finds the output registers held waits there and leaves first. The
       AW, W and AR buffers write their free slot every cycle
       (``STORE_WHEN_FREE``), since ready is registered and a push never
       finds the buffer full, so a valid reaches only the pointers and the
       count. Each R and B register and each buffer count then takes its
       next value from a multiplexer that the ready or the valid selects
       last, between two values set up from registers. Latency and
       throughput are unchanged.
     - The bench with random ``axi_rready`` and ``axi_bready`` and its AXI5
       checks (every run on RTL and the gate-level runs of sign-off); the
       link's global route at 833 ps went to +10.3 ps with the AXI5 ports
       at +10.3 ps, and the top's AXI5 ports to +0.4 to +4.4 ps (run record
       "Speed grade")
   * - DR-29
     - medium
     - At 833 ps flat timing read the link's AXI5 inputs 5 to 12 ps short
       and its flit outputs 9 ps short, where the link's own timing had
       slack: the top's AXI5 port buffer and wire took 48 ps at SS against
       the 23 ps that the link's budget left it, and the link's gated flit
       transmit registers launched 118 ps after the block's reference. The
       link now leaves the AXI5 inputs 532 ps outside (was 505) and the
       flit outputs 440 ps (was 416), and takes the AXI5 inputs to come at
       least 10 ps after its mean clock arrival (was 0), on the top's port
       buffer and wire of 12.6 to 25 ps at FF on one 833 ps layout. It pads
       hold only where an end misses 16 ps, and the top's tree and routed
       repairs aim 5 ps lower (11 and 13 ps). A top whose AXI5 port buffer
       is sized down or moved next to ``u_link`` brings an AXI5 input in
       sooner than 10 ps and misses hold inside the link, which neither
       level's own sign-off sees.
     - The budgets are written into the integration notes (section
       Partition ports) with the figures they rest on. The shift paths at
       the top keep their 15 ps.
     - ``make flat-top`` (setup at SS and hold at FF in both modes through
       every AXI5 and flit pin); sign-off's hold at each level in both
       modes; ``make cell-classes``

The same review recomputed the following and found them consistent: the SRAM
sizes and the two-high stack, pins on every partition edge against the M4 and
M5 pitch, the spine's horizontal wire demand against supply, the longest
one-cycle span, SRAM hold at the fast corner with the SRAM clock early, the
seven-cycle latency table, the SLVT cap against the one-cycle lock lookup, and
the 10 um channels.
