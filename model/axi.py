# ============================================================================
# axi.py  Expected beats of an AXI4 read burst
# ============================================================================

from dataclasses import dataclass

ADDRESS_BITS = 26
SPACE_BYTES = 1 << ADDRESS_BITS
BEAT_BYTES = 16
LINE_BYTES = 32

FIXED = 0
INCR = 1
WRAP = 2

OKAY = 0
SLVERR = 2

WRAP_LENGTHS = (1, 3, 7, 15)


@dataclass(frozen=True)
class Beat:
    data: bytes
    rresp: int
    rlast: bool


@dataclass
class Window:
    """Covered window bytes, with one validity flag per 32-byte line."""
    data: bytes
    line_ok: list[bool]
    enabled: bool = True

    def __post_init__(self):
        if len(self.data) != LINE_BYTES * len(self.line_ok):
            raise ValueError("one validity flag per line")

    def block(self, address: int) -> tuple[bytes, int]:
        start = address & ~(BEAT_BYTES - 1)
        line = start // LINE_BYTES
        if line >= len(self.line_ok) or not self.line_ok[line]:
            return bytes(BEAT_BYTES), SLVERR
        return bytes(self.data[start:start + BEAT_BYTES]), OKAY


# ----------------------------------------------------------------------------
# Beat addresses
# ----------------------------------------------------------------------------

def beat_addresses(araddr: int, arlen: int, arsize: int, arburst: int) -> list[int] | None:
    """Address of every beat, or None for a burst answered with SLVERR unread."""
    if not (0 <= araddr < SPACE_BYTES and 0 <= arlen <= 255 and 0 <= arsize <= 7 and 0 <= arburst <= 3):
        raise ValueError("field outside its port width")
    if arburst == 3 or arsize > 4:
        return None
    size = 1 << arsize

    if arburst == FIXED:
        return [araddr] * (arlen + 1)

    if arburst == INCR:
        aligned = araddr & ~(size - 1)
        return [araddr] + [(aligned + n * size) % SPACE_BYTES for n in range(1, arlen + 1)]

    # wrap
    if arlen not in WRAP_LENGTHS or araddr % size:
        return None
    total = (arlen + 1) * size
    boundary = araddr & ~(total - 1)
    return [boundary + (araddr - boundary + n * size) % total for n in range(arlen + 1)]


# ----------------------------------------------------------------------------
# Burst response
# ----------------------------------------------------------------------------

def read_burst(window: Window, araddr: int, arlen: int, arsize: int, arburst: int) -> list[Beat]:
    addresses = beat_addresses(araddr, arlen, arsize, arburst)
    if addresses is None or not window.enabled:
        return [Beat(bytes(BEAT_BYTES), SLVERR, n == arlen) for n in range(arlen + 1)]

    beats = []
    for n, address in enumerate(addresses):
        data, rresp = window.block(address)
        beats.append(Beat(data, rresp, n == arlen))
    return beats
