from dataclasses import dataclass

# SIZES
WORD_BYTES = 32
WORD_BITS = 8 * WORD_BYTES
WORD_MASK = (1 << WORD_BITS) - 1
INDEX_BITS = 10
WORDS = 1 << INDEX_BITS
BANKS = 4
ROWS = 256
LANE_BYTES = 8

# COMMANDS
CMD_READ = 0
CMD_WRITE = 1
CMD_ATOMIC = 2

# ATOMIC FUNCTIONS
ATOP_ADD = 0
ATOP_CLR = 1
ATOP_EOR = 2
ATOP_SET = 3
ATOP_SMAX = 4
ATOP_SMIN = 5
ATOP_UMAX = 6
ATOP_UMIN = 7
ATOP_SWAP = 8
ATOP_CAS = 9
ATOP_NAMES = ("ADD", "CLR", "EOR", "SET", "SMAX", "SMIN", "UMAX", "UMIN", "SWAP", "CAS")

# RESPONSE STATUS
RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

# Truth tables indexed by {operand bit, old bit}, as in TLAtomicAutomata.
# AND is not reachable from AXI and is kept for the table's sake.
LUT_AND = 0x8
LUT_BY_ATOP = {
    ATOP_CLR: 0x2,
    ATOP_SET: 0xE,
    ATOP_EOR: 0x6,
    ATOP_SWAP: 0xC,
}

# Arithmetic selectors (adder, unsigned, take_max) in the order of
# TLAtomicAutomata's param bits 2, 1 and 0.
ARITH_BY_ATOP = {
    ATOP_ADD: (True, False, False),
    ATOP_SMAX: (False, False, True),
    ATOP_SMIN: (False, False, False),
    ATOP_UMAX: (False, True, True),
    ATOP_UMIN: (False, True, False),
}


# ADDRESS MAP

