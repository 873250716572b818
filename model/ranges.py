# ============================================================================
# ranges.py  Range invalidation registers, arming and the pass
# ============================================================================

from dataclasses import dataclass, field

from .huffman import CodeTable
from .image import ENTRY_BYTES, GROUP_LINES, Flash, entry_address, entry_halves, record_place
from .record import Fault
from .ring import CONTROL, CONTROL_ENABLE, CONTROL_INVALIDATE_ALL, COUNT1, TABLE_BASE

RANGE0_START = 0x10
RANGE0_END = 0x11
RANGE1_START = 0x12
RANGE1_END = 0x13
RANGE_CONTROL = 0x14
RANGE_REGISTERS = (RANGE0_START, RANGE0_END, RANGE1_START, RANGE1_END, RANGE_CONTROL)
RANGE_RESERVED = (0x15, 0x16, 0x17)

LINE_SHIFT = 5
LINE_BITS = 21
LINE_MASK = (1 << LINE_BITS) - 1
BOUND_MASK = LINE_MASK << LINE_SHIFT
ENABLE_MASK = 0x3
ARM_FLAG = 1 << 2
RANGES = 2

# Ports closed by one arm on an idle block, in core cycles
PASS_CYCLES = 512
ARM_CLOSED_MIN = 512
ARM_CLOSED_MAX = 530

TABLE_REGISTERS = (TABLE_BASE,) + tuple(range(COUNT1, COUNT1 + 12))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def register_mask(address: int) -> int:
    if address in (RANGE0_START, RANGE0_END, RANGE1_START, RANGE1_END):
        return BOUND_MASK
    if address == RANGE_CONTROL:
        return ENABLE_MASK
    return 0


def line_of(address: int) -> int:
    """Line address, bits [25:5] of a window byte address."""
    return address >> LINE_SHIFT & LINE_MASK


def arms(value: int) -> bool:
    return bool(value & ENABLE_MASK)


# ----------------------------------------------------------------------------
# Ranges
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Range:
    start: int
    end: int
    enabled: bool

    def holds(self, line: int) -> bool:
        return self.enabled and self.start <= line <= self.end

    def holds_group(self, group: int) -> bool:
        # Any of lines 4G to 4G + 3 held; an empty range holds no group.
        return (self.enabled and self.start <= self.end
                and self.start >> 2 <= group <= self.end >> 2)


def ranges_of(bounds: dict[int, int], enables: int) -> tuple[Range, Range]:
    """Both ranges from register values (byte addresses) and the enable bits."""
    return tuple(Range(line_of(bounds.get(RANGE0_START + 2 * n, 0)),
                       line_of(bounds.get(RANGE0_END + 2 * n, 0)),
                       bool(enables >> n & 1)) for n in range(RANGES))


def covered(line: int, ranges) -> bool:
    return any(window.holds(line) for window in ranges)


def group_covered(group: int, ranges) -> bool:
    return any(window.holds_group(group) for window in ranges)


# ----------------------------------------------------------------------------
# Ring side: master copies, dirty flags and the arm flag
# ----------------------------------------------------------------------------

@dataclass
class RingRanges:
    values: dict[int, int] = field(default_factory=lambda: dict.fromkeys(RANGE_REGISTERS, 0))
    dirty: set[int] = field(default_factory=set)
    armed: bool = False

    def write(self, address: int, value: int) -> None:
        if address not in RANGE_REGISTERS:
            return
        self.values[address] = value & register_mask(address)
        self.dirty.add(address)
        if address == RANGE_CONTROL and arms(value):
            self.armed = True

    def read(self, address: int) -> int:
        return self.values.get(address, 0)

    def take(self, address: int) -> int:
        """Payload of the item for one register, which clears its dirty flag."""
        self.dirty.discard(address)
        if address != RANGE_CONTROL:
            return self.values[address]
        payload = self.values[address] | (ARM_FLAG if self.armed else 0)
        self.armed = False
        return payload

    def ring_reset(self) -> None:
        self.values = dict.fromkeys(RANGE_REGISTERS, 0)
        self.dirty = set(RANGE_REGISTERS)
        self.armed = False

    def reload(self) -> None:
        """Core reset seen by the ring: every register is sent again and an arm not yet sent is dropped."""
        self.dirty = set(RANGE_REGISTERS)
        self.armed = False


def transfer_order(dirty: set[int], control_enable: bool, symbol_pending: bool = False,
                   reload_done: bool = False, symbol_read: bool = False) -> list:
    """Items in the order the ring sends them when nothing new arrives meanwhile."""
    items = []
    if CONTROL in dirty and not control_enable:
        items.append(CONTROL)
    items += sorted(address for address in dirty if address in TABLE_REGISTERS + RANGE_REGISTERS)
    if symbol_pending:
        items.append("symbol")
    if CONTROL in dirty and control_enable:
        items.append(CONTROL)
    if reload_done:
        items.append("reload done")
    if symbol_read:
        items.append("symbol read")
    return items


