# ============================================================================
# test_ranges.py  Range registers, arming and the invalidation pass
# ============================================================================

import random

import pytest

from model.generate import CASES_DIR
from model.generate_eco import (ADDED_GROUPS, FAILED_GROUP, OP_END, OP_READ, OP_SETTLE, OP_UPDATE, READ_ENTRY,
                                READ_HIT, READ_NEW, READ_RECORD, RELOCATED_GROUPS, SETTLE_NO_PASS, SETTLE_PASS,
                                build_update, write_eco)
from model.huffman import CodeTable
from model.image import Flash, pack_entry
from model.record import Fault, encode_line
from model.ranges import (ARM_FLAG, BOUND_MASK, RANGE0_END, RANGE0_START, RANGE1_END, RANGE1_START,
                          RANGE_CONTROL, RANGE_REGISTERS, RANGE_RESERVED, Block, Range, RingRanges,
                          covered, group_covered, line_of, ranges_of, transfer_order)
from model.ring import CONTROL, COUNT1, TABLE_BASE

from .test_generate import differences


# ----------------------------------------------------------------------------
# Registers and the arm flag
# ----------------------------------------------------------------------------

def test_reset_values_and_writable_bits():
    ring = RingRanges()
    assert [ring.read(address) for address in RANGE_REGISTERS + RANGE_RESERVED] == [0] * 8
    for address in RANGE_REGISTERS + RANGE_RESERVED:
        ring.write(address, 0xFFFFFFFF)
    assert [ring.read(address) for address in RANGE_REGISTERS] == [0x03FFFFE0] * 4 + [3]
    assert [ring.read(address) for address in RANGE_RESERVED] == [0] * 3
    assert BOUND_MASK == 0x03FFFFE0


def test_arm_flag_rules():
    ring = RingRanges()
    ring.write(RANGE_CONTROL, 0)
    assert not ring.armed
    ring.write(RANGE_CONTROL, 2)
    assert ring.armed
    assert ring.take(RANGE_CONTROL) == 2 | ARM_FLAG
    assert not ring.armed and RANGE_CONTROL not in ring.dirty

    # Writing the same value again arms again; a bound item carries no flag.
    ring.write(RANGE_CONTROL, 2)
    ring.write(RANGE0_START, 0x123460)
    assert ring.take(RANGE0_START) == 0x123460
    assert ring.take(RANGE_CONTROL) == 2 | ARM_FLAG
    assert ring.take(RANGE_CONTROL) == 2


def test_resets_of_the_ring_copy():
    ring = RingRanges()
    ring.write(RANGE1_END, 0x40)
    ring.write(RANGE_CONTROL, 1)

    # A core reset keeps the values and drops an arm not yet sent.
    ring.reload()
    assert ring.read(RANGE1_END) == 0x40 and ring.dirty == set(RANGE_REGISTERS) and not ring.armed

    ring.write(RANGE_CONTROL, 3)
    ring.ring_reset()
    assert [ring.read(address) for address in RANGE_REGISTERS] == [0] * 5
    assert ring.dirty == set(RANGE_REGISTERS) and not ring.armed


def test_transfer_order():
    counts = set(range(COUNT1, COUNT1 + 12))
    dirty = {CONTROL, TABLE_BASE, RANGE_CONTROL, RANGE0_END, COUNT1 + 3} | counts
    assert transfer_order(dirty, control_enable=False, symbol_pending=True)[:3] == [CONTROL, TABLE_BASE, COUNT1]
    order = transfer_order(dirty, control_enable=True, symbol_pending=True, reload_done=True, symbol_read=True)
    assert order == [TABLE_BASE, *sorted(counts), RANGE0_END, RANGE_CONTROL, "symbol", CONTROL, "reload done",
                     "symbol read"]


# ----------------------------------------------------------------------------
# Ranges
# ----------------------------------------------------------------------------

def test_specification_example():
    # RANGE0 from 0x123460 to 0x1234BF holds lines 0x91A3 to 0x91A5.
    ranges = ranges_of({RANGE0_START: 0x123460, RANGE0_END: 0x1234BF}, 1)
    assert [line for line in range(0x91A0, 0x91A8) if covered(line, ranges)] == [0x91A3, 0x91A4, 0x91A5]
    assert [group for group in range(0x2466, 0x246C) if group_covered(group, ranges)] == [0x2468, 0x2469]
    assert (0x91A3 & 0xFF, 0x91A3 >> 8) == (0xA3, 0x091)
    assert (0x2468 & 0xFF, 0x2468 >> 8) == (0x68, 0x024)

    # Bounds in one group the wrong way round cover nothing.
    empty = ranges_of({RANGE0_START: 0x1234A0, RANGE0_END: 0x123480}, 1)
    assert line_of(0x1234A0) == 0x91A5 and line_of(0x123480) == 0x91A4
    assert not any(covered(line, empty) for line in range(0x91A0, 0x91A8))
    assert not group_covered(0x2469, empty)


