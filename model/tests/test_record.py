# ============================================================================
# test_record.py  Line records, raw fallback and record checks
# ============================================================================

import random
from collections import Counter

import pytest

from model.generate import program_window
from model.huffman import CodeTable
from model.record import (RAW_FLAG, Fault, coded_header, decode_halves, decode_record, encode_line,
                          header_value, is_raw, quarter_lengths)

# A=0, B=10, C=110, D=111
HAND = CodeTable.from_lengths({0x41: 1, 0x42: 2, 0x43: 3, 0x44: 3})

# a=0, b=10, c=110, d=1110, 1111 unused
RESERVED = CodeTable.from_counts({0x61: 10, 0x62: 4, 0x63: 2, 0x64: 1})

HAND_LINE = b"AAAAAAAA" + b"ABCDABCD" + b"DDDDDDDD" + b"BBBBBBBB"
HAND_RECORD = bytes([0x31, 0x03, 0x00, 0x5B, 0xAD, 0xC0, 0xFF, 0xFF, 0xFF, 0xAA, 0xAA])


def with_header(record, header):
    return header.to_bytes(2, "little") + record[2:]


# ----------------------------------------------------------------------------
# Encoding
# ----------------------------------------------------------------------------

def test_hand_worked_record():
    assert encode_line(HAND, HAND_LINE) == HAND_RECORD
    assert quarter_lengths(HAND_RECORD) == [1, 3, 3, 2]
    assert decode_record(HAND, HAND_RECORD) == HAND_LINE


def test_round_trip_program_lines():
    window = program_window(random.Random(3), 16 * 1024)
    table = CodeTable.from_counts(Counter(window))
    raw = 0
    for address in range(0, len(window), 32):
        line = window[address:address + 32]
        record = encode_line(table, line)
        assert decode_record(table, record) == line
        if is_raw(record):
            raw += 1
            assert len(record) == 34 and header_value(record) == RAW_FLAG
        else:
            assert 6 <= len(record) <= 33
            assert header_value(record) >> 12 == 0
            assert all(1 <= length <= 12 for length in quarter_lengths(record))
    assert 0 < raw < len(window) // 32 // 4


def test_random_lines_fall_back_to_raw():
    rng = random.Random(4)
    table = CodeTable.from_counts({symbol: 1 for symbol in range(256)})
    for _ in range(20):
        line = rng.randbytes(32)
        record = encode_line(table, line)
        assert record == RAW_FLAG.to_bytes(2, "little") + line
        assert decode_record(table, record) == line


def test_raw_fallback_boundary():
    # 7 bits for 0x11 and 8 bits for 0x22: 33 bytes coded, 34 bytes raw
    table = CodeTable.from_lengths({0x00: 1, 0x11: 7, 0x22: 8})
    shorter = bytes([0x11] * 8 + [0x22] * 24)
    record = encode_line(table, shorter)
    assert len(record) == 33 and not is_raw(record)
    assert quarter_lengths(record) == [7, 8, 8, 8]
    assert decode_record(table, record) == shorter

    equal = bytes([0x22] * 32)
    record = encode_line(table, equal)
    assert len(record) == 34 and is_raw(record)
    assert decode_record(table, record) == equal


def test_longest_codes_fill_a_quarter_of_twelve_bytes():
    lengths = {n: n + 1 for n in range(11)}
    lengths[11] = 12
    table = CodeTable.from_lengths(lengths)
    line = bytes([11] * 8 + [0] * 24)
    record = encode_line(table, line)
    assert quarter_lengths(record) == [12, 1, 1, 1]
    assert decode_record(table, record) == line


def test_uncoded_byte_gives_raw():
    line = b"AAAAAAAA" * 3 + b"AAAAAAAZ"
    record = encode_line(HAND, line)
    assert is_raw(record) and decode_record(HAND, record) == line


# ----------------------------------------------------------------------------
# Record checks
# ----------------------------------------------------------------------------

def test_record_length_outside_range():
    assert decode_record(HAND, HAND_RECORD[:5]) is Fault.ENTRY_LENGTH
    assert decode_record(HAND, b"") is Fault.ENTRY_LENGTH
    raw = RAW_FLAG.to_bytes(2, "little") + bytes(32)
    assert decode_record(HAND, raw + b"\x00") is Fault.ENTRY_LENGTH


@pytest.mark.parametrize("length", [6, 20, 33])
def test_raw_flag_with_wrong_length(length):
    record = (RAW_FLAG.to_bytes(2, "little") + bytes(range(40)))[:length]
    assert decode_record(HAND, record) is Fault.RAW_LENGTH


def test_raw_record_ignores_other_header_bits():
    line = bytes(range(32))
    assert decode_record(HAND, b"\xff\xff" + line) == line
    assert decode_record(HAND, b"\x00\x80" + line) == line


def test_coded_record_of_34_bytes():
    record = encode_line(HAND, bytes(range(32)))
    assert is_raw(record)
    assert decode_record(HAND, with_header(record, 0x0111)) is Fault.CODED_LENGTH


@pytest.mark.parametrize("header", [
    0x0330,     # q0 = 0
    0x03D1,     # q1 = 13
    0x0F31,     # q2 = 15
    0x0333,     # q3 = 0
    0x0334,     # q3 = -1
])
def test_quarter_length_out_of_range(header):
    assert decode_record(HAND, with_header(HAND_RECORD, header)) is Fault.QUARTER_LENGTH


