# ============================================================================
# record.py  Line record encoding and checked decoding
# ============================================================================

import enum

from .huffman import MAX_LENGTH, CodeTable, decode_bits, encode_bits

LINE_BYTES = 32
QUARTER_BYTES = 8
QUARTERS = 4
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

def decode_record(table: CodeTable, record: bytes) -> bytes | Fault:
    """Plain line of a record of exactly the entry's length, or the first failed check."""
    if not MIN_RECORD_BYTES <= len(record) <= RAW_RECORD_BYTES:
        return Fault.ENTRY_LENGTH

    # raw record
    if is_raw(record):
        if len(record) != RAW_RECORD_BYTES:
            return Fault.RAW_LENGTH
        return bytes(record[HEADER_BYTES:])

    # coded header
    if len(record) == RAW_RECORD_BYTES:
        return Fault.CODED_LENGTH
    lengths = quarter_lengths(record)
    if any(not 1 <= length <= MAX_QUARTER_BYTES for length in lengths):
        return Fault.QUARTER_LENGTH

    # quarters
    line = bytearray()
    start = HEADER_BYTES
    for length in lengths:
        decoded = decode_bits(table, record[start:start + length], QUARTER_BYTES)
        if decoded is None:
            return Fault.UNDECODABLE
        data, bits = decoded
        if -(-bits // 8) != length:
            return Fault.QUARTER_END
        line += data
        start += length
    return bytes(line)