def bank_of(index):
    bank = 0
    for pair in range(INDEX_BITS // 2):
        bank ^= (index >> (2 * pair)) & 3
    return bank


def row_of(index):
    return (index >> 2) & (ROWS - 1)


def index_of(bank, row):
    low = bank
    for pair in range(4):
        low ^= (row >> (2 * pair)) & 3
    return (row << 2) | low


@dataclass(frozen=True)
class Decoded:
    status: int
    socket: int
    index: int
    offset: int


def decode_address(address):
    if address >> 17:
        return Decoded(RESP_DECERR, 0, 0, 0)
    return Decoded(RESP_OKAY, (address >> 15) & 3, (address >> 5) & (WORDS - 1), address & 31)


def beat_addresses(address, length, size, burst):
    """Byte address of every beat of an AXI burst, or None for FIXED and WRAP."""
    if burst != 1 or size > 5:
        return None
    step = 1 << size
    aligned = address & ~(step - 1)
    return [address] + [aligned + beat * step for beat in range(1, length + 1)]


# BYTE FIELDS

def field(word, offset, count):
    return (word >> (8 * offset)) & ((1 << (8 * count)) - 1)


def place(word, offset, count, value):
    mask = ((1 << (8 * count)) - 1) << (8 * offset)
    return (word & ~mask) | ((value << (8 * offset)) & mask)


def byte_mask(offset, count):
    return ((1 << count) - 1) << offset


def wide(mask):
    result = 0
    for byte in range(WORD_BYTES):
        if (mask >> byte) & 1:
            result |= 0xFF << (8 * byte)
    return result


def left_or(value, bits):
    result = 0
    seen = 0
    for bit in range(bits):
        seen |= (value >> bit) & 1
        result |= seen << bit
    return result


# ATOMIC UNIT

def logical(lut, operand, old):
    result = 0
    for bit in range(WORD_BITS):
        select = (((operand >> bit) & 1) << 1) | ((old >> bit) & 1)
        result |= ((lut >> select) & 1) << bit
    return result


def sign_extend(data, mask):
    # The operand's top byte is the masked byte whose upper neighbour is not
    # masked; its sign bit fills every byte above the operand.
    top = mask & ~(mask >> 1)
    sign_bits = 0
    for byte in range(WORD_BYTES):
        sign_bits |= ((data >> (8 * byte + 7)) & 1) << byte
    moved = ((sign_bits & top) << 1) & ((1 << WORD_BYTES) - 1)
    return (data & wide(mask)) | wide(left_or(moved, WORD_BYTES))


def arithmetic(adder, unsigned, take_max, operand, old, mask):
    operand_ext = sign_extend(operand, mask)
    old_ext = sign_extend(old, mask)
    addend = old_ext if adder else ~old_ext & WORD_MASK
    total = (operand_ext + addend) & WORD_MASK
    if adder:
        return total
    high = WORD_BITS - 1
    operand_high = (operand_ext >> high) & 1
    if operand_high == (old_ext >> high) & 1:
        operand_bigger = not ((total >> high) & 1)
    else:
        operand_bigger = unsigned == bool(operand_high)
    return operand if take_max == operand_bigger else old


def operand_ok(atop, size, offset):
    if atop > ATOP_CAS or size > 3 or offset >= WORD_BYTES:
        return False
    return offset % (1 << size) == 0


def atomic(old, bus, atop, size, offset):
    """Returns (status, new word). The response always carries the old word."""
    if not operand_ok(atop, size, offset):
        return RESP_SLVERR, old
    count = 1 << size
    mask = byte_mask(offset, count)

    if atop == ATOP_CAS:
        compare = field(bus, offset, count)
        swap = field(bus, offset ^ count, count)
        if field(old, offset, count) == compare:
            return RESP_OKAY, place(old, offset, count, swap)
        return RESP_OKAY, old

    if atop in LUT_BY_ATOP:
        result = logical(LUT_BY_ATOP[atop], bus, old)
    else:
        result = arithmetic(*ARITH_BY_ATOP[atop], bus, old, mask)
    merge = wide(mask)
    return RESP_OKAY, (old & ~merge) | (result & merge)


def write(old, data, strobes):
    merge = wide(strobes)
    return (old & ~merge) | (data & merge)


def is_lane_write(strobes):
    """True when every 64-bit lane is written whole or not at all."""
    for lane in range(WORD_BYTES // LANE_BYTES):
        bits = (strobes >> (LANE_BYTES * lane)) & 0xFF
        if bits not in (0, 0xFF):
            return False
    return True


# AXI ATOMIC DECODE

@dataclass(frozen=True)
class AtomicRequest:
    status: int
    atop: int
    size: int
    offset: int
    read_response: bool


def decode_awatop(awatop, awsize, awaddr, awlen, awburst):
    """Maps an AXI5 atomic write address to the bank's encoding."""
    kind = awatop >> 4
    offset = awaddr & 31
    read_response = kind != 1
    if kind == 0:
        raise ValueError("not an atomic")

    # An address outside the map is the worst status and wins over SLVERR.
    if decode_address(awaddr).status != RESP_OKAY:
        return AtomicRequest(RESP_DECERR, 0, 0, offset, read_response)
    error = AtomicRequest(RESP_SLVERR, 0, 0, offset, read_response)

    if kind == 3:
        if awatop == 0b110000:
            atop, size = ATOP_SWAP, awsize
        elif awatop == 0b110001:
            atop, size = ATOP_CAS, awsize - 1
        else:
            return error
    else:
        if (awatop >> 3) & 1:
            return error
        atop, size = awatop & 7, awsize

    # AtomicCompare with its compare value in the upper half is a WRAP burst
    # in AXI, so CAS accepts WRAP as well as INCR.
    burst_ok = awburst == 1 or (atop == ATOP_CAS and awburst == 2)
    if awlen != 0 or not burst_ok or not 0 <= size <= 3:
        return error
    if not operand_ok(atop, size, offset):
        return error
    return AtomicRequest(RESP_OKAY, atop, size, offset, read_response)


# SLICE

class Slice:
    """The 32 KB slice, stored by bank and row as the SRAMs hold it."""

    def __init__(self):
        self.banks = [[0] * ROWS for _ in range(BANKS)]

    def load(self, index):
        return self.banks[bank_of(index)][row_of(index)]

    def store(self, index, word):
        self.banks[bank_of(index)][row_of(index)] = word & WORD_MASK

    def request(self, cmd, index, data=0, strobes=0, atop=0, size=0, offset=0):
        """Applies one bank request; returns (status, response data)."""
        old = self.load(index)
        if cmd == CMD_READ:
            return RESP_OKAY, old
        if cmd == CMD_WRITE:
            self.store(index, write(old, data, strobes))
            return RESP_OKAY, 0
        if cmd == CMD_ATOMIC:
            status, new = atomic(old, data, atop, size, offset)
            if status != RESP_OKAY:
                return status, 0
            self.store(index, new)
            return RESP_OKAY, old
        return RESP_SLVERR, 0


# FLIT HEADERS

SOCKETS = 4
EPOCHS = 8
CMD_NOTICE = 3
KIND_RESPONSE = 0
KIND_ACK = 1

# (field, low bit, width); bits not listed are zero
REQUEST_FIELDS = (
    ("cmd", 0, 2),
    ("atop", 2, 4),
    ("size", 6, 2),
    ("offset", 8, 5),
    ("index", 13, 10),
    ("destination", 23, 2),
    ("source", 25, 2),
    ("tag", 27, 7),
    ("epoch", 37, 3),
)
RESPONSE_FIELDS = (
    ("status", 0, 2),
    ("destination", 2, 2),
    ("tag", 4, 7),
    ("source", 11, 2),
    ("epoch", 13, 3),
    ("kind", 16, 1),
    ("notice_epoch", 17, 3),
)
HEADER_BITS = 40


def pack(fields, **values):
    header = 0
    for name, low, width in fields:
        value = values.pop(name, 0)
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} {value} does not fit {width} bits")
        header |= value << low
    if values:
        raise ValueError(f"no field {', '.join(values)}")
    return header


def unpack(fields, header):
    used = 0
    values = {}
    for name, low, width in fields:
        values[name] = (header >> low) & ((1 << width) - 1)
        used |= ((1 << width) - 1) << low
    if header & ~used or header >> HEADER_BITS:
        raise ValueError(f"header {header:#x} sets a reserved bit")
    return values


def pack_request(**values):
    return pack(REQUEST_FIELDS, **values)


def unpack_request(header):
    return unpack(REQUEST_FIELDS, header)


def pack_response(**values):
    return pack(RESPONSE_FIELDS, **values)


def unpack_response(header):
    return unpack(RESPONSE_FIELDS, header)


# CORE-ONLY RESET HANDSHAKE

# The NOTICE rule here is the one proposed in the note "Protocol models":
# only a NOTICE sets the epoch learned for its source, a NOTICE of the epoch
# already learned is only acknowledged, and one that takes effect is answered
# with a NOTICE of the receiver's own epoch.
class LinkEndpoint:
    """Epochs, waits and ROB entries of one endpoint, at the level of packets."""

    def __init__(self, socket):
        self.socket = socket
        self.epoch = 0
        self.learned = [0] * SOCKETS
        self.waiting = set()
        self.rob = {}  # tag: destination of a request waiting for its response

    def others(self):
        return [socket for socket in range(SOCKETS) if socket != self.socket]

    def notice(self, destination):
        return pack_request(cmd=CMD_NOTICE, destination=destination, source=self.socket, epoch=self.epoch)

    def core_reset(self):
        """Drops every request and returns the NOTICE packets, one per other socket."""
        self.rob.clear()
        self.epoch = (self.epoch + 1) % EPOCHS
        self.waiting = set(self.others())
        return [self.notice(socket) for socket in self.others()]

    def can_issue(self, destination):
        return destination not in self.waiting

    def issue(self, tag, destination, cmd=CMD_READ, index=0):
        if not self.can_issue(destination):
            raise ValueError(f"socket {destination} has not answered the NOTICE")
        if tag in self.rob:
            raise ValueError(f"ROB entry {tag} is in use")
        self.rob[tag] = destination
        return pack_request(cmd=cmd, index=index, destination=destination, source=self.socket,
                            tag=tag, epoch=self.learned[destination])

    def answer(self, request, status=RESP_OKAY):
        fields = unpack_request(request)
        return pack_response(status=status, destination=fields["source"], tag=fields["tag"],
                             source=self.socket, epoch=self.epoch, kind=KIND_RESPONSE)

    def acknowledge(self, notice):
        """The ACK, sent once every request taken before the NOTICE has been answered."""
        fields = unpack_request(notice)
        return pack_response(destination=fields["source"], source=self.socket, epoch=self.epoch,
                             kind=KIND_ACK, notice_epoch=fields["epoch"])

    def take_request(self, request):
        """Returns "serve" or "discard" for a request, and for a NOTICE the
        tags completed with SLVERR and the NOTICE to send back, or None."""
        fields = unpack_request(request)
        source = fields["source"]
        if fields["cmd"] != CMD_NOTICE:
            return "serve" if fields["epoch"] == self.epoch else "discard"
        if fields["epoch"] == self.learned[source]:
            return [], None
        swept = sorted(tag for tag, destination in self.rob.items() if destination == source)
        for tag in swept:
            del self.rob[tag]
        self.learned[source] = fields["epoch"]
        self.waiting.discard(source)
        return swept, self.notice(source)

    def take_response(self, response):
        """Returns "fill", "discard" or "ack"."""
        fields = unpack_response(response)
        source = fields["source"]
        if fields["kind"] == KIND_ACK:
            if source in self.waiting and fields["notice_epoch"] == self.epoch:
                self.waiting.discard(source)
                return "ack"
            return "discard"
        if source in self.waiting or fields["epoch"] != self.learned[source]:
            return "discard"
        if fields["tag"] not in self.rob:
            return "discard"
        del self.rob[fields["tag"]]
        return "fill"
