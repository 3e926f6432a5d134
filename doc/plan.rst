Arkab-RME plan
==============

Arkab-RME is the remote-memory endpoint of one socket link. It holds a 32 KB
slice of the socket's synchronization memory, serves it to local agents over a
256-bit AXI5 slave and to remote sockets over a 256-bit credited flit link at
one flit per cycle each way (272 Gb/s), and forwards local requests for other
sockets over the same link. It is built in ASAP7 at 941 ps (1.0625 GHz) as a
top ``rme_top`` with two hardened partitions: ``rme_link`` once as ``u_link``
and ``rme_bank`` four times as ``u_bank0`` to ``u_bank3``.

This plan is the specification of the structure, the floorplan and the
clocking, with the sizes and margins derived from them. Behaviour at the ports
and registers is specified in the interface specification. Figures marked as
planning estimates come from the planned cell counts and from the
library and macro views, and are replaced by measured ones as runs produce
them. Measured figures are kept in ``runs/``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 58 18 12

   * - Level
     - Units
     - Memories
     - Cells (plan)
   * - ``rme_link``
     - AXI5 slave and address decode, burst split, request packetizer, flit
       transmitter (two virtual channels with credits), flit receiver and
       depacketizer, reorder buffer with per-ID response return, crossbar port
       queues, the core-only reset handshake (epochs, reset notices and ACKs,
       the sweep of entries waiting for a reset peer)
     - 4 x ``fakeregfile_128x64`` (1R1W), used as 128 entries of 256 bits
     - 20,000
   * - ``rme_bank``
     - input queue with credit return, lock table (``LOCK_ENTRIES`` = 8),
       accept logic and SRAM scheduler, atomic unit, one output queue per
       response lane with announce
     - 4 x ``fakeram_256x64`` (1RW), used as 256 words of 256 bits
     - 21,000 each
   * - ``rme_top``
     - request crossbar (2x4: ingress queues, arbiter and lane launch
       registers at the west end, one lane select per bank), response crossbar
       (4x2: arbiter at the west end, one station per bank with the grant
       registers and a merge stage), spine, AXI4-Lite registers, clock
       divider, reset synchronizers
     - none
     - 12,000

The total is about 116,000 cells and 20 macros. Local requests to the own
slice leave ``u_link`` on the local request port, and requests from remote
sockets on the remote request port. The top carries each on its own lane to
the banks and brings the responses back on two response lanes. Local responses
fill the reorder buffer entry reserved when the request was issued. Remote
responses become response packets.

Floorplan
---------

The die is a strip of about 5:1 with the tensor-cluster row along its north
edge and the HBM controller row along its south edge. ``u_link`` stands
4.32 um in from the west edge, which carries the flit interface, and the
four banks follow it eastward in order.

::

   north edge: axi_* pins within x < 118 um                tensor-cluster row
   +----------------------------------------------------------------------+
   | north band (14 um): ingress queues, 2x4 arbiter, request lanes,      |
   | stations                                                             |
   +-------+--+-----------+--+-----------+--+-----------+--+--------------+
   | u_link|ch| u_bank0   |ch| u_bank1   |ch| u_bank2   |ch| u_bank3      |
   | 123 x |  | 132 x 106 |  | 132 x 106 |  | 132 x 106 |  | 132 x 106    |
   | 106   |  |           |  |           |  |           |  |              |
   +-------+--+-----------+--+-----------+--+-----------+--+--------------+
   | south band (14 um): response lanes, stations, response arbiter,      |
   | registers, clock divider, clock entry                                |
   +----------------------------------------------------------------------+
   west edge: flit_*      south edge: csr_*, reg_phase, clk, resets, scan_*
                                                          HBM controller row

Outline
~~~~~~~

Both partitions are 105.84 um tall, which is 392 rows of 0.27 um and a
multiple of the 0.432 um grid common to the site and the M3 to M5 tracks. Each
partition's width follows from its synthesized area at 53% utilization. The
top's outline is then fixed by the partitions:

- Width: a 4.32 um strip of rows for the flit ports' buffers at the west
  die edge, then ``u_link``, a 10.368 um channel after
  it and after each of the first three banks, and a 1.08 um inset at the
  east end.
- Height: a 1.08 um inset, the 14.04 um south band, the 105.84 um partitions,
  the 14.04 um north band and a 1.08 um inset.
- Channels between partitions are 10.368 um, inside the 12 um limit.

.. list-table:: Top die from the placed partitions (``make place-bank``,
   ``make place-link``, and the floorplan stage of ``make place-top``)
   :header-rows: 1

   * - Term
     - um
   * - West strip for the flit ports' buffers
     - 4.320
   * - ``u_link``
     - 123.120
   * - Four banks of 132.624
     - 530.496
   * - Four channels of 10.368
     - 41.472
   * - East inset
     - 1.080
   * - Die width
     - 700.488
   * - Die height (2 x 1.08 + 2 x 14.04 + 105.84)
     - 136.080