# ----------------------------------------------------------------------------
# Core side: valid lines and offset entries
# ----------------------------------------------------------------------------

@dataclass
class Access:
    """One read of both beats of a line, as the flash and the ports see it."""
    halves: list | None
    hit: bool = False
    entry_fetch: bool = False
    record_fetch: bool = False

    @property
    def disabled(self) -> bool:
        return self.halves is None


class CoreRanges:
    """Cached lines and entries of a cache that never evicts.

    The testbench keeps at most four lines of a set in use, so replacement
    never runs and each line is either valid or not. A valid line keeps the
    halves it was filled with, and a valid entry the 8 bytes it was fetched as.
    """

    def __init__(self, flash: Flash, table: CodeTable, table_base: int):
        self.flash = flash
        self.table = table
        self.table_base = table_base
        self.enabled = False
        self.shadows = dict.fromkeys(RANGE_REGISTERS, 0)
        self.lines: dict[int, list] = {}
        self.entries: dict[int, bytes] = {}
        self.passes = 0

    def apply(self, address: int, payload: int) -> None:
        if address == CONTROL:
            self.enabled = bool(payload & CONTROL_ENABLE)
            if payload & CONTROL_INVALIDATE_ALL:
                self.sweep()
        elif address == TABLE_BASE:
            self.table_base = payload & ((1 << 26) - 1)
        elif address in RANGE_REGISTERS:
            self.shadows[address] = payload & register_mask(address)
            if address == RANGE_CONTROL and payload & ARM_FLAG and arms(payload):
                self.run_pass()

    def sweep(self) -> None:
        self.lines.clear()
        self.entries.clear()

    def run_pass(self) -> None:
        ranges = ranges_of(self.shadows, self.shadows[RANGE_CONTROL])
        self.lines = {line: halves for line, halves in self.lines.items() if not covered(line, ranges)}
        self.entries = {group: entry for group, entry in self.entries.items()
                        if not group_covered(group, ranges)}
        self.passes += 1

    def core_reset(self) -> None:
        self.sweep()
        self.enabled = False
        self.shadows = dict.fromkeys(RANGE_REGISTERS, 0)

    def read_line(self, line: int) -> Access:
        if not self.enabled:
            return Access(None)
        if line in self.lines:
            return Access(self.lines[line], hit=True)

        # An entry is installed even when its check fails.
        group = line // GROUP_LINES
        access = Access(None)
        if group not in self.entries:
            address = entry_address(self.table_base, line << LINE_SHIFT)
            self.entries[group] = self.flash.read(address, ENTRY_BYTES)
            access.entry_fetch = True
        entry = self.entries[group]
        access.record_fetch = not isinstance(record_place(entry, line << LINE_SHIFT), Fault)
        access.halves = entry_halves(self.flash, entry, self.table, line << LINE_SHIFT)
        if not any(isinstance(half, Fault) for half in access.halves):
            self.lines[line] = access.halves
        return access


# ----------------------------------------------------------------------------
# Whole block with the ring idle between steps
# ----------------------------------------------------------------------------

class Block:
    """Ring and core with every item applied before the next step.

    A write reaches the core at once, which is what an idle block shows when
    the bench waits for STATUS after the last write of a step.
    """

    def __init__(self, flash: Flash, table: CodeTable, table_base: int):
        self.ring = RingRanges()
        self.core = CoreRanges(flash, table, table_base)
        self.control = 0

    def write(self, address: int, value: int) -> None:
        if address == CONTROL:
            self.control = value & CONTROL_ENABLE
            self.core.apply(CONTROL, value & (CONTROL_ENABLE | CONTROL_INVALIDATE_ALL))
        elif address == TABLE_BASE:
            self.core.apply(TABLE_BASE, value)
        elif address in RANGE_REGISTERS:
            self.ring.write(address, value)
            self.core.apply(address, self.ring.take(address))

    def read(self, address: int) -> int:
        if address == CONTROL:
            return self.control
        if address in RANGE_REGISTERS + RANGE_RESERVED:
            return self.ring.read(address)
        raise ValueError(f"register {address:#04x} is not modelled here")

    def core_reset(self) -> None:
        # The reload brings the shadows back and runs no pass.
        self.core.core_reset()
        self.ring.reload()
        for address in sorted(self.ring.dirty):
            self.core.apply(address, self.ring.take(address))
        self.core.enabled = bool(self.control)

    def ring_reset(self) -> None:
        self.ring.ring_reset()
        self.control = 0
        self.core.apply(CONTROL, 0)
        self.core.apply(TABLE_BASE, 0)
        for address in sorted(self.ring.dirty):
            self.core.apply(address, self.ring.take(address))

    def read_line(self, line: int) -> Access:
        return self.core.read_line(line)
