Protocol models
===============

Two protocols of the endpoint read state in one place and write it in another: the bank pipeline (lock table, held requests, replay, the bypass register, SRAM port slots, output queues with announce and grant) and the flit link (virtual channels, credits, reset, the ROB and the response ports). Both are written in Murphi and checked with Rumur before their RTL. The models stand in ``model/murphi``, and ``make -C model/murphi`` runs them outside CI. Each run translates the model, compiles the checker with ``gcc -std=c11 -O2 -mcx16`` and runs it on two threads with a limit of 300 s. A run that times out, does not compile or ends in an unexpected way fails.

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
- Core reset: ``flit_ready`` falls, the endpoint drops its requests, buffers and credits, and the controller zeroes both credit counts. When ``flit_ready`` rises the endpoint owes its full receive credit for each channel and the controller owes its free entries. Two resets can occur in one run.

A flit that its receiver does not expect is an error: a response to a ROB entry that is not waiting, or one whose request was reissued after a reset (a generation bit, kept outside the design's state, pairs each response with its request), or a response to a controller slot that is not outstanding.

Properties: both credit balances (sender's credit + receiver's occupancy + credits owed equals the depth, while ``flit_ready`` is high), every credit at most the depth, no flit sent while ``flit_ready`` is low, no flit held in the endpoint during reset, per-ID order at the AXI side, each response matched to exactly one outstanding request, and no deadlock (Rumur's stutter check, with the reset budget used up). The checked configuration uses joint resets only: the controller drops its state for the endpoint in the same step.

Results
-------

Run with ``make -C model/murphi all`` (Rumur v2025.02.02, two threads); the whole target took 4 min 41 s.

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
     - 29 s
   * - ``bank_stream``
     - pass
     - no error found
     - 95,086
     - 10 s
   * - ``link``
     - pass
     - no error found
     - 9,676,385
     - 120 s
   * - ``bank_no_bypass``
     - data
     - response differs from the sequential model
     - 133,854
     - 6 s
   * - ``bank_read_in_a3``
     - port
     - two SRAM operations at one clock edge
     - 69,533
     - 2 s
   * - ``bank_replay_no_lock``
     - data
     - response differs from the sequential model
     - 135,733
     - 6 s
   * - ``bank_wake_on_write``
     - deadlock
     - deadlock
     - 140,617
     - 6 s
   * - ``bank_no_oq_check``
     - overflow
     - output queue overflow
     - 14,204
     - 1 s
   * - ``bank_no_age_bound``
     - bounded wait
     - bounded wait of the oldest held request
     - 140,033
     - 14 s
   * - ``link_core_only_reset``
     - unexpected response
     - response to a ROB entry that is not waiting
     - 41,675
     - 0 s
   * - ``link_keep_credits``
     - credit balance
     - endpoint receive credits balance
     - 120
     - 0 s
   * - ``link_shared_buffer``
     - deadlock
     - deadlock
     - 91,172
     - 1 s
   * - ``link_rob_any_order``
     - order
     - response out of order for its ID
     - 198
     - 0 s

The state counts of the broken variants are those explored up to the first error, and they change a little from run to run because two threads search. ``run.sh`` also fails when a switch names a constant that the model does not have, and when a variant reports an error other than the expected one. Both were tried once (a misspelt ``FAULT`` and a variant given the wrong message).

Counterexamples
---------------

Each broken variant is made by setting one constant in the model, as the Makefile shows. The traces below are the checker's, cut to the signals that matter. Cycle c*n* of the bank traces is one clock cycle; an arrival at c*n* is in the input register in c*n*+1. Each trace names the bench case of ``+test=dr_cases`` that must cover it.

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

Core-only reset (``FAULT=1``)
   The master sends a remote request in ROB entry 1. The controller takes it. ``rst_n`` alone is asserted and released, and the endpoint returns its credits. The controller answers with tag 1, which names a free ROB entry (had entry 1 been reissued, the generation check would fail the same way). Bench case: ``rst_n`` alone with a remote request outstanding at the controller; this needs the handshake rule below before it can pass.

DR-8, controller keeps its credits (``FAULT=2``)
   ``flit_ready`` rises and the endpoint returns one request credit. A core reset falls and rises, and the endpoint returns its full credit again: the controller now holds 3 credits for 2 entries. Bench case: the DR-8 case (``rst_n`` alone in mid-traffic, no flit taken in reset, credits balanced after, and a flit in the first cycle after reset).

Shared receive buffer (``FAULT=3``, one entry shared by both channels)
   The remote socket's request fills the endpoint's one entry while another waits for the bank path. The endpoint's request fills the controller's one entry while another waits for service. Each side's response needs a credit for an entry held by a request: deadlock. Bench case: requests in both directions with receive credits at their minimum, checking that responses still flow.

ROB in any order (``FAULT=4``)
   Two local requests with ID 0. The second completes first and is returned first. Bench case: two reads with one ID to two banks, the first to a bank kept busy, checking the order of R.

What the models leave out
-------------------------

- Data width, byte strobes, the atomic functions other than add, and the SLVERR cases. The atomic unit's functions are checked in the bench.
- More than two words, more than three requests in the bank at once, and more than three requests in a run of ``bank``. ``bank_stream`` has endless runs but only atomics and stores of one value on one lane.
- A full lock table: with three requests and four entries the table never fills, so the input-register stall on a full table is not reached.
- The top: the crossbar, station registers and request credits are reduced to one request per cycle into the input queue.
- Link timing: transfers are atomic steps, so a flit or credit pulse in flight on the wires when ``flit_ready`` falls is not modelled (see rule L1 below).
- The link model has 2 receive entries per channel (8 in the RTL), 2 ROB entries (128) and 2 outstanding remote requests. The broken variant with a shared buffer has 1 entry.
- A reset of the controller alone.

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

L6. A core-only reset of the endpoint while the controller keeps running is not safe as specified. The controller still holds requests with the old ROB tags and answers them after ``flit_ready`` rises, and those tags now name free or reissued entries. The controller's own requests to the endpoint are also dropped without an answer. The specification needs a handshake rule: after ``flit_ready`` falls, the controller must discard every request and response that it holds for the endpoint, and its remote socket must treat its outstanding requests as failed, before it returns credits on the rise. This rule is not yet built, so the checked configuration uses joint resets only.
