#!/usr/bin/env python3
import random
import sys
from pathlib import Path

import rme_model as rme

vector_path = Path(__file__).resolve().parent.parent / "tests" / "cases" / "atomic_vectors.hex"


def word_with(offset, count, value, fill=0):
    return rme.place(fill, offset, count, value)


def run(atop, size, offset, old_value, operand, swap=0, fill_old=0, fill_bus=0):
    count = 1 << size
    old = word_with(offset, count, old_value, fill_old)
    bus = word_with(offset, count, operand, fill_bus)
    if atop == rme.ATOP_CAS:
        bus = rme.place(bus, offset ^ count, count, swap)
    status, new = rme.atomic(old, bus, atop, size, offset)
    assert status == rme.RESP_OKAY
    assert rme.place(new, offset, count, 0) == rme.place(old, offset, count, 0), "bytes outside the operand changed"
    return rme.field(new, offset, count)


# Plain integer arithmetic on the operand alone, without the beat-wide masking
# that the model shares with the hardware.
def oracle(atop, size, old_value, operand, swap=0):
    bits = 8 << size
    limit = 1 << bits

    def signed(value):
        return value - limit if value >> (bits - 1) else value

    if atop == rme.ATOP_ADD:
        return (old_value + operand) % limit
    if atop == rme.ATOP_CLR:
        return old_value & ~operand & (limit - 1)
    if atop == rme.ATOP_EOR:
        return old_value ^ operand
    if atop == rme.ATOP_SET:
        return old_value | operand
    if atop == rme.ATOP_SMAX:
        return max(old_value, operand, key=signed)
    if atop == rme.ATOP_SMIN:
        return min(old_value, operand, key=signed)
    if atop == rme.ATOP_UMAX:
        return max(old_value, operand)
    if atop == rme.ATOP_UMIN:
        return min(old_value, operand)
    if atop == rme.ATOP_SWAP:
        return operand
    if atop == rme.ATOP_CAS:
        return swap if old_value == operand else old_value
    raise ValueError(atop)


# HAND-COMPUTED VALUES

def test_truth_tables():
    # rows: (operand bit, old bit) = 00, 01, 10, 11
    expected = {
        rme.ATOP_CLR: (0, 1, 0, 0),
        rme.ATOP_SET: (0, 1, 1, 1),
        rme.ATOP_EOR: (0, 1, 1, 0),
        rme.ATOP_SWAP: (0, 0, 1, 1),
    }
    for atop, outputs in expected.items():
        for select, output in enumerate(outputs):
            operand, old = select >> 1, select & 1
            assert run(atop, 0, 5, old, operand) == output, (rme.ATOP_NAMES[atop], operand, old)
    for select, output in enumerate((0, 0, 0, 1)):
        assert rme.logical(rme.LUT_AND, select >> 1, select & 1) & 1 == output


def test_logical_values():
    assert run(rme.ATOP_CLR, 0, 0, 0xF0, 0x30) == 0xC0
    assert run(rme.ATOP_EOR, 0, 0, 0xF0, 0x3C) == 0xCC
    assert run(rme.ATOP_SET, 0, 0, 0xF0, 0x0F) == 0xFF
    assert run(rme.ATOP_SWAP, 2, 12, 0x12345678, 0x9ABCDEF0) == 0x9ABCDEF0
    assert run(rme.ATOP_CLR, 3, 24, 0xFFFFFFFFFFFFFFFF, 0x00FF00FF00FF00FF) == 0xFF00FF00FF00FF00


def test_min_max_one_byte():
    # old 0x80 is -128 signed and 128 unsigned; operand 0x7F is 127 either way
    assert run(rme.ATOP_SMAX, 0, 0, 0x80, 0x7F) == 0x7F
    assert run(rme.ATOP_SMIN, 0, 0, 0x80, 0x7F) == 0x80
    assert run(rme.ATOP_UMAX, 0, 0, 0x80, 0x7F) == 0x80
    assert run(rme.ATOP_UMIN, 0, 0, 0x80, 0x7F) == 0x7F
    assert run(rme.ATOP_SMAX, 0, 31, 0x80, 0x7F) == 0x7F
    assert run(rme.ATOP_UMIN, 0, 31, 0x80, 0x7F) == 0x7F


