Arkab-RME interface specification
=================================

Arkab-RME is the remote-memory endpoint of one socket link. It owns a 32 KB
slice of the socket's synchronization memory and serves it to local agents
through a 256-bit AXI5 slave and to remote sockets through a 256-bit credited
flit interface. Local requests aimed at other sockets leave on the same flit
interface as request packets. The control and status registers are reached
through a 32-bit AXI4-Lite port on a divided clock.

This note gives what is seen at the ports and registers of ``rme_top``, so that
a testbench written from it, together with the reference model in ``model/``,
can check every transfer. Sizes, floorplan and budgets are in the plan.

Ports
-----

Every port is timed against ``clk`` except the ``csr_*`` ports, which are timed
against ``reg_clk``. Inputs are sampled and outputs change only at rising
edges of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - in
     - 1
     - Register-domain reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also forces every clock gate open
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers so that the pins drive the resets
   * - ``scan_in``
     - in
     - 24
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - Scan chain outputs
   * - ``reg_phase``
     - out
     - 1
     - High in the ``clk`` cycle that ends with a rising edge of ``reg_clk``
   * - ``flit_rx_valid``
     - in
     - 1
     - A flit from the link controller is present
   * - ``flit_rx_vc``
     - in
     - 1
     - Virtual channel of the received flit (0 request, 1 response)
   * - ``flit_rx_hdr``
     - in
     - 40
     - Header of the received flit
   * - ``flit_rx_strb``
     - in
     - 32
     - Byte strobes of the received flit (request channel only)
   * - ``flit_rx_data``
     - in
     - 256
     - Data of the received flit
   * - ``flit_rx_credit``
     - out
     - 2
     - One pulse per freed receive buffer entry, bit 0 request and bit 1
       response channel
   * - ``flit_tx_valid``
     - out
     - 1
     - A flit to the link controller is present
   * - ``flit_tx_vc``
     - out
     - 1
     - Virtual channel of the transmitted flit
   * - ``flit_tx_hdr``
     - out
     - 40
     - Header of the transmitted flit
   * - ``flit_tx_strb``
     - out
     - 32
     - Byte strobes of the transmitted flit
   * - ``flit_tx_data``
     - out
     - 256
     - Data of the transmitted flit
   * - ``flit_tx_credit``
     - in
     - 2
     - One pulse per freed controller buffer entry, bit 0 request and bit 1
       response channel
   * - ``flit_ready``
     - out
     - 1
     - Low while the link logic is in reset
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``,
       ``axi_awburst``, ``axi_awatop``
     - in
     - 4, 32, 8, 3, 2, 6
     - AXI5 write address
   * - ``axi_awvalid`` / ``axi_awready``
     - in / out
     - 1
     - Write address handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - in
     - 256, 32, 1
     - Write data
   * - ``axi_wvalid`` / ``axi_wready``
     - in / out
     - 1
     - Write data handshake
   * - ``axi_bid``, ``axi_bresp``
     - out
     - 4, 2
     - Write response
   * - ``axi_bvalid`` / ``axi_bready``
     - out / in
     - 1
     - Write response handshake
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
       ``axi_arburst``
     - in
     - 4, 32, 8, 3, 2
     - Read address
   * - ``axi_arvalid`` / ``axi_arready``
     - in / out
     - 1
     - Read address handshake
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - out
     - 4, 256, 2, 1
     - Read data, also the old value of an atomic
   * - ``axi_rvalid`` / ``axi_rready``
     - out / in
     - 1
     - Read data handshake
   * - ``csr_awaddr``
     - in
     - 8
     - Register write address
   * - ``csr_awvalid`` / ``csr_awready``
     - in / out
     - 1
     - Register write address handshake
   * - ``csr_wdata``, ``csr_wstrb``
     - in
     - 32, 4
     - Register write data
   * - ``csr_wvalid`` / ``csr_wready``
     - in / out
     - 1
     - Register write data handshake
   * - ``csr_bresp``
     - out
     - 2
     - Register write response
   * - ``csr_bvalid`` / ``csr_bready``
     - out / in
     - 1
     - Register write response handshake
   * - ``csr_araddr``
     - in
     - 8
     - Register read address
   * - ``csr_arvalid`` / ``csr_arready``
     - in / out
     - 1
     - Register read address handshake
   * - ``csr_rdata``, ``csr_rresp``
     - out
     - 32, 2
     - Register read data
   * - ``csr_rvalid`` / ``csr_rready``
     - out / in
     - 1
     - Register read data handshake

The AXI5 port has no lock, cache, protection, QoS or user signals, so
exclusive accesses are not supported. No input port reaches an output port
without a register in between.

Response codes are the AXI ones on every interface: 0 OKAY, 2 SLVERR and
3 DECERR. An error response always carries zero data.

Address map
-----------

The socket's synchronization memory is four slices of 32 KB, one per socket.
An AXI5 address is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - [31:17]
     - Must be zero. Any other value gives DECERR for that beat, with no access
   * - [16:15]
     - Socket. ``CTRL.SOCKET_ID`` selects this endpoint's own slice
   * - [14:5]
     - Word index within the slice (1,024 words of 32 bytes)
   * - [4:0]
     - Byte offset within the word

