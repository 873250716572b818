# ============================================================================
# ring.py  Register ring frames, boot sequence and node forwarding
# ============================================================================

from dataclasses import dataclass, replace

from .huffman import MAX_LENGTH, CodeTable

REGISTER_WRITE = 0x01
REGISTER_READ = 0x02
SYMBOL_WRITE = 0x03
SYMBOL_READ = 0x04
REGISTER_READ_RESPONSE = 0x82
SYMBOL_READ_RESPONSE = 0x84
RESPONSE_BIT = 0x80

FRAME_LENGTHS = {
    REGISTER_WRITE:         7,
    REGISTER_READ:          3,
    SYMBOL_WRITE:           7,
    SYMBOL_READ:            3,
    REGISTER_READ_RESPONSE: 7,
    SYMBOL_READ_RESPONSE:   7,
}

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CONTROL = 0x00
TABLE_BASE = 0x01
COUNT1 = 0x02
STATUS = 0x0E
RESERVED_FIRST = 0x10
RESERVED_LAST = 0x17

CONTROL_ENABLE = 1 << 0
CONTROL_INVALIDATE_ALL = 1 << 1
STATUS_CORE_READY = 1 << 0
STATUS_CONFIG_PENDING = 1 << 1
STATUS_SYMBOL_OVERRUN = 1 << 8
STATUS_DROPPED_FRAME = 1 << 9
STATUS_DROPPED_READ = 1 << 10


def count_register(length: int) -> int:
    if not 1 <= length <= MAX_LENGTH:
        raise ValueError("code length outside 1..12")
    return COUNT1 + length - 1


class FrameError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Frame:
    hop: int
    command: int
    address: int
    data: int | None = None

    def encode(self) -> bytes:
        if self.command not in FRAME_LENGTHS:
            raise FrameError(f"unknown command {self.command:#04x}")
        if not (0 <= self.hop <= 0xFF and 0 <= self.address <= 0xFF):
            raise FrameError("hop count and address are one byte each")
        if FRAME_LENGTHS[self.command] == 3:
            if self.data is not None:
                raise FrameError("a read request carries no data")
            return bytes([self.hop, self.command, self.address])
        if self.data is None or not 0 <= self.data < 1 << 32:
            raise FrameError("frame needs 32-bit data")
        return bytes([self.hop, self.command, self.address]) + self.data.to_bytes(4, "little")

    @property
    def is_response(self) -> bool:
        return bool(self.command & RESPONSE_BIT)


def register_write(hop: int, address: int, value: int) -> Frame:
    return Frame(hop, REGISTER_WRITE, address, value)


def register_read(hop: int, address: int) -> Frame:
    return Frame(hop, REGISTER_READ, address)


def symbol_write(hop: int, index: int, symbol: int) -> Frame:
    return Frame(hop, SYMBOL_WRITE, index, symbol & 0xFF)


def symbol_read(hop: int, index: int) -> Frame:
    return Frame(hop, SYMBOL_READ, index)


def parse(data: bytes) -> Frame:
    """Frame from the bytes seen while ring_in_frame was high."""
    if len(data) < 2:
        raise FrameError("frame shorter than hop count and command")
    command = data[1]
    if command not in FRAME_LENGTHS:
        raise FrameError(f"unknown command {command:#04x}")
    if len(data) != FRAME_LENGTHS[command]:
        raise FrameError(f"command {command:#04x} with {len(data)} bytes")
    payload = int.from_bytes(data[3:7], "little") if len(data) == 7 else None
    return Frame(data[0], command, data[2], payload)


def forward(frame: Frame) -> Frame | None:
    """What a node passes on: None when it consumes the frame."""
    if frame.is_response:
        return frame
    if frame.hop == 0:
        return None
    return replace(frame, hop=frame.hop - 1)


def response(request: Frame, value: int) -> Frame:
    # The response echoes the address of its read.
    if request.command == REGISTER_READ:
        return Frame(0, REGISTER_READ_RESPONSE, request.address, value)
    if request.command == SYMBOL_READ:
        return Frame(0, SYMBOL_READ_RESPONSE, request.address, value & 0xFF)
    raise FrameError("only reads are answered")


# ----------------------------------------------------------------------------
# Byte stream on the ring
# ----------------------------------------------------------------------------

def stream(frames: list[Frame], gap: int = 1) -> list[tuple[int, int]]:
    """(ring_in_frame, ring_in_data) per ring_clk cycle, with idle cycles between frames."""
    if gap < 1:
        raise ValueError("frames need at least one idle cycle between them")
    cycles = []
    for frame in frames:
        cycles += [(1, value) for value in frame.encode()]
        cycles += [(0, 0)] * gap
    return cycles


def split(cycles: list[tuple[int, int]]) -> list[bytes]:
    frames = []
    current = bytearray()
    for in_frame, value in cycles:
        if in_frame:
            current.append(value)
        elif current:
            frames.append(bytes(current))
            current = bytearray()
    if current:
        frames.append(bytes(current))
    return frames


# ----------------------------------------------------------------------------
# Boot sequence
# ----------------------------------------------------------------------------

def configuration_frames(table: CodeTable, table_base: int, hop: int = 0) -> list[Frame]:
    """Offset table base, code counts and symbols, then the enable."""
    frames = [register_write(hop, TABLE_BASE, table_base)]
    frames += [register_write(hop, count_register(length), table.counts[length])
               for length in range(1, MAX_LENGTH + 1)]
    frames += [symbol_write(hop, index, symbol) for index, symbol in enumerate(table.symbols)]
    frames.append(register_write(hop, CONTROL, CONTROL_ENABLE))
    return frames