def test_min_max_wider():
    assert run(rme.ATOP_SMIN, 1, 2, 0x0001, 0xFFFF) == 0xFFFF
    assert run(rme.ATOP_UMIN, 1, 2, 0x0001, 0xFFFF) == 0x0001
    assert run(rme.ATOP_SMAX, 2, 4, 0x80000000, 0xFFFFFFFF) == 0xFFFFFFFF
    assert run(rme.ATOP_SMAX, 3, 24, 0x8000000000000000, 0x7FFFFFFFFFFFFFFF) == 0x7FFFFFFFFFFFFFFF
    assert run(rme.ATOP_UMAX, 3, 24, 0x8000000000000000, 0x7FFFFFFFFFFFFFFF) == 0x8000000000000000
    assert run(rme.ATOP_SMAX, 3, 0, 0x8000000000000000, 0x7FFFFFFFFFFFFFFF) == 0x7FFFFFFFFFFFFFFF

    # the neighbour bytes must not take part in the comparison
    assert run(rme.ATOP_SMAX, 0, 8, 0x01, 0x02, fill_old=(1 << 256) - 1, fill_bus=0) == 0x02
    assert run(rme.ATOP_UMIN, 1, 6, 0x1234, 0x1233, fill_old=0, fill_bus=(1 << 256) - 1) == 0x1233


def test_add_wraps():
    assert run(rme.ATOP_ADD, 1, 0, 0xFFFF, 0x0003) == 0x0002
    assert run(rme.ATOP_ADD, 1, 6, 0xFFFF, 0x0001, fill_old=0xAA << 64) == 0x0000
    assert run(rme.ATOP_ADD, 0, 31, 0xFF, 0x01) == 0x00
    assert run(rme.ATOP_ADD, 2, 28, 0x7FFFFFFF, 0x00000001) == 0x80000000
    assert run(rme.ATOP_ADD, 3, 8, 0xFFFFFFFFFFFFFFFF, 0xFFFFFFFFFFFFFFFF) == 0xFFFFFFFFFFFFFFFE

    old = word_with(6, 2, 0xFFFF, 0xAA << 64)
    _, new = rme.atomic(old, word_with(6, 2, 1), rme.ATOP_ADD, 1, 6)
    assert new == 0xAA << 64, "carry left the operand"


def test_compare_and_swap():
    # hit, 4 bytes: compare at offset 4, swap value at offset 0
    old = word_with(4, 4, 0xCAFEF00D)
    bus = word_with(4, 4, 0xCAFEF00D) | 0x11223344
    status, new = rme.atomic(old, bus, rme.ATOP_CAS, 2, 4)
    assert status == rme.RESP_OKAY
    assert new == word_with(4, 4, 0x11223344)

    # miss, 8 bytes in lane 1: memory unchanged
    old = word_with(8, 8, 0x1122334455667788, 0x5A)
    bus = word_with(8, 8, 0x1122334455667789) | word_with(0, 8, 0xDEADBEEFDEADBEEF)
    status, new = rme.atomic(old, bus, rme.ATOP_CAS, 3, 8)
    assert status == rme.RESP_OKAY and new == old

    # hit, 1 byte at the top of the word: swap byte at offset 30
    old = word_with(31, 1, 0x80)
    bus = word_with(31, 1, 0x80) | word_with(30, 1, 0x7E)
    assert rme.atomic(old, bus, rme.ATOP_CAS, 0, 31)[1] == word_with(31, 1, 0x7E)