A beat to the own socket goes to the local banks. A beat to any other socket
leaves as a request packet on the flit interface. The destination socket of
every beat of a burst is decided when the burst's address is accepted, with
the ``SOCKET_ID`` of that cycle. Software changes ``SOCKET_ID`` only while
``ENABLE`` is 0 and no AXI5 request is outstanding.

Word index ``i`` is held in bank ``i[1:0] ^ i[3:2] ^ i[5:4] ^ i[7:6] ^ i[9:8]``
at row ``i[9:2]``. The mapping is one to one, so the index is recovered as
``row << 2 | (bank ^ row[1:0] ^ row[3:2] ^ row[5:4] ^ row[7:6])``. For every
power-of-two stride of 1 to 256 words, each group of four accesses that starts
at a multiple of four strides from word 0 touches all four banks. A few values
for checking:

.. list-table::
   :header-rows: 1

   * - Word index
     - Bank
     - Row
   * - 0x000
     - 0
     - 0x00
   * - 0x004
     - 1
     - 0x01
   * - 0x006
     - 3
     - 0x01
   * - 0x155
     - 1
     - 0x55
   * - 0x300
     - 3
     - 0xC0
   * - 0x3FF
     - 3
     - 0xFF

Byte ``b`` of a word is data bit ``8b`` to ``8b+7`` on every 256-bit bus. A
bank word is four 64-bit lanes, one per SRAM, with bytes 0 to 7 in lane 0.

Memory requests
---------------

Each beat of an AXI5 burst, and each request packet from a remote socket,
becomes one request to one word. Requests carry a command, and atomics carry a
function, an operand size and an offset.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - cmd
     - Name
     - Effect and response
   * - 0
     - READ
     - Returns the whole 32-byte word
   * - 1
     - WRITE
     - Writes the bytes whose strobe is set and returns an acknowledge with
       zero data. All strobes zero is legal and changes nothing
   * - 2
     - ATOMIC
     - Applies the function below to the operand bytes and returns the whole
       old word
   * - 3
     - reserved
     - SLVERR, no access. On the flit interface cmd 3 is the reset notice
       (see Core-only reset across the link), which never reaches a bank

Function, size and offset matter only for atomics. The endpoint sends READ and
WRITE requests with function 0, size 0 and the beat's address bits [4:0] as
offset. A receiver ignores these fields in READ and WRITE requests, as it
ignores the data and strobes of a READ.

Atomic operations
-----------------

The atomic functions follow TLAtomicAutomata (rocket-chip, package
``uncore.tilelink2``), with compare-and-swap added from AXI5.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - atop
     - Name
     - AXI5 ``AWATOP``
     - New operand value
   * - 0
     - ADD
     - ``0bTT0000``
     - ``old + operand``, wrapping at the operand size
   * - 1
     - CLR
     - ``0bTT0001``
     - ``old & ~operand``
   * - 2
     - EOR
     - ``0bTT0010``
     - ``old ^ operand``
   * - 3
     - SET
     - ``0bTT0011``
     - ``old | operand``
   * - 4
     - SMAX
     - ``0bTT0100``
     - the larger, compared as signed
   * - 5
     - SMIN
     - ``0bTT0101``
     - the smaller, compared as signed
   * - 6
     - UMAX
     - ``0bTT0110``
     - the larger, compared as unsigned
   * - 7
     - UMIN
     - ``0bTT0111``
     - the smaller, compared as unsigned
   * - 8
     - SWAP
     - ``0b110000``
     - ``operand``
   * - 9
     - CAS
     - ``0b110001``
     - the swap value if ``old`` equals the compare value, else ``old``
   * - 10 to 15
     - reserved
     - none
     - SLVERR, no access

In the ``AWATOP`` column ``TT`` is ``01`` for AtomicStore and ``10`` for
AtomicLoad. The two differ only in their responses. Bit 3 selects big-endian
operation, which is refused.

Operands
~~~~~~~~

``size`` is log2 of the operand width, 0 to 3 for 1 to 8 bytes. ``offset`` is
the byte offset of the operand in the word and must be a multiple of the
operand width. The operand is taken from the data bus at ``offset``, and bytes
of the bus outside the operand are ignored. A misaligned operand gives SLVERR
with no access.

For CAS, ``size`` is the width of the compare value and of the swap value
(the AXI transfer is twice as wide), and ``offset`` is ``AWADDR[4:0]``. The
compare value lies on the bus at ``offset`` and the swap value at
``offset ^ (1 << size)``, both inside one naturally aligned region of twice
the width. The swap value is written at ``offset``.

Logical functions
~~~~~~~~~~~~~~~~~

Each bit of the result is looked up in a 4-entry table, indexed by the operand
bit and the old bit. The table is written as a 4-bit constant whose bit
``2 * operand + old`` is the result.

.. list-table::
   :header-rows: 1

   * - Function
     - Table
     - operand 0, old 0
     - operand 0, old 1
     - operand 1, old 0
     - operand 1, old 1
   * - AND (not reachable from AXI)
     - 0x8
     - 0
     - 0
     - 0
     - 1
   * - SET (OR)
     - 0xE
     - 0
     - 1
     - 1
     - 1
   * - EOR (XOR)
     - 0x6
     - 0
     - 1
     - 1
     - 0
   * - SWAP
     - 0xC
     - 0
     - 0
     - 1
     - 1
   * - CLR
     - 0x2
     - 0
     - 1
     - 0
     - 0

