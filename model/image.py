# ============================================================================
# image.py  Flash image builder, offset table and fault injection
# ============================================================================

from dataclasses import dataclass, field

from .huffman import CodeTable, decode_bits
from .record import (HALF_BYTES, HALVES, HEADER_BYTES, MAX_QUARTER_BYTES, MIN_RECORD_BYTES,
                     QUARTER_BYTES, RAW_FLAG, RAW_RECORD_BYTES, Fault, decode_halves, decode_record,
                     encode_line, header_value, is_raw, quarter_lengths, whole_line)

SPACE_BYTES = 1 << 26
LINE_BYTES = 32
GROUP_LINES = 4
GROUP_BYTES = LINE_BYTES * GROUP_LINES
GROUPS = SPACE_BYTES // GROUP_BYTES
ENTRY_BYTES = 8
ERASED = 0xFF
LENGTH_MASK = 0x3F
BASE_MASK = SPACE_BYTES - 1
RESERVED_MASK = (1 << 14) - 1


# ----------------------------------------------------------------------------
# Offset table entry
# ----------------------------------------------------------------------------

def pack_entry(base: int, lengths: list[int], reserved: int = 0) -> bytes:
    if not 0 <= base < SPACE_BYTES or len(lengths) != GROUP_LINES:
        raise ValueError("bad entry fields")
    if any(not 0 <= length <= LENGTH_MASK for length in lengths):
        raise ValueError("record length does not fit in 6 bits")
    value = base | (reserved & RESERVED_MASK) << 50
    for k, length in enumerate(lengths):
        value |= length << (26 + 6 * k)
    return value.to_bytes(ENTRY_BYTES, "little")


def unpack_entry(data: bytes) -> tuple[int, list[int], int]:
    value = int.from_bytes(data, "little")
    lengths = [value >> (26 + 6 * k) & LENGTH_MASK for k in range(GROUP_LINES)]
    return value & BASE_MASK, lengths, value >> 50


def entry_address(table_base: int, address: int) -> int:
    return (table_base + ENTRY_BYTES * (address >> 7)) % SPACE_BYTES


# ----------------------------------------------------------------------------
# Flash contents
# ----------------------------------------------------------------------------

class Flash:
    """Sparse flash; bytes never written read as erased."""

    def __init__(self):
        self.data: dict[int, int] = {}

    def write(self, address: int, content: bytes) -> None:
        if address < 0 or address + len(content) > SPACE_BYTES:
            raise ValueError("write outside the flash space")
        for offset, value in enumerate(content):
            if address + offset in self.data:
                raise ValueError(f"flash byte {address + offset:#x} written twice")
            self.data[address + offset] = value

    def program(self, address: int, content: bytes) -> None:
        """Overwrite bytes in place, as a field update does."""
        if address < 0 or address + len(content) > SPACE_BYTES:
            raise ValueError("write outside the flash space")
        for offset, value in enumerate(content):
            self.data[address + offset] = value

    def copy(self) -> "Flash":
        other = Flash()
        other.data = dict(self.data)
        return other

    def read(self, address: int, count: int) -> bytes:
        return bytes(self.data.get((address + offset) % SPACE_BYTES, ERASED) for offset in range(count))

    def top(self) -> int:
        return max(self.data) + 1 if self.data else 0

    def runs(self) -> list[tuple[int, bytes]]:
        runs = []
        for address in sorted(self.data):
            if runs and runs[-1][0] + len(runs[-1][1]) == address:
                runs[-1][1].append(self.data[address])
            else:
                runs.append((address, bytearray([self.data[address]])))
        return [(address, bytes(content)) for address, content in runs]


# ----------------------------------------------------------------------------
# Line response
# ----------------------------------------------------------------------------

def record_place(entry: bytes, address: int) -> tuple[int, int] | Fault:
    """Start and length of the record of the line at a window address, or the failed entry check."""
    base, lengths, _ = unpack_entry(entry)
    k = address >> 5 & (GROUP_LINES - 1)
    length = lengths[k]
    if not MIN_RECORD_BYTES <= length <= RAW_RECORD_BYTES:
        return Fault.ENTRY_LENGTH

    # start computed without wrap
    start = base + sum(lengths[:k])
    if start + length > SPACE_BYTES:
        return Fault.ENTRY_SPACE
    return start, length


def entry_halves(flash: Flash, entry: bytes, table: CodeTable, address: int) -> list[bytes | Fault]:
    """Halves of a line decoded through a given table entry, which may be an older copy."""
    place = record_place(entry, address)
    if isinstance(place, Fault):
        return [place] * HALVES
    return decode_halves(table, flash.read(*place))


