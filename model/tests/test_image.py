# ============================================================================
# test_image.py  Offset table entries, layout and fault injection
# ============================================================================

import random
from collections import Counter

import pytest

from model.generate import build_case, program_window
from model.huffman import CodeTable
from model.image import (GROUP_BYTES, SPACE_BYTES, Flash, clean_plans, entry_address, lay_out,
                         line_halves, line_response, mismatches, pack_entry, unpack_entry)
from model.record import Fault, encode_line, quarter_lengths

WINDOW = program_window(random.Random(5), 2 * 1024)
TABLE = CodeTable.from_counts(Counter(WINDOW))


def image_with_entry(base, lengths, records=(), table_base=0x1000):
    flash = Flash()
    flash.write(table_base, pack_entry(base, lengths))
    start = base
    for record in records:
        flash.write(start, record)
        start += len(record)
    return flash, table_base


# ----------------------------------------------------------------------------
# Entry format
# ----------------------------------------------------------------------------

def test_entry_fields_hand_example():
    # base 0x123456, lengths 6, 34, 20, 63 at bits 26, 32, 38 and 44
    entry = pack_entry(0x123456, [6, 34, 20, 63])
    assert int.from_bytes(entry, "little") == 0x0003F52218123456
    assert entry == bytes([0x56, 0x34, 0x12, 0x18, 0x22, 0xF5, 0x03, 0x00])
    assert unpack_entry(entry) == (0x123456, [6, 34, 20, 63], 0)


def test_entry_reserved_bits_and_erased_entry():
    assert unpack_entry(pack_entry(0, [6, 6, 6, 6], 0x3FFF))[2] == 0x3FFF
    assert unpack_entry(b"\xff" * 8) == (SPACE_BYTES - 1, [63, 63, 63, 63], 0x3FFF)


def test_entry_address_wraps():
    assert entry_address(0x1000, 0x0000_07F) == 0x1000
    assert entry_address(0x1000, 0x0000_080) == 0x1008
    assert entry_address(0x1000, 0x3FF_FFFF) == 0x1000 + 8 * 0x7FFFF
    assert entry_address(0x3FF_FFF8, 0x80) == 0


# ----------------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("length", [0, 5, 35, 62, 63])
def test_entry_length_out_of_range(length):
    record = encode_line(TABLE, WINDOW[:32])
    flash, table_base = image_with_entry(0x100, [length, len(record), 6, 6])
    assert line_response(flash, table_base, TABLE, 0) is Fault.ENTRY_LENGTH


def test_entry_lengths_at_the_limits_pass_to_the_record():
    table = CodeTable.from_lengths({0: 1, 1: 1})
    short = encode_line(table, bytes(32))
    raw = encode_line(table, bytes(range(32)))
    assert (len(short), len(raw)) == (6, 34)
    flash, table_base = image_with_entry(0x200, [6, 34, 6, 6], [short, raw])
    assert line_response(flash, table_base, table, 0) == bytes(32)
    assert line_response(flash, table_base, table, 32) == bytes(range(32))


def test_record_must_end_inside_the_space():
    # line 0 ends exactly at the top and reads erased flash, a raw line of 0xFF
    flash, table_base = image_with_entry(SPACE_BYTES - 34, [34, 6, 6, 6])
    assert line_response(flash, table_base, TABLE, 0) == b"\xff" * 32
    assert line_response(flash, table_base, TABLE, 32) is Fault.ENTRY_SPACE

    flash, table_base = image_with_entry(SPACE_BYTES - 33, [34, 6, 6, 6])
    assert line_response(flash, table_base, TABLE, 0) is Fault.ENTRY_SPACE
    assert line_response(flash, table_base, TABLE, 96) is Fault.ENTRY_SPACE


def test_record_start_is_base_plus_earlier_lengths():
    records = [encode_line(TABLE, WINDOW[32 * k:32 * (k + 1)]) for k in range(4)]
    flash, table_base = image_with_entry(0x345, [len(record) for record in records], records)
    for k in range(4):
        assert line_response(flash, table_base, TABLE, 32 * k + 7) == WINDOW[32 * k:32 * (k + 1)]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def test_clean_image_reads_back():
    image = lay_out(TABLE, clean_plans(TABLE, WINDOW), record_base=0x800)
    assert image.table_base % 256 == 0
    assert image.responses() == [[WINDOW[address:address + 16], WINDOW[address + 16:address + 32]]
                                 for address in range(0, len(WINDOW), 32)]
    assert mismatches(image, WINDOW) == []