def test_errors_leave_memory():
    old = 0x1234
    assert rme.atomic(old, 0, rme.ATOP_ADD, 2, 2) == (rme.RESP_SLVERR, old)
    assert rme.atomic(old, 0, rme.ATOP_CAS, 3, 4) == (rme.RESP_SLVERR, old)
    assert rme.atomic(old, 0, 10, 0, 0) == (rme.RESP_SLVERR, old)
    assert rme.atomic(old, 0, 15, 0, 0) == (rme.RESP_SLVERR, old)
    memory = rme.Slice()
    memory.store(7, old)
    assert memory.request(3, 7) == (rme.RESP_SLVERR, 0)
    assert memory.request(rme.CMD_ATOMIC, 7, atop=rme.ATOP_ADD, size=3, offset=4) == (rme.RESP_SLVERR, 0)
    assert memory.load(7) == old


# ADDRESS MAP

def test_bank_mapping():
    assert rme.bank_of(0) == 0
    assert rme.bank_of(1) == 1
    assert rme.bank_of(4) == 1
    assert rme.bank_of(6) == 3
    assert rme.bank_of(0x155) == 1
    assert rme.bank_of(0x3FF) == 3
    assert rme.bank_of(0x300) == 3
    assert rme.bank_of(0x3C0) == 0
    assert rme.row_of(0x3FF) == 0xFF
    assert rme.row_of(0x155) == 0x55

    places = {(rme.bank_of(index), rme.row_of(index)) for index in range(rme.WORDS)}
    assert len(places) == rme.WORDS
    for index in range(rme.WORDS):
        assert rme.index_of(rme.bank_of(index), rme.row_of(index)) == index


def test_strides_spread():
    for power in range(9):
        stride = 1 << power
        indices = list(range(0, rme.WORDS, stride))
        for start in range(0, len(indices) - 3, 4):
            banks = {rme.bank_of(index) for index in indices[start:start + 4]}
            assert banks == {0, 1, 2, 3}, (stride, start)
    assert [rme.bank_of(index) for index in (0, 128, 256, 384)] == [0, 2, 1, 3]


def test_address_decode():
    assert rme.decode_address(0x00018020) == rme.Decoded(rme.RESP_OKAY, 3, 1, 0)
    assert rme.decode_address(0x00007FFF) == rme.Decoded(rme.RESP_OKAY, 0, 0x3FF, 31)
    assert rme.decode_address(0x0000A0C7) == rme.Decoded(rme.RESP_OKAY, 1, 0x106, 7)
    assert rme.decode_address(0x00020000).status == rme.RESP_DECERR
    assert rme.decode_address(0x80000000).status == rme.RESP_DECERR


def test_bursts():
    assert rme.beat_addresses(0x1000, 2, 5, 1) == [0x1000, 0x1020, 0x1040]
    assert rme.beat_addresses(0x1003, 2, 2, 1) == [0x1003, 0x1004, 0x1008]
    assert rme.beat_addresses(0x101C, 1, 3, 1) == [0x101C, 0x1020]
    assert rme.beat_addresses(0x1000, 3, 5, 0) is None
    assert rme.beat_addresses(0x1000, 3, 5, 2) is None


def test_awatop_decode():
    decoded = rme.decode_awatop(0b100000, 3, 0x8, 0, 1)
    assert (decoded.status, decoded.atop, decoded.size, decoded.read_response) == (rme.RESP_OKAY, rme.ATOP_ADD, 3, True)
    decoded = rme.decode_awatop(0b010111, 0, 0x1F, 0, 1)
    assert (decoded.status, decoded.atop, decoded.offset, decoded.read_response) == (rme.RESP_OKAY, rme.ATOP_UMIN, 31, False)
    assert rme.decode_awatop(0b110000, 2, 0x4, 0, 1).atop == rme.ATOP_SWAP

    decoded = rme.decode_awatop(0b110001, 4, 0x18, 0, 1)
    assert (decoded.status, decoded.atop, decoded.size) == (rme.RESP_OKAY, rme.ATOP_CAS, 3)
    assert rme.decode_awatop(0b110001, 1, 0x3, 0, 2).status == rme.RESP_OKAY

    assert rme.decode_awatop(0b101000, 0, 0, 0, 1).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b110010, 0, 0, 0, 1).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b110001, 0, 0, 0, 1).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b110001, 5, 0, 0, 1).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b100000, 4, 0, 0, 1).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b100000, 2, 0x2, 0, 1).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b100000, 2, 0x0, 1, 1).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b100000, 2, 0x0, 0, 2).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b100000, 2, 0x0, 0, 0).status == rme.RESP_SLVERR
    assert rme.decode_awatop(0b100000, 2, 0x20000, 0, 1).status == rme.RESP_DECERR
    assert rme.decode_awatop(0b101000, 2, 0x20000, 0, 1).status == rme.RESP_DECERR