def test_last_quarter_longer_than_twelve():
    record = encode_line(RESERVED, b"d" * 32)
    assert quarter_lengths(record) == [4, 4, 4, 4]
    assert quarter_lengths(with_header(record, 0x0111)) == [1, 1, 1, 13]
    assert decode_record(RESERVED, with_header(record, 0x0111)) is Fault.QUARTER_LENGTH


def test_quarter_stated_one_byte_long():
    # q0 = 2 where its codes end in its first byte, q1 = 2 instead of 3
    assert decode_record(HAND, with_header(HAND_RECORD, 0x0322)) is Fault.QUARTER_END


def test_quarter_stated_one_byte_short():
    # ABCDABCD needs 18 bits, 3 bytes; stated as 2 the zero fill ends it in byte 3
    record = with_header(HAND_RECORD, 0x0421)
    assert quarter_lengths(record) == [1, 2, 4, 2]
    assert decode_record(HAND, record) is Fault.QUARTER_END


def test_undecodable_quarter():
    line = b"abcdabcd" * 4
    record = encode_line(RESERVED, line)
    assert decode_record(RESERVED, record) == line
    lengths = quarter_lengths(record)
    broken = bytearray(record)
    start = 2 + lengths[0]
    broken[start:start + 2] = b"\xff\xff"
    assert decode_record(RESERVED, bytes(broken)) is Fault.UNDECODABLE


def test_erased_quarter_is_undecodable():
    record = coded_header([2, 2, 2]) + b"\xff" * 8
    assert decode_record(RESERVED, record) is Fault.UNDECODABLE


def test_ignored_header_bits_and_padding():
    assert decode_record(HAND, with_header(HAND_RECORD, 0x7331)) == HAND_LINE

    # quarter 1 ends 6 bits into its third byte, so its low 6 bits are padding
    padded = bytearray(HAND_RECORD)
    padded[5] |= 0x3F
    assert decode_record(HAND, bytes(padded)) == HAND_LINE

    # a padding bit that is a code bit is not ignored
    changed = bytearray(HAND_RECORD)
    changed[5] ^= 0x40
    assert decode_record(HAND, bytes(changed)) != HAND_LINE


# ----------------------------------------------------------------------------
# Outcome per half
# ----------------------------------------------------------------------------

def broken_quarter(record, quarter):
    """Record with the first two bytes of one quarter erased."""
    changed = bytearray(record)
    start = 2 + sum(quarter_lengths(record)[:quarter])
    changed[start:start + 2] = b"\xff\xff"
    return bytes(changed)


ABCD_LINE = b"abcdabcd" * 4
ABCD_RECORD = encode_line(RESERVED, ABCD_LINE)


def test_quarter_0_failure_fails_half_0_only():
    assert quarter_lengths(ABCD_RECORD) == [3, 3, 3, 3]
    record = broken_quarter(ABCD_RECORD, 0)
    assert decode_halves(RESERVED, record) == [Fault.UNDECODABLE, ABCD_LINE[16:]]
    assert decode_record(RESERVED, record) is Fault.UNDECODABLE


def test_quarter_3_failure_fails_half_1_only():
    record = broken_quarter(ABCD_RECORD, 3)
    assert decode_halves(RESERVED, record) == [ABCD_LINE[:16], Fault.UNDECODABLE]
    assert decode_record(RESERVED, record) is Fault.UNDECODABLE


def test_quarter_end_fault_fails_its_half_only():
    # q2 stated one byte long, taken from q3
    assert decode_halves(HAND, with_header(HAND_RECORD, 0x0431)) == [HAND_LINE[:16], Fault.QUARTER_END]
    # q0 stated one byte long, taken from q1
    assert decode_halves(HAND, with_header(HAND_RECORD, 0x0322)) == [Fault.QUARTER_END, HAND_LINE[16:]]


def test_every_quarter_is_decoded_after_a_failure():
    # q1 fails, q2 still decodes; q0 and q3 fail, so both halves fail
    assert decode_halves(RESERVED, broken_quarter(ABCD_RECORD, 1)) == [Fault.UNDECODABLE, ABCD_LINE[16:]]
    both = broken_quarter(broken_quarter(ABCD_RECORD, 0), 3)
    assert decode_halves(RESERVED, both) == [Fault.UNDECODABLE, Fault.UNDECODABLE]
    # q2 takes a byte of q3, which is then erased: the half keeps q2's fault
    mixed = broken_quarter(with_header(ABCD_RECORD, 0x0433), 3)
    assert decode_halves(RESERVED, mixed) == [ABCD_LINE[:16], Fault.QUARTER_END]


@pytest.mark.parametrize("header, fault", [
    (0x0330, Fault.QUARTER_LENGTH),
    (0x0F31, Fault.QUARTER_LENGTH),
])
def test_header_fault_fails_both_halves(header, fault):
    assert decode_halves(HAND, with_header(HAND_RECORD, header)) == [fault, fault]


def test_raw_and_length_faults_fail_both_halves():
    raw = RAW_FLAG.to_bytes(2, "little") + bytes(range(32))
    assert decode_halves(HAND, raw[:33]) == [Fault.RAW_LENGTH, Fault.RAW_LENGTH]
    assert decode_halves(HAND, HAND_RECORD[:5]) == [Fault.ENTRY_LENGTH, Fault.ENTRY_LENGTH]
    assert decode_halves(HAND, with_header(raw, 0x0111)) == [Fault.CODED_LENGTH, Fault.CODED_LENGTH]
    assert decode_halves(HAND, raw) == [bytes(range(16)), bytes(range(16, 32))]