def line_halves(flash: Flash, table_base: int, table: CodeTable, address: int) -> list[bytes | Fault]:
    """Plain bytes or the failed check of each half of the line at a window address."""
    return entry_halves(flash, flash.read(entry_address(table_base, address), ENTRY_BYTES), table, address)


def line_response(flash: Flash, table_base: int, table: CodeTable, address: int) -> bytes | Fault:
    """Plain 32-byte line at a window address, or the first check that fails it."""
    return whole_line(line_halves(flash, table_base, table, address))


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

@dataclass
class GroupPlan:
    """One offset group; contents are placed back to back when base is None."""
    lengths: list[int]
    contents: list[bytes]
    base: int | None = None
    reserved: int = 0
    erased: bool = False
    expected: list[list[Fault | None]] = field(default_factory=lambda: [[None] * HALVES for _ in range(GROUP_LINES)])
    replaced: dict[int, bytes] = field(default_factory=dict)
    kind: str = ""


@dataclass
class Image:
    flash: Flash
    table_base: int
    table: CodeTable
    window_size: int
    plans: list[GroupPlan]

    def responses(self) -> list[list[bytes | Fault]]:
        """Both halves of every covered line."""
        return [line_halves(self.flash, self.table_base, self.table, address)
                for address in range(0, self.window_size, LINE_BYTES)]