The aspect ratio is 700.488 / 136.08 = 5.15, which is 3% above 5:1. The first
placement at the earlier height of 95.04 um, with 16 lock entries, gave a die
of 880.6 x 125.3 um, or 7.0:1. Each partition keeps its area, so a taller
partition shortens the die. The next height on the 2.16 um step, 108.00 um,
would shrink the five cores from 630.3 um to 630.3 x 101.52 / 103.68 =
617.2 um in all and give a die of about 681.3 x 138.24 um, or 4.93:1 (an
estimate from the same areas). Both heights are within the 10% that "about
5:1" allows, so the partitions stay at 105.84 um.

Partition areas
~~~~~~~~~~~~~~~

Utilization is counted as standard cells plus macros over the core area, at
53% in each partition. The outline step counts every flop at the size of its
scan twin (``SDFHx1``), because the scan stage swaps every flop before
placement. ``fakeram_256x64`` is 16.72 x 42.00 um (702 um2) and
``fakeregfile_128x64`` is 8.36 x 33.60 um (281 um2). Both partitions keep a
2.16 um inset (eight rows) around the core, so the core is 101.52 um tall.

.. list-table:: Outline of each partition (``make place-bank`` and ``make
   place-link``, floorplan stage)
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Cell area with scan flops
     - Macro area
     - Needed at 53%
     - Die
     - Utilization
   * - ``rme_bank``
     - 19,549
     - 4,091 um2
     - 2,809 um2
     - 13,019 um2
     - 132.624 x 105.840 um
     - 52.97%
   * - ``rme_link``
     - 22,260
     - 5,266 um2
     - 1,124 um2
     - 12,056 um2
     - 123.120 x 105.840 um
     - 52.98%

``LOCK_ENTRIES`` is 8, the default of ``rme_bank``. The trial synthesis
(``make trial-bank``) gave 19,590 cells at 8 entries, 25,666 at 16 and 39,426
at 32, and 8 comes nearest the 21,000 placed cells planned for a bank. Eight
entries cover the workload, because at 0.9 remote atomics per cycle a bank
sees about 0.23 atomics per cycle and each owns an entry for four cycles.
After placement, with the scan enable tree and the buffers of timing repair,
the bank holds 21,724 cells (``make place-bank``) and the link 27,177
(``make place-link``).

The top had 12,000 cells planned in its bands and channels. Synthesis gives
10,721 (``make synth-top``), and after placement with the spine's repair
buffers the top holds 15,313 cells and 4,772 tap cells (``make place-top``).

Macros
~~~~~~

The macros have their pins on M4 along one long edge and block M1 to M4.

- In each bank the four SRAMs stand in two columns of two (84 um high),
  against the west core edge mirrored (MY) and against the east core edge
  unmirrored (R0), so that every pin faces the 94.4 um of logic between the
  columns. The stack is centred in the 101.52 um core. Requests enter on the
  bank's north edge and responses leave on its south edge, so data flows
  straight down through the logic. Soft blockages keep global placement out
  of the thin strips above and below each column.
- In ``u_link`` the four register files stand under the AXI5 read data pins,
  in two back-to-back pairs 25.92 um apart, the west pair starting at 12% of
  the core width. In each pair the R0 macro faces west and the MY macro east,
  and the gap between the pairs takes the logic of the two facing pin edges.
  The tops of the macros stand 10.8 um below the core's north edge.

The link's register files were first placed against the north core edge. Its
data crosses the partition from west to east (flit receive to the remote
request port, AXI5 write data to flit transmit), and with M1 to M4 blocked
the only horizontal path past the reorder buffer on the north side was the
2.16 um inset. The global route of ``make place-link`` at the 95.04 um
outline found 931 tracks of overflow on 242 gcell edges, most of them in that
inset, on the AXI5 write and remote request data.

.. list-table:: Global route overflow of ``u_link`` (``make place-link``)
   :header-rows: 1

   * - Outline and settings
     - Overflow
     - WNS
   * - 95.04 um, register files against the north edge, density 0.60
     - 931 tracks on 242 edges
     - +14.0 ps
   * - 105.84 um, 10.8 um channel above the register files, density 0.60
     - 251 tracks on 236 edges
     - +15.4 ps
   * - the same, density 0.56, response inputs registered at the pins
     - 206 tracks on 197 edges
     - +52.3 ps

What remains is spread over the die, each edge over the adjusted capacity by
one or two tracks and none out of tracks. Most of it lies under the west pair,
where the flit receive data from the west edge passes the reorder buffer.

Pins
~~~~