Arithmetic functions
~~~~~~~~~~~~~~~~~~~~

ADD, SMAX, SMIN, UMAX and UMIN work on the operand bytes only. Both the
operand and the old value are masked to the operand bytes and sign-extended
from the operand's top bit to the top of the word, as in TLAtomicAutomata.
Sign extension keeps the order of both signed and unsigned values, so a single
256-bit comparison serves all four min and max functions. The sum of ADD is
written back only within the operand bytes, so it wraps at the operand size
and no carry reaches a neighbouring byte. When the two values are equal, min
and max return that value.

Results
~~~~~~~

Every atomic, and CAS whether it matches or not, returns the whole old word.
Only the operand bytes can change in memory.

Examples, checked by the model's tests:

.. list-table::
   :header-rows: 1

   * - Function
     - Size
     - Offset
     - Old
     - Operand
     - New
   * - SMAX
     - 1 byte
     - 0
     - 0x80
     - 0x7F
     - 0x7F
   * - UMAX
     - 1 byte
     - 0
     - 0x80
     - 0x7F
     - 0x80
   * - ADD
     - 2 bytes
     - 6
     - 0xFFFF
     - 0x0001
     - 0x0000, byte 8 unchanged
   * - CAS
     - 8 bytes
     - 8
     - 0x1122334455667788
     - compare 0x1122334455667789
     - unchanged, old word returned
   * - CAS
     - 4 bytes
     - 4
     - 0xCAFEF00D
     - compare 0xCAFEF00D, swap at offset 0
     - the swap value at offset 4

Writes
~~~~~~

A write whose strobes are all set or all clear within each 64-bit lane writes
those lanes' SRAMs directly. Any other write, and every atomic, is a
read-modify-write and takes a lock on the word. Both kinds give the same
result at the ports.

AXI5 slave
----------

The slave has 4-bit IDs and a 256-bit data bus. ``CTRL.ENABLE`` gates
``axi_awready`` and ``axi_arready`` only. The ready outputs are registered, so
they fall one ``clk`` cycle after ``ENABLE`` falls, and an address can still be
taken in that cycle. Bursts already accepted complete whatever ``ENABLE`` is,
their W beats are always taken, and incoming request packets are served.

Bursts
~~~~~~

INCR bursts of any length (``AxLEN`` 0 to 255) and any size up to the bus
width (``AxSIZE`` 0 to 5) are served. Beat ``k`` of a burst addresses
``start`` for ``k = 0`` and ``align(start, 2^AxSIZE) + k * 2^AxSIZE`` after
that, as in AXI. The same incrementing addresses decide the DECERR beats of a
refused FIXED or WRAP burst. Each beat is one request to the word that holds
its address.

- A write beat writes the bytes set in ``WSTRB``. The slave passes the
  strobes as given, without masking them with the beat's address, so the
  master's strobes decide.
- ``WLAST`` is ignored. ``AWLEN`` alone counts the beats of a write burst.
- A read beat returns the whole 32-byte word, so a narrow read finds its
  bytes on their usual lanes.
- FIXED and WRAP bursts, and ``AxSIZE`` 6 or 7, are answered SLVERR on every
  beat with no access. The write data is still taken.
- A beat whose address has a nonzero bit in [31:17] is answered DECERR with no
  access. The other beats of the burst are served. DECERR takes precedence
  over SLVERR, so it is also the answer for such a beat in a burst that is
  refused for its format.

A read burst returns one R beat per address beat, with ``RLAST`` on the last.
A write burst returns one B after all its beats have completed, with the worst
status of its beats (DECERR over SLVERR over OKAY). Bursts of 256 beats
complete in both directions.

``WREADY`` may wait for the write address of its burst.

Atomics
~~~~~~~

An atomic is a write address with ``AWATOP`` nonzero and one W beat. It is
checked in the following order.

1. An address with a nonzero bit in [31:17] gives DECERR.
2. The following give SLVERR: big-endian (``AWATOP[3]`` set in AtomicStore or
   AtomicLoad), a reserved ``AWATOP`` (``0b11`` with a low part other than
   ``0000`` or ``0001``, or ``0b00`` with a nonzero low part), ``AWLEN`` not
   0, a size outside 1 to 8 bytes (CAS: 2 to 16 bytes), an address not
   aligned to the operand size (CAS: to the compare value's size, half the
   transfer), and a FIXED burst. AtomicCompare accepts INCR and WRAP, because
   AXI asks for WRAP when the compare value lies in the upper half. The other
   atomics accept INCR only.

A rejected atomic makes no access. Its W beats (``AWLEN + 1`` of them) are all
taken, and it returns exactly one B and at most one R beat, as in the table
below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Responses
   * - AtomicStore
     - one B
   * - AtomicLoad, AtomicSwap, AtomicCompare
     - one B and one R beat with ``RID = AWID`` and ``RLAST`` set, carrying
       the old word
   * - rejected AtomicStore
     - one B with the error status
   * - rejected AtomicLoad, AtomicSwap, AtomicCompare, and a reserved
       ``AWATOP`` of the form ``0b11xxxx``
     - one B and one R beat (``RID = AWID``, ``RLAST`` set, zero data), both
       with the error status
   * - a reserved ``AWATOP`` of the form ``0b00xxxx`` (nonzero)
     - one B with the error status, since the master expects no R for it