def test_enables_select_the_ranges():
    bounds = {RANGE0_START: 0x100, RANGE0_END: 0x100, RANGE1_START: 0x200, RANGE1_END: 0x200}
    assert [covered(line, ranges_of(bounds, enables)) for enables in range(4) for line in (8, 16)] == [
        False, False, True, False, False, True, True, True]


def test_group_compare_equals_any_line_covered():
    rng = random.Random(7)
    for _ in range(3000):
        start, end = rng.randrange(64), rng.randrange(64)
        window = Range(start, end, rng.random() < 0.9)
        for group in range(16):
            assert window.holds_group(group) == any(window.holds(4 * group + k) for k in range(4))


def test_bounds_are_inclusive_and_unsigned_at_the_top():
    top = Range(line_of(0x03FFFFE0), line_of(0x03FFFFFF), True)
    assert top.start == top.end == (1 << 21) - 1
    assert top.holds((1 << 21) - 1) and not top.holds((1 << 21) - 2)


# ----------------------------------------------------------------------------
# Lines and entries through passes and resets
# ----------------------------------------------------------------------------

def small_block():
    table = CodeTable.from_lengths({value: 8 for value in range(256)})
    flash = Flash()
    table_base = 0x8000
    for group in range(4):
        lines = [bytes((17 * group + 5 * k + n) & 0xFF for n in range(32)) for k in range(4)]
        records = [encode_line(table, line) for line in lines]
        base = 0x100 * group
        flash.write(table_base + 8 * group, pack_entry(base, [len(record) for record in records]))
        flash.write(base, b"".join(records))
    block = Block(flash, table, table_base)
    block.write(CONTROL, 1)
    return block


def test_pass_clears_covered_lines_and_groups():
    block = small_block()
    first = [block.read_line(line) for line in range(16)]
    assert [(access.entry_fetch, access.record_fetch) for access in first[:5]] == [
        (True, True), (False, True), (False, True), (False, True), (True, True)]
    assert all(block.read_line(line).hit for line in range(16))

    # Lines 5 and 6: lines 4 and 7 keep hitting although group 1 is cleared.
    block.write(RANGE0_START, 5 * 32 + 31)
    block.write(RANGE0_END, 6 * 32)
    block.write(RANGE_CONTROL, 1)
    assert block.core.passes == 1
    assert [block.read_line(line).hit for line in range(16)] == [True] * 5 + [False] * 2 + [True] * 9
    assert block.read_line(5).hit

    # A later miss in the cleared group fetched the entry once.
    block.write(RANGE0_START, 0)
    block.write(RANGE0_END, 0)
    block.write(RANGE_CONTROL, 1)
    access = block.read_line(0)
    assert (access.hit, access.entry_fetch, access.record_fetch) == (False, True, True)
    assert block.read_line(1).hit and not block.read_line(2).entry_fetch


def test_bounds_and_disabled_arms_clear_nothing():
    block = small_block()
    for line in range(16):
        block.read_line(line)
    block.write(RANGE0_START, 0)
    block.write(RANGE0_END, 0x1FF)
    block.write(RANGE_CONTROL, 0)
    block.write(RANGE1_START, 9 * 32)
    block.write(RANGE1_END, 8 * 32)
    block.write(RANGE_CONTROL, 2)
    assert block.core.passes == 1
    assert all(block.read_line(line).hit for line in range(16))
    assert len(block.core.entries) == 4


def test_arm_while_disabled_and_overlapping_ranges():
    block = small_block()
    for line in range(16):
        block.read_line(line)
    block.write(CONTROL, 0)
    assert block.read_line(3).disabled
    block.write(RANGE0_START, 2 * 32)
    block.write(RANGE0_END, 9 * 32)
    block.write(RANGE1_START, 8 * 32)
    block.write(RANGE1_END, 12 * 32)
    block.write(RANGE_CONTROL, 3)
    block.write(CONTROL, 1)
    assert [line for line in range(16) if not block.read_line(line).hit] == list(range(2, 13))