Partition pins on the north and south edges are on M5 and M3 in turn (48 and
36 nm pitch), and those on the west and east edges on M4 (48 nm pitch). We plan
one pin for every two tracks, to leave access for the router. The table counts
M5 tracks on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - Usable length
     - Tracks
     - Share of tracks
     - Length at two tracks a pin
   * - bank north
     - ``req_*``, ``req_credit``
     - 321
     - 94.4 um
     - 1,967
     - 16%
     - 30.8 um
   * - bank south
     - ``rsp_l_*``, ``rsp_r_*``, announce, grant, clock, reset, scan
     - 549
     - 94.4 um
     - 1,967
     - 28%
     - 52.7 um
   * - link west
     - ``flit_*``
     - 665
     - 105.8 um
     - 2,205
     - 30%
     - 63.8 um
   * - link north
     - ``axi_*``, ``lreq_*``
     - 994
     - 123.1 um
     - 2,565
     - 39%
     - 95.4 um
   * - link east
     - ``rreq_*``, ``rrsp_*`` and their credits
     - 591
     - 105.8 um
     - 2,205
     - 27%
     - 56.7 um
   * - link south
     - ``lrsp_*``, configuration, clock, reset, scan
     - 282
     - 123.1 um
     - 2,565
     - 11%
     - 27.1 um

Bank pins lie only over the logic between the SRAM columns. The link's
local request port follows the AXI5 pins to the north-east corner, and its
remote ports take the east edge. On the die, the 672 AXI5 pins need 64.5 um of
the north edge at two M5 tracks a pin, inside the 118 um by the NoC router. The
665 flit pins face ``u_link``'s west pins directly. The south edge carries 152
pins (AXI4-Lite 98, ``reg_phase``, five clock, reset and mode pins, and 48 scan
pins) and the east edge none.

Spine wires
~~~~~~~~~~~

Every lane runs the whole length of the strip, so every vertical cut between
``u_link`` and ``u_bank3`` carries all of the lane wires below.

.. list-table::
   :header-rows: 1

   * - Demand
     - Wires
   * - Two request lanes (one-hot bank valid, row, command, function, size,
       offset, tag, strobes, data)
     - 2 x 322
   * - Two response lanes (tag, status, data)
     - 2 x 267
   * - Controls per bank (input credit, two announces, two grants)
     - 4 x 5
   * - Total
     - 1,198

Partitions route only up to M5, so the top crosses them on M6 and M7 and uses
all layers up to M7 in the bands and channels.

.. list-table::
   :header-rows: 1

   * - Supply
     - Tracks
   * - M6 over the 105.84 um partitions (64 nm pitch, 1,653 tracks), less 15%
       for the supply via stacks
     - 1,405
   * - M6 in the two bands
     - 2 x 219
   * - M4 in the two bands, counted at half for the bands' own logic
     - 2 x 146
   * - Total
     - 2,135

Demand is 56% of supply. The placed top (``make place-top``) writes the nets
and global route guides that cross each vertical cut. The widest cut carries
1,445 nets, 21% above the 1,198 planned and 68% of the supply above.

.. list-table:: Nets across vertical cuts after global routing of the placed
   top (``make place-top``)
   :header-rows: 1

   * - Cut
     - Nets
     - Guides over tracks on M2, M4 and M6
   * - channel west of ``u_bank0``
     - 1,299
     - 21.0%
   * - middle of ``u_bank0``
     - 1,307
     - 55.5%
   * - channel west of ``u_bank1``
     - 1,445
     - 26.3%
   * - middle of ``u_bank1``
     - 1,218
     - 52.6%
   * - channel west of ``u_bank2``
     - 1,195
     - 18.0%
   * - channel west of ``u_bank3``
     - 1,184
     - 17.4%

The fullest cut, in the middle of ``u_bank0``, uses 55.5% of the horizontal
tracks on M2, M4 and M6. Detailed routing of the top has not been run yet.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Name
     - Source and use
     - ``func``
     - ``scan_shift``
   * - ``clk``
     - core clock port, every flop outside the register block
     - 941 ps
     - 10 ns
   * - ``reg_clk``
     - ``clk`` through a clock gate (``rme_clock_gate``) in the south band,
       enabled every other cycle. Clocks only the AXI4-Lite registers
     - 1,882 ps
     - equals ``clk``, gate held open by ``scan_en``
   * - ``rst_n``
     - core reset, two-flop synchronizer (``rme_reset_sync``), then one
       register per partition
     - active low
     - held inactive
   * - ``reg_rst_n``
     - register reset, two-flop synchronizer, a hold counter in the divider,
       then one ``reg_clk`` register in the register block
     - active low
     - held inactive
   * - ``test_mode``
     - bypasses the reset synchronizers
     - 0
     - 1
   * - ``scan_en``
     - scan shift enable and clock gate override
     - 0
     - 1
   * - macro clocks
     - ``clk`` through one clock gate (``rme_clock_gate``) for each SRAM clock
       pin and each register-file read and write clock pin, open only in
       cycles in which the macro may be used (interface specification,
       section Memory clocks)
     - 941 ps, gated
     - equals ``clk``, gate held open by ``scan_en``