The order of the B and the R of one atomic is free. The master's ``WSTRB``
for an atomic should mark the operand bytes. The endpoint does not check it,
passes it on unchanged and takes the operand from the address and size.

Response order
~~~~~~~~~~~~~~

Every beat takes an entry in a 128-entry reorder buffer when it is issued.
Beats are issued in order within the write stream (W beats, in AW order) and
within the read stream (AR order), and the two streams interleave. Both
streams share one issue stage, so a beat that waits there for a free entry or
for a credit of its path (the local request port, or a request credit on the
flit interface) holds back the beats of both streams. A burst longer than the
free entries issues its later beats as entries are freed, so it completes
without needing 256 entries at once.

- R beats are returned in order per ``ARID``, and B responses in order per
  ``AWID``. The endpoint returns R beats in issue order across all IDs, and B
  responses in the issue order of their bursts' last beats, which meets the
  per-ID rule. A master must rely on the per-ID order only.
- The order between different IDs, and between reads and writes, is free. R
  and B are returned independently, so neither waits for the other.
- An atomic's R carries ``AWID``. The master must not reuse an atomic's
  ``AWID`` while it is outstanding, as AXI requires, so it meets no order
  rule of its own.

Two requests to one word from this port are performed in their issue order,
whatever their IDs, because the local request path is a single queue to each
bank. A read issued after a write to the same word may overtake it unless the
master waits for the write's B, as in AXI.

Flit interface
--------------

The flit interface carries one flit per cycle in each direction. It has no
ready signal. Flow control is by credits, one per receive buffer entry, kept
separately for the request channel (VC 0) and the response channel (VC 1).
Every packet is one flit.

Credits
~~~~~~~

- The endpoint has 8 receive buffer entries per channel. It pulses
  ``flit_rx_credit[vc]`` once for each entry it frees. A request-channel entry
  is freed when its request enters the remote request path to the banks, or on
  arrival, when the packet is discarded for its epoch, also behind a NOTICE
  that waits. A response-channel entry is freed when its response fills the
  reorder buffer or is discarded, which never waits for anything but a local
  response in the same cycle.
- The link controller sends a flit on a channel only while it holds a credit
  for it. A flit sent without a credit is a protocol error, and the
  endpoint's behaviour after it is not specified. The controller may send on
  a credit from the cycle in which its pulse is on ``flit_rx_credit``, and
  must send within 4 cycles of it to keep one flit per cycle (derived in the
  plan, section Credit loops).
- The endpoint's transmit credit counters are zero after reset. It sends on a
  channel only while it holds a credit for it, and gains one for each pulse of
  ``flit_tx_credit[vc]``. The earliest flit on a returned credit is on
  ``flit_tx_*`` two cycles after the pulse. The counters hold up to 255, so
  the controller's buffer depth, which is its own choice, must not exceed 255
  per channel. The testbench's controller model has 8 entries per channel.
- The two channels have separate buffers and credits, so a channel without
  credits never blocks the other. A shared buffer would deadlock when both
  sides fill it with requests (shown by the flit link model in the note
  "Protocol models").

Transmitter
~~~~~~~~~~~

Request packets (local requests to other sockets) and response packets
(answers to remote requests) share ``flit_tx_*``. Each channel keeps its own
order. The response channel has strict priority: when both channels have a
flit and a credit in one cycle, the response goes first, so responses never
wait for requests. A request packet waits while responses are sent in
consecutive cycles, which happens only while remote requests arrive at one per
cycle. A local request to another socket is packetized only when the
transmitter can take it. Until a request credit arrives it waits in the
packetizer, and the beats behind it wait in the AXI5 slave.

Request packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Header bits
     - Field
     - Content
   * - [1:0]
     - cmd
     - READ, WRITE, ATOMIC or NOTICE (3)
   * - [5:2]
     - atop
     - Atomic function, free for READ and WRITE
   * - [7:6]
     - size
     - Operand size, free for READ and WRITE
   * - [12:8]
     - offset
     - Operand offset (CAS: of the compare value), free for READ and WRITE
   * - [22:13]
     - index
     - Word index within the destination slice
   * - [24:23]
     - destination
     - Destination socket, address bits [16:15]
   * - [26:25]
     - source
     - This endpoint's ``SOCKET_ID``
   * - [33:27]
     - tag
     - The requester's reorder buffer entry, zero in a NOTICE
   * - [36:34]
     - none
     - Zero
   * - [39:37]
     - epoch
     - READ, WRITE and ATOMIC: the destination's epoch as this endpoint last
       learned it. NOTICE: this endpoint's own epoch

The data of a WRITE or ATOMIC packet is the AXI write data beat as received,
with operands on their byte lanes. Its strobes are the beat's ``WSTRB`` as
received, for an atomic too. A READ packet carries zero strobes, and its data
is free. A receiver takes an atomic's operand from offset and size and ignores
its strobes.

Response packets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Header bits
     - Field
     - Content
   * - [1:0]
     - status
     - Response code
   * - [3:2]
     - destination
     - The requester's socket (the request's source field)
   * - [10:4]
     - tag
     - The request's tag, unchanged. Zero in an ACK
   * - [12:11]
     - source
     - This endpoint's ``SOCKET_ID``
   * - [15:13]
     - epoch
     - This endpoint's own epoch
   * - [16]
     - kind
     - 0 for a response, 1 for an ACK
   * - [19:17]
     - notice epoch
     - ACK: the epoch field of the NOTICE it answers. Zero in a response
   * - [39:20]
     - none
     - Zero

