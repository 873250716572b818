# ============================================================================
# test_axi.py  Burst beat addresses and beat responses
# ============================================================================

import pytest

from model.axi import FIXED, INCR, OKAY, SLVERR, WRAP, Window, beat_addresses, read_burst

DATA = bytes((n * 7 + 3) & 0xFF for n in range(512))


def window(line_ok=None, enabled=True):
    return Window(DATA, line_ok if line_ok is not None else [True] * 16, enabled)


# ----------------------------------------------------------------------------
# Beat addresses, worked from the AXI4 burst rules
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("burst, expected", [
    # INCR, full 16-byte beats from an unaligned start
    ((0x1004, 2, 4, INCR), [0x1004, 0x1010, 0x1020]),
    # INCR, 4-byte beats: later beats are aligned to the size
    ((0x1006, 3, 2, INCR), [0x1006, 0x1008, 0x100C, 0x1010]),
    # INCR, 1-byte beats
    ((0x0005, 2, 0, INCR), [0x5, 0x6, 0x7]),
    # INCR past the top of the 26-bit window
    ((0x3FFFFF0, 1, 4, INCR), [0x3FFFFF0, 0x0000000]),
    ((0x3FFFFFE, 2, 0, INCR), [0x3FFFFFE, 0x3FFFFFF, 0x0000000]),
    # WRAP, four 4-byte beats in a 16-byte block
    ((0x0038, 3, 2, WRAP), [0x38, 0x3C, 0x30, 0x34]),
    # WRAP, four 16-byte beats in a 64-byte block
    ((0x1030, 3, 4, WRAP), [0x1030, 0x1000, 0x1010, 0x1020]),
    # WRAP, two 16-byte beats: the other half of the line
    ((0x0010, 1, 4, WRAP), [0x10, 0x00]),
    # WRAP, sixteen 8-byte beats starting mid-block
    ((0x0168, 15, 3, WRAP), [0x100 + (0x68 + 8 * n) % 0x80 for n in range(16)]),
    # WRAP blocks smaller than one beat of the bus
    ((0x003C, 1, 2, WRAP), [0x3C, 0x38]),
    ((0x0007, 3, 0, WRAP), [0x7, 0x4, 0x5, 0x6]),
    # WRAP from the block start behaves as INCR
    ((0x2000, 7, 4, WRAP), [0x2000 + 16 * n for n in range(8)]),
    # FIXED repeats the address
    ((0x0123, 3, 4, FIXED), [0x123] * 4),
    ((0x0123, 0, 0, FIXED), [0x123]),
])
def test_beat_addresses(burst, expected):
    assert beat_addresses(*burst) == expected


@pytest.mark.parametrize("burst", [
    (0x0000, 0, 0, 3),      # reserved burst type
    (0x0000, 3, 5, INCR),   # 32-byte beats on a 16-byte bus
    (0x0000, 0, 7, FIXED),
    (0x0000, 2, 4, WRAP),   # three beats
    (0x0000, 4, 2, WRAP),   # five beats
    (0x0000, 0, 4, WRAP),   # one beat
    (0x0034, 3, 3, WRAP),   # not aligned to 8 bytes
    (0x0001, 1, 1, WRAP),   # not aligned to 2 bytes
])
def test_illegal_bursts(burst):
    assert beat_addresses(*burst) is None


def test_field_outside_port_width():
    with pytest.raises(ValueError):
        beat_addresses(1 << 26, 0, 0, INCR)
    with pytest.raises(ValueError):
        beat_addresses(0, 256, 0, INCR)


# ----------------------------------------------------------------------------
# Beat responses
# ----------------------------------------------------------------------------

def test_beats_return_the_aligned_block():
    beats = read_burst(window(), 0x1B, 3, 2, INCR)
    assert [beat.data for beat in beats] == [DATA[0x10:0x20], DATA[0x10:0x20], DATA[0x20:0x30], DATA[0x20:0x30]]
    assert [beat.rresp for beat in beats] == [OKAY] * 4
    assert [beat.rlast for beat in beats] == [False, False, False, True]


def test_wrap_beats_data():
    beats = read_burst(window(), 0x30, 3, 4, WRAP)
    assert [beat.data for beat in beats] == [DATA[0x30:0x40], DATA[0x00:0x10], DATA[0x10:0x20], DATA[0x20:0x30]]


def test_illegal_burst_answers_slverr_on_every_beat():
    beats = read_burst(window(), 0x10, 2, 4, WRAP)
    assert len(beats) == 3
    assert all(beat.rresp == SLVERR and beat.data == bytes(16) for beat in beats)
    assert [beat.rlast for beat in beats] == [False, False, True]


def test_disabled_cache_answers_slverr():
    beats = read_burst(window(enabled=False), 0x0, 1, 4, INCR)
    assert [(beat.rresp, beat.data, beat.rlast) for beat in beats] == [(SLVERR, bytes(16), False),
                                                                       (SLVERR, bytes(16), True)]


def test_bad_line_answers_slverr_for_its_beats_only():
    line_ok = [True] * 16
    line_ok[1] = False
    beats = read_burst(window(line_ok), 0x10, 3, 4, INCR)
    assert [beat.rresp for beat in beats] == [OKAY, SLVERR, SLVERR, OKAY]
    assert beats[1].data == bytes(16) and beats[3].data == DATA[0x40:0x50]


def test_beats_beyond_the_window_answer_slverr():
    beats = read_burst(window(), 0x1F0, 1, 4, INCR)
    assert [beat.rresp for beat in beats] == [OKAY, SLVERR]
    assert beats[1].data == bytes(16)


def test_long_incr_burst():
    beats = read_burst(window(), 0x0, 255, 0, INCR)
    assert len(beats) == 256 and beats[-1].rlast and not any(beat.rlast for beat in beats[:-1])
    assert beats[255].data == DATA[0xF0:0x100]