- Uncertainty is 28 ps for setup and 8 ps for hold in both modes, with 5% OCV
  derates everywhere. Setup is signed off at SS, 0.63 V, 100 C and hold also
  at FF.
- Every flop that is reset has a synchronous reset, because no ASAP7 scan
  flop has an asynchronous one. Every valid, credit and count is reset, the
  valid flops that capture the response lanes at the link's pins included,
  while data registers that are qualified by a valid bit need no reset. A
  reset that covers one ``clk`` edge therefore drops everything taken before
  that edge, even where a sender in another level still drives a valid
  through the reset cycle.
- The divider's phase flop is reset to 0, with the gate held open, only while
  both synchronized resets are asserted, so ``reg_clk`` keeps dividing through
  a reset of either domain alone. ``reg_phase`` is the gate's enable register,
  high in the cycle that ends with a ``reg_clk`` rising edge and high
  throughout a joint reset. The reset timing seen at the ports is given in the
  interface specification (section Clocks and resets).
- Crossings between ``clk`` and ``reg_clk`` are timed within one ``clk``
  period, since every ``reg_clk`` edge is a ``clk`` edge. No exception is set
  on them.
- Full scan: every flop but the synchronizers' first stages is a scan flop.
  Chains are stitched by location after global placement, four per bank, four
  in ``u_link`` and four in the top, 24 in all.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge. The top's trunk runs along the