# WRITES AND THE SLICE

def test_writes():
    assert rme.is_lane_write(0xFFFFFFFF)
    assert rme.is_lane_write(0xFF0000FF)
    assert rme.is_lane_write(0)
    assert not rme.is_lane_write(0x0000FFFF0)
    assert not rme.is_lane_write(0x1)

    ones = (1 << 256) - 1
    written = rme.place(ones, 0, 1, 0x34)
    memory = rme.Slice()
    memory.store(9, ones)
    assert memory.request(rme.CMD_WRITE, 9, data=0x1234, strobes=0x1) == (rme.RESP_OKAY, 0)
    assert memory.load(9) == written
    assert memory.request(rme.CMD_WRITE, 9, data=0, strobes=0) == (rme.RESP_OKAY, 0)
    assert memory.request(rme.CMD_READ, 9) == (rme.RESP_OKAY, written)

    increment = dict(data=word_with(0, 1, 1), atop=rme.ATOP_ADD, size=0, offset=0)
    assert memory.request(rme.CMD_ATOMIC, 9, **increment) == (rme.RESP_OKAY, written)
    assert memory.load(9) == rme.place(ones, 0, 1, 0x35)


# RANDOM AGAINST THE ORACLE

def test_random_against_oracle():
    rng = random.Random(7)
    for _ in range(4000):
        atop = rng.randrange(10)
        size = rng.randrange(4)
        count = 1 << size
        offset = rng.randrange(32 >> size) << size
        bits = 8 << size
        old_value = rng.getrandbits(bits)
        operand = old_value if atop == rme.ATOP_CAS and rng.getrandbits(1) else rng.getrandbits(bits)
        swap = rng.getrandbits(bits)
        old = rme.place(rng.getrandbits(256), offset, count, old_value)
        bus = rme.place(rng.getrandbits(256), offset, count, operand)
        if atop == rme.ATOP_CAS:
            bus = rme.place(bus, offset ^ count, count, swap)
        status, new = rme.atomic(old, bus, atop, size, offset)
        assert status == rme.RESP_OKAY
        assert rme.place(new, offset, count, 0) == rme.place(old, offset, count, 0)
        assert rme.field(new, offset, count) == oracle(atop, size, old_value, operand, swap), (atop, size, offset)


# GENERATED VECTORS

def test_vector_file():
    lines = vector_path.read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py", "missing generator line"
    words = []
    for number, line in enumerate(lines[1:], start=2):
        assert len(line) == 64, f"line {number}: {len(line)} digits"
        words.append(int(line, 16))
    assert words[-1] == 1 << 255, "no terminator"
    assert (len(words) - 1) % 4 == 0, "incomplete vector"

    seen = set()
    for first in range(0, len(words) - 1, 4):
        command, old, bus, new = words[first:first + 4]
        assert command >> 255 == 0 and command & ~0x1F3F == 0, f"control word {first}"
        atop, size, offset = command & 0xF, (command >> 4) & 3, (command >> 8) & 0x1F
        count = 1 << size
        old_value = rme.field(old, offset, count)
        operand = rme.field(bus, offset, count)
        swap = rme.field(bus, offset ^ count, count) if atop == rme.ATOP_CAS else 0
        expected = rme.place(old, offset, count, oracle(atop, size, old_value, operand, swap))
        assert new == expected, f"vector {first // 4}"
        kind = "hit" if atop == rme.ATOP_CAS and old_value == operand else "other"
        seen.add((atop, size, offset == 0, offset + count == 32, kind))
    count = (len(words) - 1) // 4
    assert 200 <= count <= 1000, count
    for atop in range(10):
        for size in range(4):
            here = [key for key in seen if key[:2] == (atop, size)]
            assert any(key[2] for key in here), f"{rme.ATOP_NAMES[atop]} size {size}: no vector at offset 0"
            assert any(key[3] for key in here), f"{rme.ATOP_NAMES[atop]} size {size}: no vector at the top"
            if atop == rme.ATOP_CAS:
                assert {key[4] for key in here} == {"hit", "other"}, f"CAS size {size}: no hit and miss"