def test_entries_past_the_window_are_erased():
    image = lay_out(TABLE, clean_plans(TABLE, WINDOW), record_base=0x800, table_skew=3)
    assert image.table_base % 256 == 3
    assert image.flash.top() == image.table_base + 8 * len(WINDOW) // GROUP_BYTES
    for address in (len(WINDOW), len(WINDOW) + 32, 0x100000, SPACE_BYTES - 32):
        assert image.flash.read(entry_address(image.table_base, address), 8) == b"\xff" * 8
        assert line_response(image.flash, image.table_base, TABLE, address) is Fault.ENTRY_LENGTH


def test_flash_byte_written_twice():
    flash = Flash()
    flash.write(10, b"\x01\x02")
    with pytest.raises(ValueError):
        flash.write(11, b"\x03")


def test_mismatches_reports_a_changed_record():
    image = lay_out(TABLE, clean_plans(TABLE, WINDOW), record_base=0)
    image.flash.data[2] ^= 0xFF
    assert mismatches(image, WINDOW) != []


# ----------------------------------------------------------------------------
# Fault injection
# ----------------------------------------------------------------------------

def test_corrupt_case_hits_every_check():
    case = build_case("corrupt")
    assert mismatches(case.image, case.window) == []
    faults = Counter(half for halves in case.responses for half in halves if isinstance(half, Fault))
    assert set(faults) == set(Fault)

    kinds = {plan.kind for plan in case.image.plans if plan.kind}
    for kind in ("entry_erased", "entry_space", "entry_space_edge", "raw_length", "coded_length",
                 "quarter_end", "quarter_end_q2", "quarter_end_early", "undecodable_q0", "undecodable_q1",
                 "undecodable_q2", "undecodable_q3", "ignored_bits", "ignored_padding", "ignored_entry_bits"):
        assert kind in kinds


def test_corrupt_case_quarter_faults_stay_in_their_half():
    case = build_case("corrupt")
    halves_of = {"quarter_end": (0,), "quarter_end_early": (0,), "undecodable_q0": (0,), "undecodable_q1": (0,),
                 "quarter_end_q2": (1,), "undecodable_q2": (1,), "undecodable_q3": (1,)}
    seen = set()
    for group, plan in enumerate(case.image.plans):
        if plan.kind not in halves_of:
            continue
        for k in range(4):
            line = 4 * group + k
            failed = tuple(h for h, half in enumerate(case.responses[line]) if isinstance(half, Fault))
            if failed:
                assert failed == halves_of[plan.kind]
                good = 1 - failed[0]
                assert case.responses[line][good] == case.window[32 * line + 16 * good:32 * line + 16 * (good + 1)]
                seen.add(plan.kind)
    assert seen == set(halves_of)


def test_entry_fault_fails_both_halves():
    flash, table_base = image_with_entry(0x100, [63, 6, 6, 6])
    assert line_halves(flash, table_base, TABLE, 0) == [Fault.ENTRY_LENGTH, Fault.ENTRY_LENGTH]
    flash, table_base = image_with_entry(SPACE_BYTES - 33, [34, 6, 6, 6])
    assert line_halves(flash, table_base, TABLE, 32) == [Fault.ENTRY_SPACE, Fault.ENTRY_SPACE]


def test_quarter_fault_in_flash_fails_its_half():
    records = [encode_line(TABLE, WINDOW[32 * k:32 * (k + 1)]) for k in range(4)]
    coded = next(k for k, record in enumerate(records) if len(record) < 34 and quarter_lengths(record)[3] >= 2)
    record = bytearray(records[coded])
    start = 2 + sum(quarter_lengths(record)[:3])
    record[start:start + 2] = b"\xff\xff"
    records[coded] = bytes(record)
    flash, table_base = image_with_entry(0x345, [len(record) for record in records], records)
    line = WINDOW[32 * coded:32 * (coded + 1)]
    assert line_halves(flash, table_base, TABLE, 32 * coded) == [line[:16], Fault.UNDECODABLE]
    assert line_response(flash, table_base, TABLE, 32 * coded) is Fault.UNDECODABLE


def test_corrupt_case_keeps_even_groups_clean():
    case = build_case("corrupt")
    for line, halves in enumerate(case.responses):
        if line // 4 % 2 == 0:
            assert b"".join(halves) == case.window[32 * line:32 * (line + 1)]


def test_window_must_fill_whole_groups():
    with pytest.raises(ValueError):
        clean_plans(TABLE, WINDOW[:96])
