# ============================================================================
# record.py  Line record encoding and checked decoding
# ============================================================================

import enum

from .huffman import MAX_LENGTH, CodeTable, decode_bits, encode_bits

LINE_BYTES = 32
QUARTER_BYTES = 8
QUARTERS = 4
HALVES = 2
HALF_BYTES = LINE_BYTES // HALVES
HEADER_BYTES = 2
RAW_RECORD_BYTES = HEADER_BYTES + LINE_BYTES
MIN_RECORD_BYTES = HEADER_BYTES + QUARTERS
MAX_QUARTER_BYTES = QUARTER_BYTES * MAX_LENGTH // 8
RAW_FLAG = 0x8000


class Fault(enum.Enum):
    ENTRY_LENGTH = "entry length outside 6..34"
    ENTRY_SPACE = "record passes the top of the flash space"
    RAW_LENGTH = "raw flag with a length other than 34"
    CODED_LENGTH = "raw flag clear with a length of 34"
    QUARTER_LENGTH = "quarter length outside 1..12"
    UNDECODABLE = "window matches no code"
    QUARTER_END = "codes do not end in the last byte of the quarter"


# ----------------------------------------------------------------------------
# Header fields
# ----------------------------------------------------------------------------

def coded_header(quarter_lengths: list[int]) -> bytes:
    value = quarter_lengths[0] | quarter_lengths[1] << 4 | quarter_lengths[2] << 8
    return value.to_bytes(HEADER_BYTES, "little")


def raw_header() -> bytes:
    return RAW_FLAG.to_bytes(HEADER_BYTES, "little")


def header_value(record: bytes) -> int:
    return int.from_bytes(record[:HEADER_BYTES], "little")


def quarter_lengths(record: bytes) -> list[int]:
    """Quarter lengths that a coded header and the record length give."""
    header = header_value(record)
    lengths = [header & 0xF, header >> 4 & 0xF, header >> 8 & 0xF]
    lengths.append(len(record) - HEADER_BYTES - sum(lengths))
    return lengths


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def encode_quarters(table: CodeTable, line: bytes) -> list[bytes] | None:
    """Coded quarters, or None when a byte of the line has no code."""
    quarters = []
    for q in range(QUARTERS):
        coded = encode_bits(table, line[QUARTER_BYTES * q:QUARTER_BYTES * (q + 1)])
        if coded is None:
            return None
        quarters.append(coded[0])
    return quarters


def encode_line(table: CodeTable, line: bytes) -> bytes:
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 32 bytes")
    quarters = encode_quarters(table, line)

    # raw fallback
    if (quarters is None
            or any(len(quarter) > MAX_QUARTER_BYTES for quarter in quarters)
            or HEADER_BYTES + sum(map(len, quarters)) >= RAW_RECORD_BYTES):
        return raw_header() + bytes(line)

    return coded_header([len(quarter) for quarter in quarters]) + b"".join(quarters)


def is_raw(record: bytes) -> bool:
    return bool(header_value(record) & RAW_FLAG)


# ----------------------------------------------------------------------------
# Checked decoder
# ----------------------------------------------------------------------------

def check_header(record: bytes) -> Fault | None:
    """Failed check of the record length or header, which covers the whole line."""
    if not MIN_RECORD_BYTES <= len(record) <= RAW_RECORD_BYTES:
        return Fault.ENTRY_LENGTH

    # raw record
    if is_raw(record):
        return Fault.RAW_LENGTH if len(record) != RAW_RECORD_BYTES else None

    # coded header
    if len(record) == RAW_RECORD_BYTES:
        return Fault.CODED_LENGTH
    if any(not 1 <= length <= MAX_QUARTER_BYTES for length in quarter_lengths(record)):
        return Fault.QUARTER_LENGTH
    return None


def decode_quarter(table: CodeTable, quarter: bytes) -> bytes | Fault:
    decoded = decode_bits(table, quarter, QUARTER_BYTES)
    if decoded is None:
        return Fault.UNDECODABLE
    data, bits = decoded
    if -(-bits // 8) != len(quarter):
        return Fault.QUARTER_END
    return data


def decode_halves(table: CodeTable, record: bytes) -> list[bytes | Fault]:
    """Plain bytes or the first failed check of each 16-byte half of the line.

    A header fault fails both halves. Every quarter is decoded, and a half
    fails only on a fault of one of its own two quarters.
    """
    fault = check_header(record)
    if fault is not None:
        return [fault] * HALVES
    if is_raw(record):
        body = record[HEADER_BYTES:]
        return [bytes(body[HALF_BYTES * h:HALF_BYTES * (h + 1)]) for h in range(HALVES)]

    quarters = []
    start = HEADER_BYTES
    for length in quarter_lengths(record):
        quarters.append(decode_quarter(table, record[start:start + length]))
        start += length

    halves = []
    for h in range(HALVES):
        pair = quarters[2 * h:2 * h + 2]
        faults = [quarter for quarter in pair if isinstance(quarter, Fault)]
        halves.append(faults[0] if faults else pair[0] + pair[1])
    return halves


def whole_line(halves: list[bytes | Fault]) -> bytes | Fault:
    """The line when both halves decode, else the first half's fault."""
    for half in halves:
        if isinstance(half, Fault):
            return half
    return b"".join(halves)


def decode_record(table: CodeTable, record: bytes) -> bytes | Fault:
    """Plain line of a record of exactly the entry's length, or the first failed check."""
    return whole_line(decode_halves(table, record))
