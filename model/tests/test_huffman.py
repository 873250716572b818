# ============================================================================
# test_huffman.py  Bounded canonical code, tables and lane decoding
# ============================================================================

import itertools
import random
from fractions import Fraction

import pytest

from model.huffman import (MAX_LENGTH, RESERVED_LEAF, CodeTable, decode_bits, encode_bits,
                           huffman_lengths, limited_lengths)


def cost(weights, lengths):
    return sum(weights[symbol] * lengths[symbol] for symbol in weights)


def kraft(lengths):
    return sum(Fraction(1, 2 ** length) for length in lengths.values())


def prefix_decode(table, window):
    """Plain prefix-code lookup, independent of the limit comparison."""
    for symbol, (code, length) in table.codes.items():
        if window >> (MAX_LENGTH - length) == code:
            return symbol, length
    return None


# ----------------------------------------------------------------------------
# Hand-worked tables
# ----------------------------------------------------------------------------

def test_canonical_tables_from_lengths():
    # A=0, B=10, C=110, D=111
    table = CodeTable.from_lengths({0x44: 3, 0x41: 1, 0x43: 3, 0x42: 2})
    assert table.counts[1:] == [1, 1, 2] + [0] * 9
    assert table.symbols == [0x41, 0x42, 0x43, 0x44]
    assert table.code[1:5] == [0, 2, 6, 16]
    assert table.code[12] == 4096
    assert table.base[1:5] == [0, 1, 2, 4]
    assert table.base[12] == 4
    assert table.limit[1:] == [2048, 3072, 4096] + [4096] * 9
    assert table.codes == {0x41: (0, 1), 0x42: (2, 2), 0x43: (6, 3), 0x44: (7, 3)}
    assert table.decode_window(0b110000000000) == (0x43, 3)
    assert table.decode_window(0x7FF) == (0x41, 1)
    assert table.decode_window(0xBFF) == (0x42, 2)
    assert table.decode_window(0xFFF) == (0x44, 3)


def test_canonical_tables_from_counts_keep_top_free():
    # Huffman over a:10 b:4 c:2 d:1 and the zero-weight reserved leaf gives
    # a=0, b=10, c=110, d=1110, with 1111 left unused.
    table = CodeTable.from_counts({0x61: 10, 0x62: 4, 0x63: 2, 0x64: 1})
    assert table.counts[1:] == [1, 1, 1, 1] + [0] * 8
    assert table.symbols == [0x61, 0x62, 0x63, 0x64]
    assert table.code[1:6] == [0, 2, 6, 14, 30]
    assert table.base[1:6] == [0, 1, 2, 3, 4]
    assert table.limit[1:] == [2048, 3072, 3584, 3840] + [3840] * 8
    assert table.decode_window(0xEFF) == (0x64, 4)
    assert table.decode_window(0xF00) is None
    assert table.decode_window(0xFFF) is None


def test_limited_lengths_hand_example():
    # With 3-bit codes at most, a stays at 1 bit and the rest share 3 bits.
    weights = {0x61: 10, 0x62: 4, 0x63: 2, 0x64: 1, RESERVED_LEAF: 0}
    assert limited_lengths(weights, 3) == {0x61: 1, 0x62: 3, 0x63: 3, 0x64: 3, RESERVED_LEAF: 3}
    assert limited_lengths(weights, 12) == {0x61: 1, 0x62: 2, 0x63: 3, 0x64: 4, RESERVED_LEAF: 4}


# ----------------------------------------------------------------------------
# Length limiting
# ----------------------------------------------------------------------------

def test_limited_lengths_optimal_against_exhaustive_search():
    rng = random.Random(11)
    for _ in range(60):
        n = rng.randrange(2, 7)
        weights = {symbol: rng.choice([0, 1, 1, 2, 3, 5, 8, 40, 100]) for symbol in range(n)}
        minimum_length = (n - 1).bit_length()
        max_length = rng.randrange(max(1, minimum_length), 6)
        best = min(sum(weights[s] * lengths[s] for s in range(n))
                   for lengths in itertools.product(range(1, max_length + 1), repeat=n)
                   if sum(Fraction(1, 2 ** length) for length in lengths) <= 1)
        lengths = limited_lengths(weights, max_length)
        assert cost(weights, lengths) == best
        assert kraft(lengths) <= 1
        assert max(lengths.values()) <= max_length