The data is the whole word for a READ, the old word for an ATOMIC, and zero for
a WRITE acknowledge, an error, a NOTICE or an ACK. The status of an ACK is
OKAY. The endpoint sends zero strobes in a response
packet and ignores them in one it receives.

Receiving
~~~~~~~~~

An incoming request packet is served from this endpoint's slice whatever its
destination field holds, because the link controller routes by destination.
Its answer goes back as a response packet with the request's source and tag.
Request packets are served whatever ``CTRL.ENABLE`` is. A READ, WRITE or
ATOMIC packet whose epoch field differs from this endpoint's own epoch is
discarded without an answer, and its receive buffer entry is still freed. A
NOTICE is handled as described under Core-only reset across the link.

An incoming response packet (kind 0) completes the reorder buffer entry named
by its tag. It is discarded when that entry is not waiting for a response
from the packet's source socket, when its epoch differs from the epoch last
learned for its source, or while this endpoint still waits for its source
after a reset. An ACK (kind 1) never completes an entry. The receive buffer
entry is freed in every case.

Control and status registers
----------------------------

The registers are 32 bits wide at byte addresses ``csr_*addr[7:0]``. The
decode ignores address bits [1:0]. The register block runs on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 9 13 7 13 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x524D4501
     - Identification
   * - 0x04
     - CTRL
     - RW
     - 0
     - [0] ENABLE, AXI5 requests are accepted only when 1. [5:4] SOCKET_ID,
       the socket that owns this slice, cleared only by a joint reset (both
       resets asserted together). Other bits read 0
   * - 0x08
     - STATUS
     - RO
     - none
     - [0] ``flit_ready``. [1] core reset done (the synchronized ``rst_n`` is
       released). Other bits read 0
   * - 0x10
     - LOCAL_REQS
     - RO
     - 0
     - Requests sent on the local request path to the banks
   * - 0x14
     - REMOTE_REQS
     - RO
     - 0
     - Requests from remote sockets sent on the remote request path to the
       banks
   * - 0x18
     - ATOMICS
     - RO
     - 0
     - Requests with cmd ATOMIC on either path
   * - 0x1C
     - ERRORS
     - RO
     - 0
     - Responses with a status other than OKAY on either response lane

- The counters are 32 bits, wrap, and count in the core domain. Each counts
  the request valids on the two request paths from ``u_link`` to the top's
  ingress queues, or the response valids on the two response lanes, and
  counts an event one ``clk`` cycle after it. They are cleared by the core
  reset and read 0 while it is asserted.
- Errors made in ``u_link`` never reach a lane and are not counted in ERRORS:
  DECERR, the SLVERR of a FIXED or WRAP burst or of ``AxSIZE`` 6 or 7, and
  the SLVERR of a rejected atomic. The SLVERR answers of the banks are
  counted.
- CTRL is written only when ``csr_wstrb[0]`` is set, and then both fields
  are written. Its reserved bits read 0. Writes to RO registers are ignored
  and answered OKAY.
- Any other offset reads 0 with SLVERR, and a write to it is ignored with
  SLVERR.
- Write address and data may arrive in either order or together. One write
  and one read can be in progress at a time, and they complete in either
  order. A read of CTRL in the same ``reg_clk`` cycle as a write to it may
  return the old or the new value.

Clocks and resets
-----------------

``reg_clk`` is ``clk`` divided by two in the top, by a clock gate that opens
for every other ``clk`` cycle, so each ``reg_clk`` rising edge is also a
``clk`` rising edge. ``reg_phase`` tells the AXI4-Lite master, which runs on
``clk``, which ``clk`` edges are ``reg_clk`` edges. Crossings between the two
clocks are timed within one ``clk`` cycle.

Both resets are asserted asynchronously at the pins and pass two-flop
synchronizers on ``clk``. Flops behind them have synchronous resets.
``test_mode`` bypasses the synchronizers. In the core domain an assertion or a
release at the pin reaches the ports within 5 ``clk`` cycles (two synchronizer
stages, the partition's reset register and the port's own register). With
``test_mode`` set, a core reset edge reaches ``flit_ready`` two ``clk`` cycles
sooner. The register domain takes longer, as described below.

In each bank, the payload registers of stage A+1 (the plan, section Bank
pipeline) load only in a cycle with a candidate, which is an entry picked from
the lock table, a replay or a request in the input register. They hold in
every other cycle, so their clock gate stays closed while the bank is idle.

Memory clocks
~~~~~~~~~~~~~

Every clock pin of the SRAM and register-file macros takes its clock through
a clock gate of its own (``rme_clock_gate``), because the macros draw their
power at each clock edge whether or not they are enabled. The gates open only in cycles in
which the macro may be used, and the macro's own enables still choose what
happens at each edge, so every read and write lands on the same edge as with
a free-running clock.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Clock
     - Runs in a ``clk`` cycle in which
   * - SRAM of lane k in a bank
     - the bank writes back an owner whose write lanes include k (cycle A+3),
       or, in any other cycle, the bank has a candidate: an entry picked from
       the lock table, a replay or a request in the input register
   * - read clock of each reorder buffer macro
     - the in-order R return has an allocated entry left to pass (its pointer
       differs from the allocation pointer)
   * - write clock of each reorder buffer macro
     - a local response, or a remote response that passes the epoch check,
       arrives at the reorder buffer