# FLIT HEADERS

def test_request_header():
    header = rme.pack_request(cmd=rme.CMD_ATOMIC, atop=rme.ATOP_CAS, size=3, offset=24, index=0x3FF,
                              destination=2, source=1, tag=127, epoch=5)
    assert header == 0xA3FB7FF8E6
    assert rme.unpack_request(header)["epoch"] == 5
    assert rme.unpack_request(header)["tag"] == 127
    notice = rme.pack_request(cmd=rme.CMD_NOTICE, destination=3, source=0, epoch=7)
    assert notice == (3 | 3 << 23 | 7 << 37)
    for bad in (dict(epoch=8), dict(tag=128), dict(size=4), dict(kind=1)):
        try:
            rme.pack_request(**bad)
        except ValueError:
            continue
        raise AssertionError(f"{bad} packed")
    for reserved in (34, 36, 40):
        try:
            rme.unpack_request(notice | 1 << reserved)
        except ValueError:
            continue
        raise AssertionError(f"bit {reserved} unpacked")


def test_response_header():
    response = rme.pack_response(status=rme.RESP_SLVERR, destination=3, tag=0x55, source=2, epoch=6)
    assert response == (2 | 3 << 2 | 0x55 << 4 | 2 << 11 | 6 << 13)
    ack = rme.pack_response(destination=1, source=0, epoch=2, kind=rme.KIND_ACK, notice_epoch=4)
    assert ack == (1 << 2 | 2 << 13 | 1 << 16 | 4 << 17)
    assert rme.unpack_response(ack) == dict(status=0, destination=1, tag=0, source=0, epoch=2,
                                            kind=1, notice_epoch=4)
    try:
        rme.unpack_response(ack | 1 << 20)
    except ValueError:
        pass
    else:
        raise AssertionError("bit 20 unpacked")


# CORE-ONLY RESET HANDSHAKE

def test_reset_sends_notices_and_waits():
    a = rme.LinkEndpoint(1)
    a.issue(5, 0)
    notices = a.core_reset()
    assert [rme.unpack_request(notice)["destination"] for notice in notices] == [0, 2, 3]
    assert all(rme.unpack_request(notice)["epoch"] == 1 for notice in notices)
    assert all(rme.unpack_request(notice)["tag"] == 0 for notice in notices)
    assert a.rob == {} and not a.can_issue(0) and not a.can_issue(3)
    try:
        a.issue(0, 2)
    except ValueError:
        pass
    else:
        raise AssertionError("request issued during the wait")
    for _ in range(7):
        a.core_reset()
    assert a.epoch == 0


def test_reset_endpoint_serves_its_own_epoch():
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    old = b.issue(3, 0)
    a.core_reset()
    assert a.take_request(old) == "discard"
    assert a.take_request(rme.pack_request(source=1, tag=3, epoch=1)) == "serve"


def test_wait_ends_on_ack_of_own_notice():
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    first = a.core_reset()[0]
    b.take_request(first)
    late_ack = b.acknowledge(first)
    second = a.core_reset()[0]
    stale = b.answer(rme.pack_request(source=0, tag=0, epoch=0))
    assert a.take_response(stale) == "discard"
    assert a.take_response(late_ack) == "discard"
    assert not a.can_issue(1)
    assert b.take_request(second)[0] == []
    assert a.take_response(b.acknowledge(second)) == "ack"
    assert a.can_issue(1) and not a.can_issue(2)
    assert a.take_response(b.acknowledge(second)) == "discard"


