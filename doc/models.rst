Protocol models
===============

Two protocols of the endpoint read state in one place and write it in another: the bank pipeline (lock table, held requests, replay, the bypass register, SRAM port slots, output queues with announce and grant) and the flit link (virtual channels, credits, reset, the ROB and the response ports). Both are written in Murphi and checked with Rumur before their RTL. The models stand in ``model/murphi``, and ``make -C model/murphi`` runs them outside CI. Each run translates the model, compiles the checker with ``gcc -std=c11 -O2 -mcx16`` and runs it on four threads with a limit of 300 s. A run that times out, does not compile or ends in an unexpected way fails.

Idle fields (the fields of a free request, an empty pipeline stage or an empty buffer entry) are undefined, so equal states compare equal.

Bank pipeline model
-------------------

``bank.m`` fires one rule per clock cycle. The rule reads the registers of the cycle, makes the accept decision, moves the pipeline and the response arbiter on by one edge and takes the cycle's inputs: at most one new request, and a grant or none for each lane. Grants can be withheld for any number of cycles.

What is modelled:

- the input queue with the input register at its head, filled through the top's credits;
- the lock table with owners and held requests, held in arrival order per word (an entry is carried on the request it holds, because the position of an entry in the table does not change the behaviour);
- the accept rule: the SRAM port must be free at the end of the cycle and the lane's output queue must have a slot, counting responses not yet granted;
- the SRAM port slots: reads and full-lane stores at the end of A, the write-back at the end of A+3, no read accepted in A+3;
- read data registered at the end of A+1, the write-back register at the end of A+2, the bypass register loaded at the end of A+3;
- the replay in A+3 of the oldest held request to the released word (or of the input register's request to it), taking the bypass register at the end of A+4;
- full-lane stores, which take no lock and cannot use the port in A+3;
- one output queue per lane, the announce pulse in A+1, the arbiter's registered announce, pending count and grant register;
- the bound on the wait of a held request to an unowned word.

Request kinds are a read, an atomic add of 1 modulo 4, a full-lane store of a 2-bit value and a partial write that replaces bit 0 (a read-modify-write under a lock). A word is 2 bits. The two words start at 0 and 2, so a stale read returns a wrong value.

Sizes of the checked configurations:

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``bank``
     - ``bank_stream``
     - RTL
   * - Words
     - 2
     - 2
     - 256 per bank
   * - Requests
     - 3 in a run, all four kinds, both lanes, then the run starts again
     - endless, at most 3 in the bank, atomics and stores of 3 on lane L
     - unbounded
   * - Lock entries
     - 4
     - 4
     - ``LOCK_ENTRIES`` (8)
   * - Input queue
     - 4
     - 4
     - 4
   * - Output queue per lane
     - 2
     - 2
     - 4
   * - Wait bound
     - 3
     - 3
     - 16

The output queue is cut to 2 so that three requests can fill a lane, and the wait bound to 3 so that a starving request reaches it within the model's few requests.

A request counts as in the bank from its arrival to the end of its last pipeline stage. Its response then waits in the output queue as a count.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - At most one SRAM operation per edge
     - assertion on every edge: a write-back, a read and a store are counted
   * - Data
     - each request takes its expected old value from a sequential model of its word, updated in arrival order; every read and atomic response is compared with it, and a word with no request in the bank must hold the sequential model's value
   * - One owner per word
     - invariant over the lock table
   * - Order per word
     - assertion at every accept: no older request to the same word is still queued or held
   * - Lock table consistency
     - invariant: a held request has a hold entry, an owner is a read-modify-write in the pipeline, at most ``LOCK_ENTRIES`` entries are used
   * - Pending count equals queue occupancy
     - invariant per lane: announce register + arbiter's announce register + pending count + grant register = queue occupancy + responses accepted and not yet queued; a grant to an empty queue is an assertion failure
   * - Output queue depth
     - assertion when a response is queued, and an invariant
   * - No deadlock
     - a run that completes every request and drains both queues starts again, so any state in which no input can change anything is reported by Rumur's stutter check as a deadlock
   * - Bounded wait
     - a counter counts the cycles in which a request is the oldest held request to an unowned word, its lane has a slot and it is not accepted, and restarts when another request takes that place; it must not pass 6 (the wait bound of 3 plus 3 cycles in which write-backs can still take the port)

Rumur's ``liveness`` property only states that a good state stays reachable, which a starving request does not violate when the environment may stop sending. We use the bounded-wait counter instead. We first checked no-deadlock as a ``liveness`` property too, but Rumur's final liveness pass did not finish in 300 s on the broken variant, so the stutter check replaced it.

Flit link model
---------------

``link.m`` is a message model: each rule is one transfer, and rules interleave freely. It contains the endpoint (``u_link``) and the peer link controller with the remote socket behind it.

- Two virtual channels (request, response), each with its own receive buffer of 2 entries at each end and its own credit count at each sender.
- The endpoint's local master issues requests with two AXI IDs into a ROB of 2 entries. Each goes to the local request port (its response returns on the local response port in any order) or to the link as a request flit, which needs a request credit.
- The remote socket keeps up to 2 requests outstanding on the link. The endpoint passes each incoming request to the banks (one at a time, standing for the remote request port and the remote response queue) and sends the response flit when it has a response credit.
- The controller serves the endpoint's requests one at a time and answers in any order.
- Response flits at the endpoint fill the ROB entry named by their tag. The ROB returns completed entries in per-ID order.
- Joint reset: ``flit_ready`` falls, the endpoint drops its requests, buffers and credits, the controller zeroes both credit counts, and the remote socket drops its outstanding requests in the same step. When ``flit_ready`` rises the endpoint owes its full receive credit for each channel and the controller owes its free entries. Two resets can occur in one run.

A flit that its receiver does not expect is an error: a response to a ROB entry that is not waiting, or one whose request was reissued after a reset (a generation bit, kept outside the design's state, pairs each response with its request), or a response to a controller slot that is not outstanding.

Properties: both credit balances (sender's credit + receiver's occupancy + credits owed equals the depth, while ``flit_ready`` is high), every credit at most the depth, no flit sent while ``flit_ready`` is low, no flit held in the endpoint during reset, per-ID order at the AXI side, each response matched to exactly one outstanding request, and no deadlock (Rumur's stutter check, with the reset budget used up). A reset of the endpoint alone, with the controller and the remote socket running on, is the subject of the next model.

Core-only reset model
---------------------

``link_pair.m`` checks the handshake of the interface specification (section Core-only reset across the link) between two real endpoints, A and B, and the link controller between them. It is a message model like ``link.m``. Either endpoint can be reset alone at any point, also while the other one is in reset and in the middle of a handshake.

Each endpoint has:

- ``flit_ready``, its own epoch, the epoch it has learned for the other endpoint, a wait bit and a NOTICE to send;
- a ROB of 2 entries. The master issues remote requests only, into any free entry, so a tag is used again as soon as its entry is free. An entry completes with OKAY (an answer) or SLVERR (a sweep), and the master takes completed entries in any order;
- a receive buffer and a credit count per channel;
- one service stage standing for the remote request path and the banks. A request whose epoch field equals the endpoint's own epoch enters it, another is discarded, and the answer leaves with a response credit and the endpoint's own epoch;
- the NOTICE rule. A NOTICE at the head of the request buffer is taken (sweep, learned epoch, end of the wait), stays there and holds back the requests behind it until the service stage is empty, and is then freed as its ACK is sent. Requests behind it that are discarded for their epoch wait there too, whereas the RTL drops them on arrival and returns their credit;
- the transmitter's priority: no request or NOTICE is sent while an answer or an ACK holds a credit. The NOTICE due after a reset goes ahead of every request.

The controller keeps a FIFO per source and channel, which is also its receive buffer for that source, and forwards its head when it holds a receive credit of the destination and the destination's ``flit_ready`` is high. While an endpoint's ``flit_ready`` is low, the controller discards every flit that it holds for it or that is sent to it, and holds no credit for it. Credits are returned in the step that frees their entry, so credit pulses in flight are left to ``link.m``. When ``flit_ready`` rises, the endpoint's whole receive credit and the controller's free entries for it are returned at once.

Epochs are 3 bits wide and move on at the end of each core-only reset, as in the RTL. A run has at most 3 resets, so the wrap after 8 is not reached, which the specification's limit on packets in flight allows.

Each request and answer flit carries a ``live`` bit that is not on the wire. It is set when the request is issued and cleared, wherever the flit is, when its ROB entry stops waiting (answer, sweep or reset).

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``link_core_only_reset``
     - ``link_core_only_reset_deep``
     - RTL
   * - Sockets
     - 2
     - 2
     - 4
   * - Endpoint receive entries per channel
     - 1
     - 2
     - 8
   * - Controller entries per source and channel
     - 1
     - 2
     - controller's choice (8 in the testbench)
   * - ROB entries
     - 2
     - 2
     - 128
   * - Requests in the service stage
     - 1
     - 1
     - remote request path and banks
   * - Core-only resets per run
     - 3
     - 2
     - unbounded, epochs wrap after 8

Tags collide with one ROB entry already. Two entries let an endpoint keep a request waiting while the other entry is used again, and 3 resets cover a second reset of A during its handshake together with a reset of B.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - an answer that passes the wait and epoch checks must find its entry waiting (response to a ROB entry that is not waiting) and must be live (response to a ROB entry that was issued again)
   * - Data
     - not modelled as values. The service stage answers the request it holds, so a read that returns its own request's data is the ownership check, and a sweep completes with SLVERR
   * - No lost answer
     - a discarded answer must not be live: an answer is discarded only after its request has completed otherwise
   * - Credits
     - sender's credit + receiver's occupancy equals the depth, per endpoint and channel, while ``flit_ready`` is high, and no credit passes the depth
   * - Reset
     - while an endpoint's ``flit_ready`` is low, its receive buffers, the controller's queues to it and both credit counts for it are empty
   * - No deadlock
     - Rumur's stutter check
   * - Progress
     - Rumur's ``liveness`` property: from every reachable state, a state is reachable in which no ROB entry and no endpoint waits. This covers the peer's requests after a reset of A, which must complete with an answer or SLVERR

Requests and NOTICEs are expected in every state, and an ACK of another notice epoch is discarded by rule, so the checks on unexpected packets are those on answers. The liveness property does not report a request kept waiting by an unfair schedule, only one that can no longer complete.

Core-only reset, first draft
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake as first written failed (``link_every_notice_sweeps``) when both endpoints are reset and one learns the other's new epoch from an ACK before the other's NOTICE arrives. The NOTICE then completes with SLVERR a request that carries the new epoch, and the answer to that request is taken later. A second failure needs three resets: an ACK can bring an epoch newer than a NOTICE of the same sender that is still in the request channel (``link_notice_known_epoch``). Both come from the two channels that bring epochs, NOTICE on the request channel and ACK on the response channel, and that keep no order between them.

The specification now has the NOTICE rule N1 to N3 (below) in its place, and the model passes with it (``link_core_only_reset``, ``link_core_only_reset_deep``). The epoch learned for a socket then follows the order of that socket's request channel. ``link_no_reply`` shows that the NOTICE sent in answer is needed when a NOTICE is lost in the receiver's reset. The reference model in ``model/rme_model.py`` (``LinkEndpoint``) follows the same rule at the level of packets, with the header fields, and its tests in ``model/test_model.py`` replay these cases.

Results
-------

Run with ``make -C model/murphi all`` (Rumur v2025.02.02, four threads). The whole target took 26 min on a machine shared with other jobs, most of it in compiling the checkers, and every run gave its expected result. The times below are those of the checkers.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Time
   * - ``bank``
     - pass
     - no error found
     - 316,212
     - 15 s
   * - ``bank_stream``
     - pass
     - no error found
     - 95,086
     - 5 s
   * - ``link``
     - pass
     - no error found
     - 9,676,385
     - 54 s
   * - ``link_core_only_reset``
     - pass
     - no error found
     - 2,839,377
     - 88 s
   * - ``link_core_only_reset_deep``
     - pass
     - no error found
     - 4,367,874
     - 169 s
   * - ``bank_no_bypass``
     - data
     - response differs from the sequential model
     - 149,082
     - 4 s
   * - ``bank_read_in_a3``
     - port
     - two SRAM operations at one clock edge
     - 14,560
     - 0 s
   * - ``bank_replay_no_lock``
     - data
     - response differs from the sequential model
     - 158,805
     - 4 s
   * - ``bank_wake_on_write``
     - deadlock
     - deadlock
     - 63,428
     - 1 s
   * - ``bank_no_oq_check``
     - overflow
     - output queue overflow
     - 19,921
     - 0 s
   * - ``bank_no_age_bound``
     - bounded wait
     - bounded wait of the oldest held request
     - 98,948
     - 4 s
   * - ``link_keep_credits``
     - credit balance
     - endpoint receive credits balance
     - 198
     - 0 s
   * - ``link_shared_buffer``
     - deadlock
     - deadlock
     - 62,602
     - 0 s
   * - ``link_rob_any_order``
     - order
     - response out of order for its ID
     - 424
     - 0 s
   * - ``link_every_notice_sweeps``
     - ownership
     - response to a ROB entry that is not waiting
     - 12,246
     - 0 s
   * - ``link_notice_known_epoch``
     - ownership
     - response to a ROB entry that is not waiting
     - 246,467
     - 2 s
   * - ``link_ack_sets_epoch``
     - lost answer
     - answer to a waiting request discarded
     - 17,175
     - 0 s
   * - ``link_no_handshake``
     - ownership
     - response to a ROB entry that is not waiting
     - 366
     - 0 s
   * - ``link_no_handshake_reissue``
     - ownership
     - response to a ROB entry that was issued again
     - 1,028
     - 0 s
   * - ``link_no_request_epoch``
     - lost answer
     - answer to a waiting request discarded
     - 155
     - 0 s
   * - ``link_no_response_epoch``
     - ownership
     - response to a ROB entry that is not waiting
     - 1,721
     - 0 s
   * - ``link_wait_takes_responses``
     - ownership
     - response to a ROB entry that is not waiting
     - 336
     - 0 s
   * - ``link_no_drain``
     - ownership
     - response to a ROB entry that is not waiting
     - 5,812
     - 0 s
   * - ``link_ack_any_epoch``
     - ownership
     - response to a ROB entry that is not waiting
     - 18,573
     - 0 s
   * - ``link_no_sweep``
     - deadlock
     - deadlock
     - 742,238
     - 7 s
   * - ``link_no_reply``
     - progress
     - liveness property every request and every wait ends
     - 418,332
     - 14 s
   * - ``link_discard_keeps_credit``
     - credit balance
     - endpoint receive credits balance
     - 53
     - 0 s
   * - ``link_reset_keeps_credits``
     - reset
     - nothing held for an endpoint in reset
     - 1
     - 0 s

``link_every_notice_sweeps`` is the handshake as first written, and its failure was a finding on the specification. ``link_notice_known_epoch`` shows that rule N2 below does not suffice alone, and ``link_ack_sets_epoch`` why rule L7 is needed while an ACK still sets the learned epoch.

The state counts of the broken variants are those explored up to the first error, and they change from run to run because four threads search. For the same reason a variant can stop at another error of the same property first, so an expected error can name alternatives (``bank_no_bypass`` and ``bank_replay_no_lock`` have stopped at the idle-word check). ``run.sh`` also fails when a switch names a constant that the model does not have, and when a variant reports an error other than the expected one. Both were tried once (a misspelt ``FAULT`` and a variant given the wrong message).

Counterexamples
---------------

Each broken variant is made by setting one constant in the model, as the Makefile shows. The traces below are the checker's, cut to the signals that matter, and those of ``link_pair.m`` come from runs on one thread, which give the shortest trace. Cycle c*n* of the bank traces is one clock cycle; an arrival at c*n* is in the input register in c*n*+1. Each trace names the bench case of ``+test=dr_cases`` that must cover it.

DR-4, no bypass register (``FAULT=1``)
   c0 partial write P to word 0 (value 0) arrives. c1 P accepted, atomic Y to word 1 (value 2) arrives. c2 Y accepted, atomic Z to word 0 arrives. c3 Z held behind P. c4 P writes 1 back (A+3), Z replayed. c5 the write-back register already holds Y's 3, so Z reads 3 where the sequential model gives 1. Bench case: the DR-4 sequence (atomic to W, atomic to V one cycle later, atomic to W held), checking Z's old value and both words.

DR-5, read accepted in A+3 (``FAULT=2``)
   c0 read to word 0 arrives. c1 it is accepted, atomic X to word 0 arrives. c2 X accepted. c4 read R to word 1 arrives. c5 X writes back and R is accepted, so two SRAM operations fall on one edge. Bench case: atomic to a bank-0 row, then a read of another bank-0 row three cycles later, both results checked.

DR-1, replay takes no lock (``FAULT=3``)
   c0 partial write P to word 0. c1 P accepted, atomic Y to word 0 arrives. c2 Y held, read R to word 0 arrives. c3 R held. c4 P writes back, Y replayed but takes no lock. c5 word 0 has no owner, so R is accepted and reads the SRAM before Y's write at the end of c7; R returns 0 where the sequential model gives 1. Bench case: partial write, atomic and read to one word back to back, checking the read.

DR-1, held requests leave only by a replay (``FAULT=4``)
   c0 read to word 0. c1 it is accepted, atomic X to word 0 arrives. c2 X accepted, read R to word 0 arrives. c3 R held, lane L now has two responses outstanding. c5 X writes back, but lane L has no slot, so R is not replayed. No later write-back to word 0 follows and R is never accepted: deadlock once the grants drain lane L. Bench case: withhold lane L's grants while a read is held behind an atomic, release them after A+3 and check that the read completes.

DR-3, no output-queue check (``FAULT=5``)
   c0, c1, c2 three reads on lane L, no grants. The third response finds both slots taken: output queue overflow. Bench case: the DR-3 run with response credits held at zero.

Starvation, no wait bound (``FAULT=6``, endless stream)
   An atomic to word 0 is held behind an owner that writes back while lane L is full, so it is not replayed. From then on a chain of atomics to word 1 runs at one every three cycles, each replayed in A+3, and each lane L grant frees a slot exactly in a replay cycle, which the replay takes. The held atomic sees a free slot every third cycle and loses it each time: the wait counter passes its bound. Bench case: a chain of atomics to one word on lane L with the lane's grants paced at one per three cycles, and one atomic to another word held behind it, which must complete within the bound.

DR-8, controller keeps its credits (``FAULT=2``)
   ``flit_ready`` rises and the endpoint returns one request credit. A core reset falls and rises, and the endpoint returns its full credit again: the controller now holds 3 credits for 2 entries. Bench case: the DR-8 case (``rst_n`` alone in mid-traffic, no flit taken in reset, credits balanced after, and a flit in the first cycle after reset).

Shared receive buffer (``FAULT=3``, one entry shared by both channels)
   The remote socket's request fills the endpoint's one entry while another waits for the bank path. The endpoint's request fills the controller's one entry while another waits for service. Each side's response needs a credit for an entry held by a request: deadlock. Bench case: requests in both directions with receive credits at their minimum, checking that responses still flow.

ROB in any order (``FAULT=4``)
   Two local requests with ID 0. The second completes first and is returned first. Bench case: two reads with one ID to two banks, the first to a bank kept busy, checking the order of R.

The core-only reset traces name A and B as the checker does. Their bench cases need the controller model to act as the peer endpoint.

Handshake as first written (``NOTICE_RULE=0``)
   A and B are reset together and both take epoch 1. Each sends its NOTICE. A takes B's NOTICE, which ends its wait, and sends its ACK. B takes the ACK before A's NOTICE, ends its wait, learns A's epoch 1 and issues request r in entry 0 with it. A's NOTICE then reaches the head of B's request buffer and completes entry 0 with SLVERR. A serves r, whose epoch is its own, and B takes the answer, of the learned epoch, for an entry that does not wait (had entry 0 been issued again, the answer would fill the new request). The failure stays when a NOTICE is taken before any other packet once it is at the head. Bench case: ``rst_n`` alone while the peer is reset too, the peer's ACK delivered before its NOTICE and a request issued in between.

NOTICE of a known epoch only acknowledged (``NOTICE_RULE=1``)
   B is reset once and A twice. A's NOTICE of epoch 1 is still on its way when A is reset again (epoch 2). A takes B's NOTICE and sends its ACK, of epoch 2. B takes the ACK, ends its wait, learns epoch 2 and issues r with it. A's old NOTICE reaches B, differs from the learned epoch, completes r with SLVERR and sets the learned epoch back to 1. A's NOTICE of epoch 2 follows. A serves r and its answer meets an entry that does not wait. Bench case: two resets of the peer in a row with its first NOTICE held back in the controller model, and a request issued after the ACK.

ACK outside a wait sets the epoch (``NOTICE_RULE=1``, ``FAULT=7``)
   B is reset. A takes B's NOTICE and sends its ACK (A's epoch 0). A is reset (epoch 1). B takes A's NOTICE, which ends its wait and sets A's epoch to 1, and issues r. A's old ACK arrives after it, and B, which no longer waits, sets A's epoch back to 0. A serves r, and B discards the answer of epoch 1. This is the literal reading of the specification's "Either sets the epoch", which the model otherwise does not take. Bench case: an ACK from the peer delivered after the peer's NOTICE has ended the wait, followed by a request.

No handshake (``FAULT=1``)
   B issues r in entry 1 and is reset alone. A serves r and answers with tag 1, which names a free entry. This is the failure that led to the handshake. Bench case: ``rst_n`` alone with a remote request outstanding at the controller model, which must discard its answer.

No handshake, free entries discarded (``FAULT=1``, ``CHECK_WAITING=0``)
   A response to an entry that does not wait is discarded, as the specification says. B issues r in entry 1, is reset and issues entry 1 again. A's answer to r fills the new request. Bench case: as above, with the entry issued again before the old answer arrives.

No epoch check on requests (``FAULT=2``)
   B is reset (epoch 1). A issues r with B's old epoch 0. B serves it anyway and answers with epoch 1, and A, which has learned 0, discards the answer: r was performed but can only complete with SLVERR. Bench case: a request from the controller model with an old epoch after ``rst_n`` alone, which must get no answer.

No epoch check on responses (``FAULT=3``)
   A serves B's request r, and its answer is on its way when A is reset. A's NOTICE completes r at B with SLVERR, and the old answer (epoch 0) arrives after it and is taken. Bench case: the endpoint as B, with an answer of the peer's old epoch delivered after the peer's NOTICE.

Responses taken during the wait (``FAULT=9``)
   B issues r and is reset. A serves r and B takes the answer during its wait, for a free entry. Bench case: the answer to a request from before ``rst_n`` delivered before the ACK.

No drain before the ACK (``FAULT=4``)
   B issues r and is reset. A takes r into its service stage, takes B's NOTICE and sends its ACK at once. B ends its wait and then takes A's answer to r, of the learned epoch, for a free entry. Bench case: the endpoint as the peer, with a remote request in its banks when the NOTICE arrives, checking that the ACK follows the answer.

ACK taken whatever its notice epoch (``FAULT=5``)
   B is reset. A takes B's NOTICE and answers with its ACK and a NOTICE of its own epoch 0 (rule N3). A issues r and is reset (epoch 1). B takes A's NOTICE of epoch 0, which it knows, and only acknowledges it. A takes that ACK as the end of its wait, B serves the old r, and A takes its answer for a free entry. Bench case: an ACK of the previous notice epoch delivered after a second ``rst_n``.

No sweep at the NOTICE (``FAULT=6``, ``CHECK_DISCARD=0``)
   A is reset twice and B once. B's two requests to A are dropped while A is in its second reset, and A's second NOTICE completes neither. A's wait ends on B's ACK before it takes B's NOTICE, so A's two requests carry B's old epoch and are discarded, and B's NOTICE completes neither. All four entries wait for ever: deadlock. With ``CHECK_DISCARD`` at 1 an answer discarded for a waiting entry is reported first. Bench case: the endpoint as B with requests to the peer outstanding when the peer's NOTICE arrives, all completing with SLVERR.

No NOTICE in answer (``FAULT=8``)
   B is reset and A twice. B's NOTICE of epoch 1 is sent while A is in its second reset and is lost. A's NOTICE ends B's wait and B's ACK ends A's, but nothing brings B's epoch 1 to A. A's requests carry epoch 0, B discards them, and they can never complete: the liveness property fails. Bench case: ``rst_n`` alone while the peer's NOTICE is on its way, checking that a request after the handshake completes.

Discarded packets keep their credit (``FAULT=10``)
   B is reset and discards A's request of the old epoch without returning its credit: the endpoint's receive credits no longer balance. Bench case: requests of an old epoch after ``rst_n`` alone, more of them than receive entries, checking that their credits return.

Controller keeps its credits (``FAULT=11``)
   At the first reset the controller still holds credits for the endpoint while ``flit_ready`` is low. This is ``link_keep_credits`` in the pair model.

What the models leave out
-------------------------

- Data width, byte strobes, the atomic functions other than add, and the SLVERR cases. The atomic unit's functions are checked in the bench.
- More than two words, more than three requests in the bank at once, and more than three requests in a run of ``bank``. ``bank_stream`` has endless runs but only atomics and stores of one value on one lane.
- A full lock table: with three requests and four entries the table never fills, so the input-register stall on a full table is not reached.
- The top: the crossbar, station registers and request credits are reduced to one request per cycle into the input queue.
- Link timing: transfers are atomic steps, so a flit or credit pulse in flight on the wires when ``flit_ready`` falls is not modelled (see rule L1 below).
- The link model has 2 receive entries per channel (8 in the RTL), 2 ROB entries (128) and 2 outstanding remote requests. The broken variant with a shared buffer has 1 entry.
- A reset of the controller alone, and a reset of both domains of one endpoint while its peers run, which the specification does not recover.
- In the core-only reset model: more than two sockets, local requests, AXI IDs and the return order (checked in ``link.m``), credit pulses in flight, more than one request in the banks, and more than 3 resets in a run (2 in ``link_core_only_reset_deep``). With one peer, a late answer cannot name an entry that waits for a third socket. The specification discards a response whose source is not the socket that its entry waits for, which the model cannot show with one peer and the reference model's tests cover.

Rules decided for the specification
-----------------------------------

The models needed the following rules, which the plan does not state. Each is a rule of the specification.

Bank pipeline:

B1. At most one request is accepted per cycle.

B2. In A+3 the replay candidate is the oldest held request to the released word, or, when none is held, the request in the input register if it is to that word. It is accepted if it needs the old word and its lane has a slot. Otherwise nothing is accepted in that cycle, and an input-register candidate moves into the lock table.

B3. A request from the input register that is replayed and writes takes over the lock entry released at the same edge.

B4. A request in the input register to a word that has an owner (the owner in A+3 included) or held requests moves into a free lock entry. This move is not an accept and can happen in the same cycle as one. Entries released at the same edge are not counted as free.

B5. A read-modify-write from the input register is accepted only when a lock entry is free.

B6. Outside A+3, held requests to unowned words come before the input register. The oldest one whose lane has a slot is taken, so a younger request on the other lane may pass an older one whose lane is full.

B7. A lane's slot count is its queue occupancy plus the responses accepted and not yet queued. A grant that empties a slot at the same edge is not counted.

B8. The wait of the starvation rule is counted only while the request is the oldest held request to a word without an owner, and restarts at zero when an older held request takes that place. Requests still move into the lock table while the rule blocks accepts. While the waiting request has no slot on its own lane, the other lane's requests wait too. With a bound of 3 the model shows that the oldest held request waits at most 6 cycles in which its lane has a slot. The model also shows that the rule is needed without any full-lane store: a held atomic that missed its replay because its lane was full starves behind a chain on another word whose replays take each freed slot.

B9. The response of every request enters the lane's output queue at the end of A+1 and is valid from A+2, with the announce pulse in A+1. A full-lane store writes at the end of A. A partial write is a read-modify-write under a lock and returns a write acknowledge.

Flit link:

L1. The controller checks ``flit_ready`` in the cycle it sends. It zeroes both credit counts in the first cycle that ``flit_ready`` is low. The endpoint's receive input is held in reset, so a flit captured while ``flit_ready`` is low is dropped.

L2. While ``flit_ready`` is low the endpoint sends no credit pulses and the controller ignores any it sees.

L3. When ``flit_ready`` rises the controller returns one credit per free entry of each of its receive buffers. Entries that freed while ``flit_ready`` was low are counted there and not returned again.

L4. The endpoint frees a request-channel entry, and returns its credit, when the request enters the remote request port. Response-channel entries always drain into the ROB, whose entry is reserved at issue. Keeping the two channels' buffers and credits separate is what prevents the deadlock of ``link_shared_buffer``.

L5. A local request to another socket is packetized only when a request credit is available. Until then it waits on the AXI side.

L6. A core-only reset of one endpoint while the controller and its peers keep running is recovered by the handshake of the interface specification (section Core-only reset across the link). Without it, answers to requests from before the reset fill free or reissued ROB entries, and the peers' requests dropped in the reset are never answered (``link_no_handshake``).

L7. An ACK acts only while its receiver waits for its source. Any other ACK is discarded, whatever its notice epoch.

The handshake as first written failed in the model (section Core-only reset, first draft). The specification took the following NOTICE rule in its place, with which the model passes.

N1. The epoch learned for a socket is set only by a NOTICE from that socket, never by an ACK.

N2. A NOTICE whose epoch equals the epoch learned for its source is only acknowledged, after the same drain. It completes no ROB entry and ends no wait.

N3. A NOTICE with another epoch completes the entries waiting for its source with SLVERR, sets the learned epoch and ends the wait for its source. Besides its ACK, it is answered with a NOTICE that carries the receiver's own epoch, sent like a reset notice but without holding back the receiver's requests.