- A macro that is not clocked keeps its contents, and its read data output
  holds the last word it read, exactly as after an edge with its enable low.
  Every stage uses only the word of the macro's most recent read. A bank
  takes it in the cycle after the read, and the reorder buffer keeps it in
  the macro's output while the AXI R channel stalls.
- In scan shift, ``scan_en`` holds every macro clock gate open, so each macro
  sees every shift edge, as do the flops. Its enables then follow the shifted
  state, so scan shift may change the memory contents.
- ``test_mode`` does not act on the macro clock gates. With ``scan_en`` low
  they follow their enables, in capture as in functional operation.

Port timing
~~~~~~~~~~~

Every port budget counts from the mean arrival of the rising ``clk`` edge
over every register of the assembled block, the partitions' registers
included, with each register's arrival taken as the middle of its early and
late arrival. The top's own timing sees only its own registers, so its
clock tree is balanced to bring their mean within 10 ps of the block's at
SS and FF. Flat timing (``make flat-top``) checks both on the final layouts.

Divider
~~~~~~~

- ``reg_clk`` keeps dividing, without a break, through a core-only or a
  register-only reset.
- The divider's phase is reset, with the gate held open so that ``reg_clk``
  runs at the ``clk`` rate, only while both resets are asserted. This gives the
  register domain clock edges during a joint power-up reset. Every ``clk``
  cycle then ends with a ``reg_clk`` edge, so ``reg_phase`` is 1 throughout a
  joint reset. Dividing starts when either reset is released.
- In scan shift, ``scan_en`` holds the gate open and ``reg_clk`` equals ``clk``.

Register-domain reset
~~~~~~~~~~~~~~~~~~~~~

- The divider holds the register-domain reset for at least 4 ``clk`` cycles
  after the synchronizer releases it, and releases it only on a ``clk`` edge
  that is not a ``reg_clk`` edge.
- The reset then passes one ``reg_clk`` register in the register block. That
  register gates ``csr_awready``, ``csr_wready``, ``csr_arready``,
  ``csr_bvalid`` and ``csr_rvalid``, so they fall at the ``reg_clk`` edge at
  which the block enters reset, and they stay low until it leaves.
- The ready outputs rise one ``reg_clk`` cycle after that register releases.
  Counted from the release of ``reg_rst_n`` at the pin, this is the 9th or
  10th ``clk`` edge, depending on the phase, which is the fifth ``reg_clk``
  rising edge. The testbench run ``+test=reset_reg`` checks that the first
  access after a register reset is taken within 4 ``reg_clk`` cycles of its
  valid, and that the readies rise at the fifth ``reg_clk`` edge after the
  release, for pulses of one to four cycles at both phases.
- A reset pulse of any length therefore covers at least two ``reg_clk``
  rising edges. The AXI4-Lite master must wait for its ready inputs after a
  register reset, and an access presented when they first rise is served
  normally.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - What
     - Core reset alone (``rst_n``)
     - Register reset alone (``reg_rst_n``)
   * - Requests in flight
     - Every request inside the endpoint is dropped. AXI5 requests already
       accepted get no response, so the AXI5 master must be reset with the
       core domain, from the assertion of ``rst_n`` until ``flit_ready`` has
       fallen and risen again. Remote requests taken from the flit interface
       get no response packet, and their requesters complete them with SLVERR
       when the reset notice arrives
     - Not affected. Accepted AXI5 bursts complete
   * - Ports that stop
     - ``flit_ready`` low, ``axi_awready``, ``axi_wready`` and
       ``axi_arready`` low, ``axi_bvalid``, ``axi_rvalid``, ``flit_tx_valid``
       and ``flit_rx_credit`` low
     - ``csr_awready``, ``csr_wready`` and ``csr_arready`` low,
       ``csr_bvalid`` and ``csr_rvalid`` low. A register access in progress is
       dropped, so the AXI4-Lite master must be reset with the register
       domain. An assertion of ``reg_rst_n`` reaches the ``csr_*`` readies
       within 6 ``clk`` cycles, and the master stays in reset at least that
       long and until the pin is released
   * - Registers
     - CTRL keeps its value. STATUS reads 0. The counters read 0
     - ENABLE is cleared, so the AXI5 slave stops accepting new addresses
       until software sets it again. SOCKET_ID keeps its value, so that the
       core domain's packets keep their source. ID and STATUS are unchanged,
       and the counters, which are in the core domain, keep counting
   * - Credits
     - Receive and transmit credits restart as below
     - Not affected
   * - ``reg_clk``
     - Keeps dividing
     - Keeps dividing

No port accepts a transfer while the logic behind it is in reset. Around a
core reset the endpoint and the link controller follow these rules.

- The endpoint's receive input takes a flit only while ``flit_ready`` is
  high, so a flit on the pins while it is low is dropped. Flits taken in the
  few cycles between the assertion at the pin and the fall of ``flit_ready``
  are dropped with everything else.