def test_wait_covers_every_tag():
    # A response is not checked against its entry's destination, so the wait
    # for B keeps B's late answer out of an entry that now waits for C.
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    c = rme.LinkEndpoint(2)
    old = a.issue(5, 1)
    notices = a.core_reset()
    c.take_request(notices[1])
    assert a.take_response(c.acknowledge(notices[1])) == "ack"
    a.issue(5, 2)
    assert a.take_response(b.answer(old)) == "discard"
    assert a.rob == {5: 2}


def test_notice_sweeps_the_peer():
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    b.issue(0, 0)
    b.issue(1, 2)
    b.issue(2, 0)
    old_answer = a.answer(rme.pack_request(source=1, tag=0, epoch=0))
    swept, reply = b.take_request(a.core_reset()[0])
    assert swept == [0, 2] and b.learned[0] == 1 and b.rob == {1: 2}
    assert rme.unpack_request(reply)["cmd"] == rme.CMD_NOTICE
    assert rme.unpack_request(reply)["epoch"] == 0
    assert a.take_request(reply) == ([], None)
    assert b.take_response(old_answer) == "discard"
    request = b.issue(0, 0)
    assert rme.unpack_request(request)["epoch"] == 1
    assert a.take_request(request) == "serve"
    assert b.take_response(a.answer(request)) == "fill"


def test_peer_notice_ends_the_wait():
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    a.core_reset()
    notice = b.core_reset()[0]
    b_old_answer = b.answer(rme.pack_request(source=0, tag=1, epoch=0))
    swept, reply = a.take_request(notice)
    assert swept == [] and rme.unpack_request(reply)["epoch"] == 1
    assert a.can_issue(1) and a.learned[1] == 1
    assert a.take_response(b_old_answer) == "discard"


def test_both_reset_ack_before_notice():
    # B ends its wait on A's ACK before A's NOTICE reaches it. The request it
    # issues then carries A's old epoch, is dropped by A and is swept.
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    b_notice = b.core_reset()[0]
    a_notice = a.core_reset()[0]
    assert a.take_request(b_notice)[0] == []
    assert b.take_response(a.acknowledge(b_notice)) == "ack"
    assert b.learned[0] == 0
    request = b.issue(1, 0)
    assert a.take_request(request) == "discard"
    swept, _ = b.take_request(a_notice)
    assert swept == [1] and b.learned[0] == 1


def test_ack_sets_no_epoch():
    # A learns B's epoch only from B's NOTICEs, which keep their order, so an
    # older NOTICE still on its way cannot undo what an ACK brought.
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    b_first = b.core_reset()[0]
    b_second = b.core_reset()[0]
    a_notice = a.core_reset()[0]
    b.take_request(a_notice)
    assert a.take_response(b.acknowledge(a_notice)) == "ack"
    assert a.learned[1] == 0
    assert a.take_request(b_first)[0] == [] and a.learned[1] == 1
    request = a.issue(4, 1)
    assert b.take_request(request) == "discard"
    assert a.take_request(b_second)[0] == [4] and a.learned[1] == 2
    assert a.take_request(b.notice(0)) == ([], None)


def test_lost_notice_is_sent_again():
    # B's NOTICE is lost while A is in reset; B's answer to A's NOTICE brings it.
    a = rme.LinkEndpoint(0)
    b = rme.LinkEndpoint(1)
    b.core_reset()
    a_notice = a.core_reset()[0]
    swept, reply = b.take_request(a_notice)
    assert a.take_response(b.acknowledge(a_notice)) == "ack"
    assert a.learned[1] == 0
    assert a.take_request(reply) == ([], a.notice(1))
    assert a.learned[1] == 1
    assert b.take_request(a.notice(1)) == ([], None)


def main():
    global vector_path
    if len(sys.argv) > 1:
        vector_path = Path(sys.argv[1])
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
