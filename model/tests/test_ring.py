# ============================================================================
# test_ring.py  Ring frames, forwarding and boot sequence
# ============================================================================

import pytest

from model.huffman import CodeTable
from model.ring import (CONTROL, CONTROL_ENABLE, COUNT1, STATUS, SYMBOL_WRITE, TABLE_BASE, Frame,
                        FrameError, configuration_frames, count_register, forward, parse,
                        register_read, register_write, response, split, stream, symbol_read,
                        symbol_write)


# ----------------------------------------------------------------------------
# Frame bytes
# ----------------------------------------------------------------------------

def test_frame_bytes_hand_examples():
    assert register_write(2, TABLE_BASE, 0x0123456).encode() == bytes([2, 0x01, 0x01, 0x56, 0x34, 0x12, 0x00])
    assert register_read(0, STATUS).encode() == bytes([0, 0x02, 0x0E])
    assert symbol_write(1, 5, 0xAB).encode() == bytes([1, 0x03, 0x05, 0xAB, 0, 0, 0])
    assert symbol_read(0, 255).encode() == bytes([0, 0x04, 0xFF])
    assert response(register_read(3, STATUS), 0x00000701).encode() == bytes([0, 0x82, 0x0E, 0x01, 0x07, 0, 0])
    assert response(symbol_read(0, 9), 0x1C5).encode() == bytes([0, 0x84, 0x09, 0xC5, 0, 0, 0])


def test_count_registers():
    assert [count_register(length) for length in (1, 12)] == [0x02, 0x0D]
    with pytest.raises(ValueError):
        count_register(13)


@pytest.mark.parametrize("frame", [
    register_write(0, CONTROL, 1),
    register_read(7, 0x0D),
    symbol_write(0, 200, 0x13),
    symbol_read(1, 3),
    Frame(0, 0x82, 0x0E, 0xFFFFFFFF),
    Frame(0, 0x84, 0x10, 0x55),
])
def test_parse_round_trip(frame):
    assert parse(frame.encode()) == frame


@pytest.mark.parametrize("data", [
    bytes([0, 0x01, 0x00, 1, 0, 0]),          # write one byte short
    bytes([0, 0x02, 0x0E, 0, 0, 0, 0]),       # read with data
    bytes([0, 0x05, 0x00]),                   # unknown command
    bytes([0, 0x00, 0x00, 0, 0, 0, 0]),
    bytes([0]),
])
def test_parse_rejects_bad_frames(data):
    with pytest.raises(FrameError):
        parse(data)


def test_encode_rejects_missing_or_extra_data():
    with pytest.raises(FrameError):
        Frame(0, 0x01, 0x00).encode()
    with pytest.raises(FrameError):
        Frame(0, 0x02, 0x00, 5).encode()


# ----------------------------------------------------------------------------
# Forwarding and the byte stream
# ----------------------------------------------------------------------------

def test_forwarding():
    assert forward(register_write(0, CONTROL, 1)) is None
    assert forward(register_write(3, CONTROL, 1)) == register_write(2, CONTROL, 1)
    answer = response(register_read(0, STATUS), 1)
    assert forward(answer) == answer


def test_stream_round_trip_with_idle_gaps():
    frames = [register_write(0, CONTROL, 1), register_read(0, STATUS), symbol_write(0, 1, 2)]
    cycles = stream(frames, gap=2)
    assert len(cycles) == 7 + 2 + 3 + 2 + 7 + 2
    assert cycles[7:9] == [(0, 0), (0, 0)]
    assert [parse(data) for data in split(cycles)] == frames
    with pytest.raises(ValueError):
        stream(frames, gap=0)


# ----------------------------------------------------------------------------
# Boot sequence
# ----------------------------------------------------------------------------

def test_configuration_frames():
    table = CodeTable.from_lengths({0x41: 1, 0x42: 2, 0x43: 3, 0x44: 3})
    frames = configuration_frames(table, 0x00ABCDE, hop=1)
    assert frames[0] == register_write(1, TABLE_BASE, 0x00ABCDE)
    assert frames[1:13] == [register_write(1, COUNT1 + n, count) for n, count in enumerate([1, 1, 2] + [0] * 9)]
    assert frames[13:17] == [symbol_write(1, index, symbol) for index, symbol in enumerate(b"ABCD")]
    assert frames[17] == register_write(1, CONTROL, CONTROL_ENABLE)
    assert len(frames) == 18
    assert all(frame.command != SYMBOL_WRITE or frame.address < len(table) for frame in frames)