- The controller checks ``flit_ready`` in every cycle in which it sends. It
  zeroes both its credit counts for the endpoint in the first cycle in which
  ``flit_ready`` is low and sends nothing until it is high again.
- While ``flit_ready`` is low the endpoint sends no credit pulses, and the
  controller ignores any it sees.
- When the core reset ends, ``flit_ready`` rises and the endpoint returns its
  whole receive credit. ``flit_rx_credit`` is ``2'b11`` in 8 consecutive
  cycles, starting in the cycle after the first cycle in which ``flit_ready``
  is high.
- When ``flit_ready`` rises the controller returns one credit on
  ``flit_tx_credit`` for each free entry of each of its receive buffers.
  Entries that were freed while ``flit_ready`` was low are counted there and
  not returned a second time.
- A flit sent in the first cycle in which the controller holds a credit, and
  an AXI5 address presented while ``axi_awready`` or ``axi_arready`` first
  rises, are served normally. After a core-only reset the endpoint then sends
  its reset notices, and a beat for another socket waits until that socket has
  answered (see Core-only reset across the link).

Where requests meet
-------------------

The following lists every place where two requests can meet on one address or
resource, with the outcome or a statement that the order is free. Memory
results are always those of some single order of the requests to each word,
in which each request path keeps its own issue order.

Two lanes on one bank
   The top carries local and remote requests on two lanes. Each bank takes at
   most one lane per cycle, and the lanes alternate when both want the same
   bank. Which of two requests on different lanes reaches a bank first is free.

Local and remote requests to one word
   They are performed in their order of arrival at the bank, and each is
   performed exactly once. The order between the lanes is free. A testbench
   checks that the returned old values and the final word agree with the model
   applied in some order that keeps each lane's issue order.

Requests from one path to one bank
   Arrive and are performed in issue order.

Held requests
   A request to a word that is owned by a read-modify-write in flight, or that
   already has held requests, is held in the bank's lock table. Held requests
   to one word are performed in their arrival order. When the owner writes the
   word back, the oldest held request to it is performed next, using the
   written value. A held atomic or partial write becomes the new owner.

Held requests and new requests
   Held requests to words without an owner are accepted before the request in
   the bank's input register, oldest first. The wait of a held request is
   bounded at 16 cycles by the starvation rule of the plan (section Bank
   pipeline), so a full-lane store behind atomics to other words completes.
   While a held request at that bound waits for a slot on its lane, the bank
   accepts nothing else, so responses withheld on lane R can stall lane L in
   that bank. When the lock table is full, a request that would be held waits
   in the input register.

SRAM port
   The four SRAMs of a bank share one address and act as one single-port
   memory. A write-back always has the port at its fixed cycle, and every
   other request is accepted only when the port is free for it. The outcome
   at the ports is the order above, and only the timing changes.

Response lanes
   Each bank keeps one response queue per lane and accepts a request only when
   its lane's queue has a free slot. Between banks the lanes are granted round
   robin. The order of responses from different banks is free.

Reorder buffer
   Local responses are written to the reorder buffer in the cycle after the
   lane delivers them, one per cycle without a stall. Remote responses are
   written only in cycles without a local response, and meanwhile wait in the
   response channel's receive buffer. The order of return to the AXI5 master
   is the per-ID order above.

Flit transmitter
   Shared by request and response packets. A response goes before a request
   that is ready in the same cycle, as described under Transmitter.

Register access
   One write and one read at a time, as described under the registers.

Core-only reset across the link
-------------------------------

A core reset (``rst_n``) of one endpoint while its link controller and its
peers keep running is recovered by a handshake over the flit interface.
Without it, an answer to a request issued before the reset could fill a
reorder buffer entry that has been allocated again, and a peer's request
dropped in the reset would never be answered (flit link model, variant
``link_no_handshake``, in the note "Protocol models").

Epochs
~~~~~~

- Each endpoint keeps a 3-bit epoch of its own and, for each of the four
  sockets, the epoch it last learned for that socket. Both are cleared while
  both resets are asserted together, and are kept through any other reset.
- A core reset during which the register reset was asserted at the same time
  in at least one cycle (after both synchronizers) counts as a joint reset.
  Any other core reset is a core-only reset. The endpoint's own epoch is
  incremented once, at the end of each core-only reset.
- A READ, WRITE or ATOMIC packet carries the destination's epoch as the
  requester last learned it. A response packet carries the responder's own
  epoch.
- After a joint reset every epoch is 0 and no handshake is made. Every
  endpoint of a link must therefore receive the power-on reset, both pins
  asserted together, at the same time as the others, and ``SOCKET_ID`` is
  written after it. A joint reset of one endpoint while its peers run is not
  recovered.
- ``SOCKET_ID`` keeps its value through a register-only reset, so that the
  source fields stay right while the core domain runs on. It must not be
  written while requests are in flight.

Messages
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 46

   * - Packet
     - Channel
     - Sent by
     - When, and what it carries
   * - NOTICE
     - request
     - the endpoint that was reset (A), to each socket other than its own
       ``SOCKET_ID``, and each endpoint that takes a NOTICE with a new epoch,
       in answer to its sender
     - Once after each core-only reset, from the first cycle in which
       ``flit_ready`` is high and a request credit is held, ahead of every
       request of A, and ahead of the next request packet to any socket after
       a NOTICE that it answers. It carries the sender's own epoch. A NOTICE
       owed in answer when a core-only reset comes may be sent after the
       reset's notices, and its receiver takes it as a repeat.
   * - ACK
     - response
     - each peer (B) that takes the NOTICE
     - After the answers to every remote request that B took before the
       NOTICE have left on ``flit_tx_*``. It carries B's own epoch and, as
       notice epoch, the NOTICE's epoch.