def test_limited_lengths_match_huffman_when_unconstrained():
    rng = random.Random(12)
    for _ in range(20):
        weights = {symbol: rng.randrange(100, 2000) for symbol in range(rng.randrange(2, 257))}
        huffman = huffman_lengths(weights)
        assert max(huffman.values()) <= MAX_LENGTH
        assert cost(weights, limited_lengths(weights)) == cost(weights, huffman)


def test_length_bound_on_fibonacci_weights():
    fibonacci = [1, 1]
    while len(fibonacci) < 30:
        fibonacci.append(fibonacci[-1] + fibonacci[-2])
    weights = dict(enumerate(fibonacci))
    assert max(huffman_lengths(weights).values()) == 29
    lengths = limited_lengths(weights)
    assert max(lengths.values()) == MAX_LENGTH
    assert kraft(lengths) == 1
    assert cost(weights, lengths) > cost(weights, huffman_lengths(weights))


def test_too_many_symbols_for_the_bound():
    with pytest.raises(ValueError):
        limited_lengths({symbol: 1 for symbol in range(9)}, 3)


def test_reserved_leaf_leaves_kraft_below_one():
    rng = random.Random(13)
    counts = {symbol: rng.randrange(1, 500) for symbol in range(256)}
    reserved = CodeTable.from_counts(counts)
    complete = CodeTable.from_counts(counts, reserve_top=False)
    assert len(reserved) == len(complete) == 256
    assert complete.kraft_numerator() == 4096
    assert reserved.kraft_numerator() < 4096
    assert reserved.limit[MAX_LENGTH] <= 0xFFF
    assert reserved.decode_window(0xFFF) is None


def test_single_symbol_code():
    table = CodeTable.from_counts({0x5A: 9}, reserve_top=False)
    assert table.counts[1:] == [1] + [0] * 11
    assert table.codes == {0x5A: (0, 1)}
    assert table.decode_window(0x7FF) == (0x5A, 1)
    assert table.decode_window(0x800) is None
    assert encode_bits(table, b"\x5a" * 8) == (b"\x00", 8)


def test_kraft_above_one_rejected():
    with pytest.raises(ValueError):
        CodeTable([3] + [0] * 11, [1, 2, 3])


# ----------------------------------------------------------------------------
# Lane-style decoding
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_every_window_decodes_as_the_prefix_code(seed):
    rng = random.Random(seed)
    counts = {symbol: int(rng.paretovariate(0.7)) for symbol in rng.sample(range(256), rng.randrange(2, 257))}
    table = CodeTable.from_counts(counts)
    assert all(length <= MAX_LENGTH for _, length in table.codes.values())
    for window in range(4096):
        assert table.decode_window(window) == prefix_decode(table, window)


def test_msb_first_packing_hand_example():
    table = CodeTable.from_lengths({0x41: 1, 0x42: 2, 0x43: 3, 0x44: 3})
    # 0 10 110 111 0 10 110 111, then six bits of padding
    assert encode_bits(table, b"ABCDABCD") == (bytes([0x5B, 0xAD, 0xC0]), 18)
    assert decode_bits(table, bytes([0x5B, 0xAD, 0xC0]), 8) == (b"ABCDABCD", 18)


def test_bits_past_the_data_read_as_zero():
    table = CodeTable.from_lengths({0x41: 1, 0x42: 2, 0x43: 3, 0x44: 3})
    assert decode_bits(table, b"\xaa", 8) == (b"BBBBAAAA", 12)


def test_round_trip_random_streams():
    rng = random.Random(14)
    for _ in range(50):
        symbols = rng.sample(range(256), rng.randrange(1, 257))
        counts = {symbol: int(rng.expovariate(0.01)) + 1 for symbol in symbols}
        table = CodeTable.from_counts(counts)
        data = bytes(rng.choices(symbols, k=rng.randrange(1, 64)))
        packed, bits = encode_bits(table, data)
        assert len(packed) == -(-bits // 8)
        assert decode_bits(table, packed, len(data)) == (data, bits)


def test_uncoded_byte_not_encoded():
    table = CodeTable.from_counts({1: 5, 2: 3})
    assert encode_bits(table, b"\x01\x03") is None