def test_failed_entry_is_kept_until_cleared():
    block = small_block()
    block.core.flash.program(0x8000 + 8 * 3, bytes([0xFF] * 8))
    access = block.read_line(12)
    assert access.entry_fetch and not access.record_fetch and access.halves == [Fault.ENTRY_LENGTH] * 2
    again = block.read_line(12)
    assert not again.entry_fetch and not again.record_fetch and not again.hit

    # The new entry is read only after a pass clears the failed one.
    block.core.flash.program(0x8000 + 8 * 3, block.core.flash.read(0x8000 + 8 * 2, 8))
    assert not block.read_line(13).record_fetch
    block.write(RANGE0_START, 15 * 32)
    block.write(RANGE0_END, 15 * 32)
    block.write(RANGE_CONTROL, 1)
    access = block.read_line(12)
    assert access.entry_fetch and access.record_fetch and not isinstance(access.halves[0], Fault)


def test_resets():
    block = small_block()
    for line in range(16):
        block.read_line(line)
    block.write(RANGE0_START, 0x40)
    block.write(RANGE0_END, 0x40)
    block.write(RANGE_CONTROL, 1)

    # Ring reset: registers to 0, cache disabled, lines kept
    block.ring_reset()
    assert [block.read(address) for address in RANGE_REGISTERS + (CONTROL,)] == [0] * 6
    assert block.read_line(0).disabled
    block.write(TABLE_BASE, 0x8000)
    block.write(CONTROL, 1)
    assert [block.read_line(line).hit for line in range(4)] == [True, True, False, True]

    # Core reset: registers kept, every line and entry gone, no pass
    block.write(RANGE1_START, 0x20)
    passes = block.core.passes
    block.core_reset()
    assert block.read(RANGE1_START) == 0x20 and block.core.passes == passes
    assert block.core.shadows[RANGE1_START] == 0x20
    assert not any(block.read_line(line).hit for line in range(16))


def test_core_alone_needs_the_arm_flag():
    block = small_block()
    core = block.core
    block.read_line(0)
    core.apply(RANGE0_END, 0x1F)
    core.apply(RANGE_CONTROL, 1)
    assert block.read_line(0).hit
    core.apply(RANGE_CONTROL, 1 | ARM_FLAG)
    assert not block.read_line(0).hit


# ----------------------------------------------------------------------------
# The update case and its script
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def eco(tmp_path_factory):
    out = tmp_path_factory.mktemp("eco")
    update, script = write_eco(out)
    return out, update, script


def test_committed_update_matches_the_generator(eco):
    out, _, _ = eco
    assert differences(out, CASES_DIR / "eco") == []


def test_update_changes_only_the_planned_lines(eco):
    _, update, _ = eco
    relocated = {4 * group + k for group in RELOCATED_GROUPS for k in range(4)}
    failed = {4 * FAILED_GROUP + k for k in range(4)}
    changed = {line for line, halves in enumerate(update.base_lines) if halves != update.lines[line]}
    assert changed == relocated | failed | set(update.rewritten)
    assert len(update.lines) == len(update.base_lines) + 4 * len(ADDED_GROUPS)
    assert all(halves == [Fault.ENTRY_LENGTH] * 2 for halves in (update.lines[line] for line in failed))


def test_update_is_deterministic():
    assert build_update().changes == build_update().changes


def test_script_outcomes(eco):
    _, update, script = eco
    steps = script.steps
    ops = [step[0] for step in steps]
    assert OP_END not in ops and ops.count(OP_UPDATE) == 1
    updated = ops.index(OP_UPDATE)
    reads = [(index, flags, value) for index, (op, flags, _, value) in enumerate(steps) if op == OP_READ]

    # A hit fetches nothing, new bytes appear only after the update, and every
    # kind of outcome occurs.
    for index, flags, line in reads:
        if flags & READ_HIT:
            assert not flags & (READ_RECORD | READ_ENTRY)
        if flags & READ_NEW:
            assert index > updated
    kinds = {flags for _, flags, _ in reads}
    assert {READ_HIT, READ_RECORD, READ_RECORD | READ_ENTRY, READ_RECORD | READ_ENTRY | READ_NEW,
            READ_HIT | READ_NEW, READ_ENTRY, READ_ENTRY | READ_NEW} <= kinds

    # Lines just inside the first range miss, the ones just outside hit.
    first_arm = next(index for index, (op, flags, _, _) in enumerate(steps)
                     if op == OP_SETTLE and flags == SETTLE_PASS and index > updated)
    after = {value: flags for index, flags, value in reads[::-1] if index > first_arm}
    assert after[64] & READ_HIT and after[95] & READ_HIT
    assert after[65] == READ_RECORD | READ_ENTRY | READ_NEW and after[94] & READ_RECORD
    settles = [flags for op, flags, _, _ in steps if op == OP_SETTLE]
    assert settles.count(SETTLE_PASS) >= 8 and settles.count(SETTLE_NO_PASS) >= 2