def clean_plans(table: CodeTable, window: bytes) -> list[GroupPlan]:
    if len(window) % GROUP_BYTES:
        raise ValueError("window size must be a multiple of 128 bytes")
    plans = []
    for group in range(len(window) // GROUP_BYTES):
        records = [encode_line(table, window[address:address + LINE_BYTES])
                   for address in range(group * GROUP_BYTES, (group + 1) * GROUP_BYTES, LINE_BYTES)]
        plans.append(GroupPlan([len(record) for record in records], records))
    return plans


def lay_out(table: CodeTable, plans: list[GroupPlan], record_base: int,
            table_alignment: int = 256, table_skew: int = 0) -> Image:
    flash = Flash()
    bases = []
    cursor = record_base
    for plan in plans:
        if plan.base is not None:
            bases.append(plan.base)
            continue
        if [len(content) for content in plan.contents] != plan.lengths:
            raise ValueError("placed contents must match the entry lengths")
        bases.append(cursor)
        for content in plan.contents:
            flash.write(cursor, content)
            cursor += len(content)

    # table above every record
    table_base = -(-cursor // table_alignment) * table_alignment + table_skew
    for group, plan in enumerate(plans):
        if not plan.erased:
            flash.write(table_base + ENTRY_BYTES * group, pack_entry(bases[group], plan.lengths, plan.reserved))

    # Entries past the covered window must read erased, so nothing may lie
    # above the table and the whole table must fit below the top of flash.
    if flash.top() > table_base + ENTRY_BYTES * len(plans):
        raise AssertionError("flash contents above the offset table")
    if table_base + ENTRY_BYTES * GROUPS > SPACE_BYTES:
        raise AssertionError("offset table wraps")

    return Image(flash, table_base, table, GROUP_BYTES * len(plans), plans)


# ----------------------------------------------------------------------------
# Fault injection
# ----------------------------------------------------------------------------

def _with_header(record: bytes, header: int) -> bytes:
    return header.to_bytes(HEADER_BYTES, "little") + record[HEADER_BYTES:]


def _coded_lines(plan: GroupPlan) -> list[int]:
    return [k for k in range(GROUP_LINES) if not is_raw(plan.contents[k])]


def _raw_lines(plan: GroupPlan) -> list[int]:
    return [k for k in range(GROUP_LINES) if is_raw(plan.contents[k])]


def _set_line(plan: GroupPlan, k: int, content: bytes, fault: Fault | None, kind: str,
              halves: tuple[int, ...] = (0, 1)) -> GroupPlan:
    plan.contents[k] = content
    plan.lengths[k] = len(content)
    plan.expected[k] = [fault if h in halves else None for h in range(HALVES)]
    plan.kind = kind
    return plan


def inject_entry_erased(plan, table, line):
    plan.erased = True
    plan.expected = [[Fault.ENTRY_LENGTH] * HALVES for _ in range(GROUP_LINES)]
    plan.kind = "entry_erased"
    return plan


def inject_entry_space(plan, table, line):
    plan.base = SPACE_BYTES - 4
    plan.expected = [[Fault.ENTRY_SPACE] * HALVES for _ in range(GROUP_LINES)]
    plan.kind = "entry_space"
    return plan


def inject_entry_space_edge(plan, table, line):
    # Line 0 ends exactly at the top and reads erased flash as a raw record of 0xFF bytes.
    plan.base = SPACE_BYTES - RAW_RECORD_BYTES
    plan.lengths[0] = RAW_RECORD_BYTES
    plan.expected = [[None] * HALVES] + [[Fault.ENTRY_SPACE] * HALVES for _ in range(GROUP_LINES - 1)]
    plan.replaced = {0: bytes([ERASED]) * LINE_BYTES}
    plan.kind = "entry_space_edge"
    return plan


def inject_entry_length(length):
    def inject(plan, table, line):
        record = plan.contents[line]
        filler = bytes((0x5A + n) & 0xFF for n in range(max(0, length - len(record))))
        return _set_line(plan, line, (record + filler)[:length], Fault.ENTRY_LENGTH, f"entry_length_{length}")
    return inject


def inject_raw_flag_on_coded(plan, table, line):
    coded = _coded_lines(plan)
    if not coded:
        return None
    k = coded[line % len(coded)]
    record = plan.contents[k]
    return _set_line(plan, k, _with_header(record, header_value(record) | RAW_FLAG), Fault.RAW_LENGTH,
                     "raw_length")


def inject_raw_truncated(plan, table, line):
    raw = _raw_lines(plan)
    if not raw:
        return None
    k = raw[line % len(raw)]
    return _set_line(plan, k, plan.contents[k][:RAW_RECORD_BYTES - 1], Fault.RAW_LENGTH, "raw_length")


def inject_raw_flag_cleared(plan, table, line):
    raw = _raw_lines(plan)
    if not raw:
        return None
    k = raw[line % len(raw)]
    record = plan.contents[k]
    return _set_line(plan, k, _with_header(record, header_value(record) & ~RAW_FLAG), Fault.CODED_LENGTH,
                     "coded_length")


def inject_quarter_field(quarter, value):
    def inject(plan, table, line):
        coded = _coded_lines(plan)
        if not coded:
            return None
        k = coded[line % len(coded)]
        record = plan.contents[k]
        shift = 4 * quarter
        header = header_value(record) & ~(0xF << shift) | value << shift
        return _set_line(plan, k, _with_header(record, header), Fault.QUARTER_LENGTH,
                         f"quarter_length_q{quarter}_{value}")
    return inject


def inject_last_quarter_range(plan, table, line):
    # Header quarters of 1 byte each leave quarter 3 longer than 12 bytes.
    for k in _coded_lines(plan):
        record = plan.contents[k]
        if len(record) - HEADER_BYTES - 3 > MAX_QUARTER_BYTES:
            return _set_line(plan, k, _with_header(record, 0x111), Fault.QUARTER_LENGTH, "quarter_length_q3_long")
    return None


def inject_last_quarter_empty(plan, table, line):
    # Quarter 2 absorbs quarter 3, which is left with no bytes.
    for k in _coded_lines(plan):
        record = plan.contents[k]
        lengths = quarter_lengths(record)
        if lengths[2] + lengths[3] <= 0xF:
            header = header_value(record) & ~0xF00 | (lengths[2] + lengths[3]) << 8
            return _set_line(plan, k, _with_header(record, header), Fault.QUARTER_LENGTH, "quarter_length_q3_0")
    return None


def inject_quarter_shift(quarter):
    # Quarter 0 or 2 takes the first byte of the next quarter, so its codes end
    # a byte early. The next quarter is in the same half, and the other half
    # keeps its bytes and decodes.
    def inject(plan, table, line):
        for k in _coded_lines(plan):
            record = plan.contents[k]
            lengths = quarter_lengths(record)
            if lengths[quarter] <= MAX_QUARTER_BYTES - 1 and lengths[quarter + 1] >= 2:
                header = header_value(record) + (1 << 4 * quarter)
                if quarter + 1 < 3:
                    header -= 1 << 4 * (quarter + 1)
                kind = "quarter_end" if quarter == 0 else f"quarter_end_q{quarter}"
                return _set_line(plan, k, _with_header(record, header), Fault.QUARTER_END, kind,
                                 (quarter // 2,))
        return None
    return inject


def inject_quarter_shift_down(plan, table, line):
    # Quarter 0 loses its last byte, so its codes run past its end. Zero bits
    # can still decode to a short tail, so only a line that fails is taken.
    for k in _coded_lines(plan):
        record = plan.contents[k]
        lengths = quarter_lengths(record)
        if lengths[0] >= 2 and lengths[1] <= MAX_QUARTER_BYTES - 1:
            changed = _with_header(record, header_value(record) - 1 + (1 << 4))
            if decode_record(table, changed) is Fault.QUARTER_END:
                return _set_line(plan, k, changed, Fault.QUARTER_END, "quarter_end_early", (0,))
    return None


def inject_undecodable(quarter):
    # Erased bytes at the start of one quarter, which the reserved all-ones
    # window never decodes. Only that quarter's half fails.
    def inject(plan, table, line):
        for k in _coded_lines(plan):
            record = bytearray(plan.contents[k])
            lengths = quarter_lengths(record)
            if lengths[quarter] >= 2:
                start = HEADER_BYTES + sum(lengths[:quarter])
                record[start:start + 2] = b"\xff\xff"
                return _set_line(plan, k, bytes(record), Fault.UNDECODABLE, f"undecodable_q{quarter}",
                                 (quarter // 2,))
        return None
    return inject


def inject_ignored_header_bits(plan, table, line):
    coded = _coded_lines(plan)
    raw = _raw_lines(plan)
    if not coded:
        return None
    k = coded[0]
    _set_line(plan, k, _with_header(plan.contents[k], header_value(plan.contents[k]) | 0x7000), None,
              "ignored_bits")
    if raw:
        _set_line(plan, raw[0], _with_header(plan.contents[raw[0]], 0xFFFF), None, "ignored_bits")
    return plan


def inject_ignored_padding(plan, table, line):
    for k in _coded_lines(plan):
        record = bytearray(plan.contents[k])
        start = HEADER_BYTES
        for length in quarter_lengths(record):
            bits = decode_bits(table, bytes(record[start:start + length]), QUARTER_BYTES)[1]
            if bits % 8:
                record[start + length - 1] |= (1 << (8 - bits % 8)) - 1
                return _set_line(plan, k, bytes(record), None, "ignored_padding")
            start += length
    return None


def inject_ignored_entry_bits(plan, table, line):
    plan.reserved = RESERVED_MASK
    plan.kind = "ignored_entry_bits"
    return plan


# Kinds in the order they are spread over the corrupt window.
INJECTIONS = [
    ("entry_erased", inject_entry_erased),
    ("entry_length_0", inject_entry_length(0)),
    ("raw_flag_on_coded", inject_raw_flag_on_coded),
    ("quarter_q0_0", inject_quarter_field(0, 0)),
    ("undecodable_q3", inject_undecodable(3)),
    ("entry_space", inject_entry_space),
    ("entry_length_5", inject_entry_length(5)),
    ("raw_truncated", inject_raw_truncated),
    ("quarter_q1_13", inject_quarter_field(1, 13)),
    ("quarter_end", inject_quarter_shift(0)),
    ("ignored_header_bits", inject_ignored_header_bits),
    ("entry_length_35", inject_entry_length(35)),
    ("raw_flag_cleared", inject_raw_flag_cleared),
    ("quarter_q2_15", inject_quarter_field(2, 15)),
    ("undecodable_q0", inject_undecodable(0)),
    ("entry_space_edge", inject_entry_space_edge),
    ("entry_length_62", inject_entry_length(62)),
    ("quarter_q3_long", inject_last_quarter_range),
    ("quarter_q3_0", inject_last_quarter_empty),
    ("quarter_end_early", inject_quarter_shift_down),
    ("ignored_padding", inject_ignored_padding),
    ("entry_erased", inject_entry_erased),
    ("raw_flag_on_coded", inject_raw_flag_on_coded),
    ("raw_flag_cleared", inject_raw_flag_cleared),
    ("undecodable_q2", inject_undecodable(2)),
    ("ignored_entry_bits", inject_ignored_entry_bits),
    ("entry_space", inject_entry_space),
    ("quarter_end", inject_quarter_shift(0)),
    ("undecodable_q1", inject_undecodable(1)),
    ("quarter_end_q2", inject_quarter_shift(2)),
]


def corrupt_plans(table: CodeTable, window: bytes) -> list[GroupPlan]:
    """Clean plans with the injections spread over odd groups; even groups stay clean."""
    plans = clean_plans(table, window)
    group = 1
    for number, (name, inject) in enumerate(INJECTIONS):
        while True:
            if group >= len(plans):
                raise AssertionError(f"no group left for injection {name}")
            plan = plans[group]
            result = inject(plan, table, number % GROUP_LINES)
            group += 2
            if result is not None:
                break
    return plans


def mismatches(image: Image, window: bytes) -> list[str]:
    """Halves whose response differs from what their plan intends."""
    problems = []
    for line, halves in enumerate(image.responses()):
        plan = image.plans[line // GROUP_LINES]
        k = line % GROUP_LINES
        wanted_line = plan.replaced.get(k, window[LINE_BYTES * line:LINE_BYTES * (line + 1)])
        for h, response in enumerate(halves):
            fault = plan.expected[k][h]
            if fault is not None:
                if response is not fault:
                    problems.append(f"line {line} half {h}: {plan.kind} gives {response!r}, not {fault.name}")
                continue
            wanted = wanted_line[HALF_BYTES * h:HALF_BYTES * (h + 1)]
            if response != wanted:
                problems.append(f"line {line} half {h}: {plan.kind or 'clean'} gives {response!r}")
    return problems