south band and up the channels, with branches to each partition's clock pin at
the middle of its south edge and to the top's leaf clusters in both bands. The
registers at the two ends of every spine span must stay within 30 ps of each
other. SRAM clock pins are fed about 50 ps ahead of the flops that drive them,
so that the macros' 50 ps hold is met without delay cells. Each macro clock
pin has a buffer beside it (the pin's 25 fF is too much for the clock gate),
with the pin's clock gate next to the buffer, and the gate's clock input is
tapped from the net of the partition's tree that brings the pin nearest that
lead.

Latency
-------

Every spine signal spans exactly one cycle. It is launched from a register at
one end and captured by a register at the other, whatever the bank's distance,
so the uncontended latency is the same for all four banks by construction.

- The request station above bank ``k`` holds no register. It selects lane L or
  lane R from the lane launch registers at the west end onto the bank's
  ``req_*`` pins, and the bank's input register (the head of its input queue)
  captures the span. The arbiter never sends both lanes to one bank in a
  cycle.
- The response station below bank ``k`` holds the two grant registers
  (``rsp_gnt_l``, ``rsp_gnt_r``) and one AND-OR stage per lane, which ORs the
  granted response register onto the lane coming from the east. The stations
  are chained from ``u_bank3`` westward, and ``u_link`` captures both lanes
  in registers at its pins.

Uncontended read, counted in ``clk`` edges after the request leaves
``u_link``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register reached
   * - 1
     - head of the top's ingress queue at the west end
   * - 2
     - lane launch register, after the 2x4 arbitration
   * - 3
     - bank ``k``'s input register, through the lane select of its station
   * - 4
     - SRAM address and enables latched, lock lookup and accept done in the
       cycle before, announce register
   * - 5
     - bank response register (read data), announce registered at the response
       arbiter
   * - 6
     - grant register at the station
   * - 7
     - ``u_link``'s response pin register

Seven cycles against the limit of 10. A register added later goes on the
common path at the west end, never on the path to one bank, to keep the
latency equal. The testbench run ``+test=latency`` (``make bench-sim``) measures
the read latency to each bank at the top's ports, from a request flit and from
an AR handshake, and reports the spread between banks as
``read_latency_spread_cycles``, which sign-off holds to 0.

Credit loops
------------

A credited buffer sustains one transfer per cycle only if it holds at least as
many entries as its loop has cycles. Every buffer on the read path passes a
transfer straight through when it is empty, so the latency above is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 8 48

   * - Loop
     - Buffer
     - Depth
     - Cycles
     - Path (edges)
   * - ``u_link`` to the top, per request port
     - top ingress queue (``lreq``, ``rreq``)
     - 4
     - 4
     - request launched at 0, queue head at 1, entry freed as the request moves
       to the lane launch register at 2, credit pulse registered at 2,
       ``u_link``'s counter at 3, next launch on that credit at 4
   * - top to bank
     - bank input queue
     - 4
     - 4
     - lane launch at 2 takes the credit, bank input register at 3, accepted
       in cycle 3, ``req_credit`` registered at 4 and again at the west end at
       5, arbitration in cycle 5 loads the launch register at 6
   * - bank response queue, per lane
     - bank output queue
     - 4
     - 4
     - accepted in A with a slot reserved, announce at the end of A, at the
       arbiter at the end of A+1, grant at the station at the end of A+2, queue
       advanced at the end of A+3, slot free for a request accepted in A+4
   * - lane R to ``u_link``
     - remote response queue
     - 4
     - 3
     - grant registered at the station at g, spending a credit, response
       captured by ``u_link``'s pin register at g+1, passed through the empty
       queue into the flit register at g+2 with ``rrsp_credit`` registered at
       the same edge, the pulse counted at once by the arbiter, next grant
       registered at g+3
   * - lane L to ``u_link``
     - reorder buffer entry
     - none
     - none
     - no credit, because each local response fills the entry reserved at issue
       and ``u_link`` takes one every cycle
   * - link controller to ``u_link``, per channel
     - flit receive buffer
     - 8
     - 4 + controller
     - flit captured by the input register at r, buffer entry written at r+1,
       freed in the next cycle at the earliest, credit counted at r+2 and its
       pulse registered at r+3. The flit sent on that credit must be captured
       by r+8, so the controller may take up to 4 cycles from seeing the pulse
       to sending the flit
   * - ``u_link`` to link controller, per channel
     - controller buffers
     - controller's own
     - not ours
     - transmit counters start at zero, are filled by ``flit_tx_credit`` and
       hold up to 255 credits
   * - AXI5 and remote requests
     - reorder buffer
     - 128
     - round trip
     - one entry per beat from issue to return, which covers a remote round
       trip of up to 128 cycles at one request per cycle

Bank pipeline
-------------

The SRAMs latch their inputs at the clock edge that ends a cycle. A request
accepted in cycle A has its read latched at the end of A.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Cycle
     - Work
     - SRAM port at the end
     - Lock
   * - A
     - lock lookup and accept from the input register, read address latched
     - read (or a full-lane store's write)
     - owner entry taken by an atomic or partial write
   * - A+1
     - read data out of the SRAM, registered, announce on ``rsp_ann_*``
     - free for others
     -
   * - A+2
     - atomic unit computes the new word into the write-back register,
       response register valid
     - free for others
     -
   * - A+3
     - write latched from the write-back register, written word copied to the
       bypass register, replay accepted
     - write
     - owner entry released
   * - A+4
     - the replayed request takes the bypass register as its read data
     -
     - replayed request owns the word if it is a read-modify-write

The accept logic follows these rules.

- At most one request is accepted per cycle, and only when its lane has a
  slot. A lane's slots are counted from acceptance until the station's grant
  takes the response, so the count is the output queue's occupancy plus the
  responses accepted and not yet queued. A grant at the same edge does not
  free a slot for that cycle.
- A request in the input register to a word without a lock entry is accepted
  when the SRAM port is free at the end of the cycle. A read-modify-write (an
  atomic or a partial write) also needs a free lock entry and becomes the
  word's owner. A write with all strobes zero is a full-lane store of no
  lanes, so it waits for a free port cycle and is acknowledged. A request that
  the bank answers with SLVERR needs neither the port nor an entry.
- A request in the input register to a word with a lock entry (an owner, the
  owner in A+3 included, or held requests) moves into a free lock entry as a
  held request. The move is not an accept and can happen in the same cycle as
  one. An entry released at the same edge is not counted as free. When no
  entry is free the request waits in the input register, and owners'
  write-backs free entries within three cycles.
- Held requests to one word leave in arrival order. Outside A+3, held
  requests to words without an owner come before the input register, and the
  oldest one whose lane has a slot is taken, so a request on one lane may
  pass an older request whose lane is full. A held read-modify-write keeps its
  entry when it is accepted and becomes the owner.
- In A+3 the port carries the owner's write-back. The replay candidate is the
  oldest held request to the released word or, when none is held, the request
  in the input register if it is to that word. It is accepted without an SRAM
  read if it needs the old word (a read, an atomic or a partial write) and its
  lane has a slot, and it takes the bypass register as read data in A+4. A
  read-modify-write replayed from the input register also needs a free lock
  entry, because the released one is not free at that edge. A candidate from
  the input register that is not accepted moves into the lock table. Apart
  from the replay, only a request answered with SLVERR can be accepted in
  A+3.
- A full-lane store writes at the end of A and takes no lock. It cannot use
  the port in A+3, so a held one is accepted later through the rules above,
  and one in the input register to the releasing owner's word moves into the
  lock table.
- Starvation. A held request starts counting when it becomes the first held
  request in line for a word with no owner, and counts every cycle until it is
  accepted, cycles with its lane full included. Once a count reaches 16 the
  bank accepts only requests whose count has reached 16, oldest first and
  only when the lane has a slot. Replays and the input register wait, but
  requests still move into the lock table. Without this rule a held full-lane
  store never finds the port free while atomics chain on three other words,
  because their write-backs and replays take the port every cycle, and a held
  atomic that missed its replay while its lane was full can lose every freed
  slot to a chain on another word. Note that the bound also lets one full
  lane stop a bank: a lane R whose responses are withheld for long (no
  response credits at the link) stalls lane L traffic in that bank once a
  held lane R request reaches 16.
- The response of every request (read data, the old word of an atomic, zero
  for a write acknowledge or an error) enters its lane's output queue at the
  end of A+1 and is valid from A+2, with the announce pulse in A+1. A partial
  write is a read-modify-write under a lock and returns a write acknowledge.
- The write-back enables only the SRAMs of the lanes that the request can
  change. A compare-and-swap whose compare fails writes back the unchanged
  word.
- Lock entries hold the whole request (about 320 bits), which makes
  ``LOCK_ENTRIES`` the bank's area parameter.

Port protocol. ``req_lane`` is 0 for lane L and 1 for lane R. The sender holds
4 input-queue credits after reset, and the bank pulses none then.
``req_credit`` pulses once for each input entry freed. A grant (``rsp_gnt_l``
or ``rsp_gnt_r`` high in a cycle) takes the head of that lane's output queue,
whose response is on ``rsp_l_*`` or ``rsp_r_*`` in that cycle. The earliest
grant for a response is in the cycle after its announce.

Throughput. Each atomic takes two port cycles. At 0.9 remote atomics per cycle
spread over four banks, a bank sees 0.225 atomics per cycle and its port is
busy 45% of the time. A stream to one bank alone is limited to 0.5 atomics per
cycle. A chain to one word runs at one atomic every 3 cycles (replay in A+3),
against the required 4. The target is measured on distinct words in
increasing order and on uniformly random distinct words.

The link messages and this pipeline are model-checked by ``make model``, as
described with their sizes and limits in the note "Protocol models". The
pipeline model differs from the RTL in two points. It lets a read-modify-write
replayed from the input register take over the released entry, and it counts
the starvation wait only for the oldest held request in the bank, with a bound
of 3.

Timing budgets
--------------

Spine spans
~~~~~~~~~~~

A spine signal launched at one end and captured at the other has the whole
cycle, less clock-to-output, setup, uncertainty, skew and derates.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - Period
     - 941
     - specification
   * - Clock-to-output
     - 120
     - ``SDFHx1`` RVT, slow library, 40 ps clock slew, 5.8 fF, with 5% late
       derate
   * - Setup
     - 35
     - same cell and table
   * - Uncertainty
     - 28
     - specification
   * - Skew between the span's end registers
     - 30
     - clock plan
   * - Left for logic and wire
     - 728
     -

Repeated M6 is planned at 0.61 ps/um, or 0.64 ps/um with the 5% derate. This
is a planning estimate that the first global route and timing run replace.

.. list-table::
   :header-rows: 1

   * - Span (worst bank, ``u_bank3``)
     - Length
     - Wire
     - Logic
     - Slack
   * - lane launch register through the station's lane select to the bank's
       input register
     - 470 um
     - 301 ps
     - 20 ps (lane select)
     - 407 ps
   * - bank ``req_credit`` and announce registers to the west end
     - 475 um
     - 305 ps
     - none
     - 423 ps
   * - response arbiter at the west end to grant register at the station
     - 470 um
     - 301 ps
     - 80 ps (round robin)
     - 347 ps
   * - bank response register through the station merge to ``u_link``
     - 500 um
     - 320 ps
     - 60 ps (AND-OR of four stations)
     - 348 ps

Top ports
~~~~~~~~~

The input and output delays of the top's ports are the specification's:
``flit_*`` 376 ps and ``axi_*`` 470 ps against ``clk``, and ``csr_*`` 847 ps
against ``reg_clk``. ``reg_phase`` is timed against ``clk`` at 470 ps, like
the AXI5 port of the same master. In ``scan_shift`` every port but the clock,
``scan_en``, ``test_mode`` and the two resets is timed at 4.0 ns, 40% of the
10 ns shift period, and the resets have a bound of half that period. In
``func`` the scan ports take the flit budget of 376 ps, so that no port is
left unconstrained. No input reaches an output without a register, because
376 ps on both sides of the flit port, or 470 ps on both sides of the AXI5
port, leave no time for logic between them.

Partition ports
~~~~~~~~~~~~~~~

Each partition's port budgets are derived from the top's spans. An input
delay is the part of the cycle spent outside the partition before the pin,
and an output delay the part spent outside after it. The partition's own
constraints add the 28 ps uncertainty, so a cycle leaves 913 ps to share.

A spine span runs from a register in one partition or band to a register at
the other end of the strip. We give the launching partition 200 ps from its
clock pin to its output pin (clock-to-output, the output buffer and the wire
to the pin) and the capturing partition 250 ps from its input pin to its
register (the input buffer, a select or decode of a few gates, and setup).
The top keeps the other 463 ps for the span. So an output that starts a span
has 713 ps outside, and an input that ends one has 663 ps outside. Against
the spine spans table, the response span's share in the top (500 um of wire,
the station merge and 30 ps skew) is 410 ps of the 463. The request span is
launched in the top, and its 441 ps (clock-to-output, 470 um and the lane
select) and 30 ps skew fit in the 663 ps before the bank's pins.

A port whose other end is a register right beside the partition gets 200 ps
outside (clock-to-output 120, a few um of wire, and 30 ps skew, rounded up).

.. list-table:: ``rme_bank`` (``func``)
   :header-rows: 1
   :widths: 30 8 44 18

   * - Ports
     - Dir
     - Outside the bank
     - Delay
   * - ``req_*`` but ``req_credit``
     - in
     - end of the request span: lane launch register at the west end and the
       combinational station above the bank
     - 673 ps, at least 30 ps
   * - ``rsp_gnt_l``, ``rsp_gnt_r``
     - in
     - grant register at the station beside the bank
     - 200 ps
   * - ``req_credit``, ``rsp_ann_l``, ``rsp_ann_r``
     - out
     - start of a span to the west end
     - 713 ps
   * - ``rsp_l_*``, ``rsp_r_*``
     - out
     - start of the response span through the station merge to ``u_link``
     - 713 ps
   * - ``rst_n``
     - in
     - partition reset register in the top, with 513 ps left for the reset
       buffer tree inside
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - the flit budget, 40% of the period
     - 376 ps

The bank's request inputs are captured by the head of its input queue, which
is its input register. The 250 ps inside the bank cover the input buffer, the
request decode (lane strobes to the store, read-modify-write and error kinds)
and the queue's refill select. In ``make place-bank`` the worst such path
(``req_valid`` to the queue count) has 28.1 ps of slack, and a strobe through
the decode to the head register had -3.5 ps before repair was given a 10 ps
margin.

.. list-table:: ``rme_link`` (``func``)
   :header-rows: 1
   :widths: 30 8 44 18

   * - Ports
     - Dir
     - Outside ``u_link``
     - Delay
   * - ``flit_rx_*``, ``flit_tx_credit``
     - in
     - top port 376, counted from the top's mean flop arrival, which lies
       from 30 ps before to 80 ps after the link's own
     - 456 ps, at least -30 ps
   * - ``flit_tx_*``, ``flit_rx_credit``, ``flit_ready``
     - out
     - top port 376, 20 ps for the top's port buffer and 20 ps for the
       link's mean lying after the top's at SS; held 20 ps
     - 416 ps, at least -20 ps
   * - ``axi_*``
     - in
     - top port 470, 23 ps across the north band and 12 ps of the top's
       clock-path derates
     - 505 ps
   * - ``axi_*``
     - out
     - top port 470 and 20 ps across the north band
     - 490 ps
   * - ``lreq_*``, ``rreq_*``
     - out
     - the ingress queues at the top's west end, beside the partition, whose
       paths from these pins had over 120 ps to spare at 713 ps
     - 633 ps
   * - ``rrsp_credit``
     - out
     - start of a span to the response arbiter at the west end
     - 713 ps
   * - ``lreq_credit``, ``rreq_credit``
     - in
     - end of a span from the west end
     - 663 ps
   * - ``lrsp_*``, ``rrsp_*``
     - in
     - end of the response span, captured by registers at the pins
     - 683 ps, at least 30 ps
   * - ``cfg_enable``, ``cfg_socket_id``
     - in
     - CTRL register on ``reg_clk`` in the south band, as the end of a span
     - 663 ps
   * - ``rst_n``
     - in
     - partition reset register in the top
     - 400 ps
   * - ``rst_joint_n``
     - in
     - a second partition reset register in the top, low while both
       synchronized resets are low
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - the flit budget
     - 376 ps

The flit pins face the top's flit ports across a 4.32 um strip of rows at
the west die edge, which holds one buffer for each port. The top's tree
clocks the partitions about 20 ps after its own flops (the partition clock
delay), and its global routes moved its own flops up to 80 ps later than
the partitions' flops, so the link takes that whole range into its flit
budgets. Every other budget counts a minimum delay of 0 ps.

In ``scan_shift`` every port of both partitions but the clock, ``scan_en``
included, is budgeted at 4.0 ns of the 10 ns period, so that the scan
enable's tree to every flop and clock gate is timed. In ``func`` the scan
enable is held at 0. Every port figure above stands once in the partition's
SDC and in its sign-off configuration.

Power and IR drop
-----------------

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At the 0.7 V nominal supply
   * - ``rme_top`` (bumps to partition pins and the top's cells)
     - 2.5%
     - 17.5 mV
   * - each partition (its M5 supply pins to its cells and macros)
     - 0.5%
     - 3.5 mV

A partition fed over all its M5 pins drops little, while the top carries every
SRAM column's current from the bumps, so the top takes the larger share.

- Macro power is taken as 2.0 mW per ``fakeram_256x64`` and 1.5 mW per
  ``fakeregfile_128x64``, 38 mW for the 20 macros. Logic power comes from the
  sustained workload's activity (measured: see runs).
- The workload power of the assembled block has a goal of 126 mW, a quarter
  below release 1.1's 168.2 mW. It is shared as 21 mW for each bank, 24 mW
  for ``u_link`` and 18 mW for the top's own cells, each including its
  macros' fixed figure. Each level's sign-off configuration carries its share
  as a goal on ``power_mw``.
- The macros' Liberty views put all of their energy on the clock pins, at
  every edge. Each macro clock is therefore gated to the cycles in which the
  macro may be used (section Clocks, resets and modes).
- Two facing SRAM columns of neighbouring banks draw 8 mW in a strip of
  43 x 84 um, or 2.2 W/mm2 before logic. M8 and M9 are therefore strengthened
  over the channels between banks. The link partition's own logic draws
  3.3 W/mm2, so the M9 mesh is in fact as dense over the partitions as over
  the channels (1.9 um straps at 6.4 um a net), with M8 straps of 1.9 um.
- M8 and M9 carry the top's grid, fed at bumps on a 50 um pitch for each rail,
  each bump over the straps under its pad. Partitions take their supply on M5.

Cell mix
--------

At most 25% of the cells at every level are SLVT. RVT and LVT carry the rest.
The bank's lock lookup and accept is the path most likely to need SLVT, and the
753 ps it keeps inside the bank is set to allow it within the cap.

RTL freeze
----------

The RTL is frozen at commit f197587, the last change to ``rtl/``, which
only made the RTL's assertions wait for a reset of four edges. A later RTL
change needs a reason from a report, a review or a failing test, and is
named here with it. At the freeze the top's bench covered 100% of 843 lines
and 100% of 399 branches (its whole sign-off, with no exclusion), and the
landing check runs the coverage check of the top from here on.

The core-only reset handshake (design review DR-12) is the one change to
the RTL after the freeze. It adds to ``u_link`` the epochs and the learned
epoch of each socket, cleared only by a joint reset through the new input
``rst_joint_n``, the reset notice and its ACK on the flit interface, a
socket field and a sweep input on the reorder buffer entries, and a count
of remote requests in flight for the drain ahead of an ACK. The reorder
buffer no longer keeps a zero-data flag per entry (a read whose status is
not OKAY returns zero data), and the response receive buffer is built in
place so that the epoch checks sit beside each entry. In the top,
``SOCKET_ID`` is kept through a register-only reset. The rules are in the
interface specification, section Core-only reset across the link, and the
reasons in the design review (DR-12, DR-15 to DR-23).

The clock gates of the macro clock pins are the second change. Their reason
is the power breakdown of release 1.1, in which the macros' clock pins drew
71 mW of 168 mW whether or not the macros were enabled. They add a clock
gate wrapper (``rme_clock_gate``) for each SRAM clock pin in the bank's word
store and for each read and write clock pin of the reorder buffer, with
enables built from registers, and assertions that no macro is enabled while
its clock is stopped. The rules are in the interface specification, section
Memory clocks, and the review in DR-24 and DR-25.

The first routed top missed setup by about 160 ps at SS on the request
spans, where the spine spans table plans 280 ps on repeated M6. Repair on
extracted parasitics in the ECO stage closed it (+2.4 ps in the top's
sign-off), so the request lanes keep their single cycle. A pipeline stage on
the lanes, one cycle more for every bank alike and within the 10-cycle
limit, stays the RTL change should a later layout lose that margin.

Figures from runs
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Plan
     - Measured
   * - Bank cells and utilization
     - 53% utilization
     - 21,000 cells, 12,036 um2 at 16 lock entries (estimate)
     - 21,724 cells at 8 lock entries, 52.9% (``make place-bank``)
   * - Link cells and utilization
     - 53% utilization
     - 20,000 cells, 8,535 um2 (estimate)
     - 27,177 cells, 52.9% (``make place-link``)
   * - Top cells
     -
     - 12,000 (estimate)
     - 15,313 and 4,772 tap cells (``make place-top``)
   * - SLVT share per level
     - 25%
     -
     - 0.0% in each level after placement (``make place-bank``, ``make
       place-link``, ``make place-top``)
   * - Setup and hold slack per level, mode and corner
     - 0 ps
     -
     - measured: see runs
   * - Global route overflow of the top
     - 0
     - 56% of tracks
     - 4,022 tracks on 3,605 gcell edges, none short of tracks, widest cut
       1,445 nets (``make place-top``)
   * - Uncontended read latency per bank
     - 10 cycles, equal
     - 7 cycles
     - measured: see runs
   * - ``remote_atomics_per_cycle``
     - at least 0.9
     -
     - measured: see runs
   * - ``chain_cycles_per_atomic``
     - at most 4
     - 3
     - measured: see runs
   * - ``read_latency_spread_cycles``
     - 0
     - 0
     - measured: see runs
   * - Static IR drop, top and each partition
     - 2.5% and 0.5%
     -
     - measured: see runs