The link controller must:

- route every packet, NOTICE and ACK included, by its destination field;
- keep the order of each channel between one source and one destination,
  while the order between the two channels is free;
- keep the two channels independent from end to end, so that a packet of one
  never waits behind a packet of the other;
- discard every flit that it holds for an endpoint, or that is sent to it,
  while that endpoint's ``flit_ready`` is low, and keep the credit rules
  around a core reset given above;
- drop a flit to a socket without an endpoint without holding back others.

The endpoint that was reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- After a core-only reset A waits for each other socket. While it waits for a
  socket it discards every response from that socket and issues no request to
  it. A beat for that socket waits in the issue stage and holds back the beats
  behind it, as a beat without a credit does.
- The notices and the wait after a core-only reset cover every socket other
  than the current ``SOCKET_ID``, so a later change of ``SOCKET_ID`` sends the
  notice to the former own socket and waits for it.
- An ACK from a socket ends the wait for it only while A waits for that socket
  and the ACK's notice epoch equals A's own epoch. Every other ACK is
  discarded. An ACK sets no epoch: the epoch learned for a socket comes only
  from that socket's NOTICEs, because an ACK can overtake an older NOTICE of
  its sender on the other channel.
- A NOTICE from a socket with a new epoch also ends the wait for it, as below.
- A serves requests from the first cycle in which ``flit_ready`` is high. A
  request whose epoch field differs from A's own epoch was issued before its
  sender took the NOTICE, and is discarded without an answer.

A peer
~~~~~~

- A NOTICE acts only when it reaches the head of B's request receive buffer.
  If its epoch differs from the one B has learned for A, B, in that one cycle,
  completes with SLVERR, and zero data for a read, every reorder buffer entry
  that waits for a response from A, records the NOTICE's epoch as A's, and
  ends its own wait for A if it waits. No beat to A is issued in that cycle.
  B also sends A a NOTICE of its own, with B's epoch, since A may have missed
  B's last one in its reset. B does not wait for A because of it. If the
  epochs are equal, the NOTICE answers one of B's or repeats one that B has
  taken, and none of this is done.
- The epoch of a request is fixed when its beat takes its reorder buffer
  entry. A packet of an entry that the NOTICE completed and that has not left
  yet is still sent, with the old epoch, and A discards it.
- In either case B then takes no further request packet until the answers to
  every remote request that it took earlier have left on ``flit_tx_*``. It
  then sends the ACK and frees the NOTICE's receive buffer entry.
- A response from A whose epoch differs from the one B has recorded for A is
  discarded.

Why the order holds
~~~~~~~~~~~~~~~~~~~

- A's requests from before its reset travel ahead of the NOTICE on A's
  request channel, so B answers them before it sends the ACK, and they reach
  A ahead of the ACK, while A still discards. A sends its first request to B
  after the ACK, so every response that A takes afterwards answers a request
  of the new epoch.
- B's requests to A that A dropped in its reset are completed with SLVERR at
  the NOTICE. Requests that B issued before it took the NOTICE carry A's old
  epoch, so A answers none of them after its reset. Answers that A sent before
  its reset and that arrive after the NOTICE carry A's old epoch and are
  discarded by B, so no entry that the NOTICE completed is filled again.
- A second reset of A during the handshake moves A's epoch on and sends a new
  NOTICE. The ACK to the first NOTICE is then discarded by the controller or
  by A, and B's second sweep completes with SLVERR the requests that B issued
  to A between the two.
- When B is reset while A waits for it, A's NOTICE may be lost. B then sends
  its own NOTICE, which ends A's wait, and B's answers from before its reset
  carry B's old epoch and are discarded. When B's NOTICE is lost in A's reset
  instead, B answers A's NOTICE with one of its own, from which A learns B's
  new epoch.
- Two endpoints reset together each take the other's NOTICE and answer it.
  An ACK from B can reach A before B's NOTICE, since they travel on
  different channels. Had the ACK set B's epoch at A, B's NOTICE would then
  have completed with SLVERR requests that B answers (found by the flit link
  model, variants ``link_core_only_reset`` and ``link_notice_known_epoch``).

Limits
~~~~~~

- Epochs repeat after 8 core-only resets of one endpoint. A packet sent
  before a core-only reset must therefore have left the link before the same
  endpoint has been reset 8 more times.
- A request to a socket that never takes the NOTICE (absent, or held in
  reset) waits for ever and holds back the beats behind it. The master must
  not address such a socket.
- While B waits for the end of the remote requests ahead of a NOTICE, remote
  requests of every source wait in its receive buffer. The answers of B's
  requests to A that were in flight at the NOTICE are SLVERR, also where A
  had answered before its reset and the answer is still on its way.
- The SLVERR answers of the NOTICE are made in ``u_link`` and are not counted
  in ERRORS. No register shows that the endpoint waits for a socket.
- Memory results keep the rule of some single order per word, but a request
  that completes with SLVERR at a NOTICE may still have been performed by A
  before its reset.
