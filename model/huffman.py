# ============================================================================
# huffman.py  Canonical Huffman code bounded to 12-bit lengths
# ============================================================================

import heapq
from collections import Counter
from collections.abc import Iterable, Mapping, Sequence

MAX_LENGTH = 12
WINDOW_BITS = 12
SYMBOLS = 256

# Placed after every byte value so that it sorts last among equal weights.
RESERVED_LEAF = SYMBOLS


# ----------------------------------------------------------------------------
# Length-limited code lengths
# ----------------------------------------------------------------------------

def limited_lengths(weights: Mapping[int, int], max_length: int = MAX_LENGTH) -> dict[int, int]:
    """Optimal prefix code lengths of at most max_length bits (package-merge)."""
    leaves = sorted((weight, symbol) for symbol, weight in weights.items())
    if not leaves:
        raise ValueError("no symbols to code")
    if len(leaves) > 1 << max_length:
        raise ValueError(f"{len(leaves)} symbols do not fit in {max_length}-bit codes")
    if len(leaves) == 1:
        return {leaves[0][1]: 1}

    items = [(weight, (symbol,)) for weight, symbol in leaves]
    row = items
    for _ in range(max_length - 1):
        packages = [(row[i][0] + row[i + 1][0], row[i][1] + row[i + 1][1])
                    for i in range(0, len(row) - 1, 2)]
        row = list(heapq.merge(items, packages, key=lambda item: item[0]))

    lengths = Counter()
    for _, symbols in row[:2 * len(items) - 2]:
        lengths.update(symbols)
    return dict(lengths)


def huffman_lengths(weights: Mapping[int, int]) -> dict[int, int]:
    """Unbounded Huffman code lengths, used to cross-check the bounded ones."""
    heap = [(weight, symbol, (symbol,)) for symbol, weight in weights.items()]
    heapq.heapify(heap)
    if len(heap) == 1:
        return {heap[0][1]: 1}
    depth = Counter()
    while len(heap) > 1:
        weight_a, key_a, symbols_a = heapq.heappop(heap)
        weight_b, key_b, symbols_b = heapq.heappop(heap)
        depth.update(symbols_a + symbols_b)
        heapq.heappush(heap, (weight_a + weight_b, min(key_a, key_b), symbols_a + symbols_b))
    return dict(depth)


# ----------------------------------------------------------------------------
# Canonical code table
# ----------------------------------------------------------------------------

class CodeTable:
    """Canonical code as the hardware holds it: COUNT[1..12] and SYM[]."""

    def __init__(self, counts: Sequence[int], symbols: Sequence[int]):
        if len(counts) != MAX_LENGTH:
            raise ValueError("need COUNT1..COUNT12")
        if sum(counts) != len(symbols) or len(symbols) > SYMBOLS:
            raise ValueError("symbol list does not match the counts")
        if len(set(symbols)) != len(symbols) or any(not 0 <= s < SYMBOLS for s in symbols):
            raise ValueError("symbols must be distinct bytes")
        self.counts = [0] + list(counts)
        self.symbols = list(symbols)
        if self.kraft_numerator() > 1 << MAX_LENGTH:
            raise ValueError("Kraft sum exceeds 1")

        # first code, first index and limit per length
        self.code = [0] * (MAX_LENGTH + 1)
        self.base = [0] * (MAX_LENGTH + 1)
        self.limit = [0] * (MAX_LENGTH + 1)
        for length in range(1, MAX_LENGTH + 1):
            if length > 1:
                self.code[length] = (self.code[length - 1] + self.counts[length - 1]) << 1
                self.base[length] = self.base[length - 1] + self.counts[length - 1]
            self.limit[length] = (self.code[length] + self.counts[length]) << (MAX_LENGTH - length)

        # code word of each symbol
        self.codes = {}
        for length in range(1, MAX_LENGTH + 1):
            for offset in range(self.counts[length]):
                symbol = self.symbols[self.base[length] + offset]
                self.codes[symbol] = (self.code[length] + offset, length)

    @classmethod
    def from_lengths(cls, lengths: Mapping[int, int]) -> "CodeTable":
        if any(not 1 <= length <= MAX_LENGTH for length in lengths.values()):
            raise ValueError("code length outside 1..12")
        counts = [0] * MAX_LENGTH
        for length in lengths.values():
            counts[length - 1] += 1
        order = sorted(lengths, key=lambda symbol: (lengths[symbol], symbol))
        return cls(counts, order)

    @classmethod
    def from_counts(cls, symbol_counts: Mapping[int, int], reserve_top: bool = True) -> "CodeTable":
        """Build the code from byte counts; bytes with count 0 get no code.

        With reserve_top a zero-weight leaf takes one longest code word and is
        then left out, so the all-ones window never decodes and erased flash
        inside a quarter is caught as undecodable.
        """
        weights = {symbol: count for symbol, count in symbol_counts.items() if count > 0}
        if reserve_top:
            weights[RESERVED_LEAF] = 0
        lengths = limited_lengths(weights)
        lengths.pop(RESERVED_LEAF, None)
        table = cls.from_lengths(lengths)
        if reserve_top and table.limit[MAX_LENGTH] >= 1 << WINDOW_BITS:
            raise AssertionError("all-ones window was not left free")
        return table

    def kraft_numerator(self) -> int:
        return sum(self.counts[length] << (MAX_LENGTH - length) for length in range(1, MAX_LENGTH + 1))

    def __len__(self) -> int:
        return len(self.symbols)

    def longest(self) -> int:
        return max(length for length in range(1, MAX_LENGTH + 1) if self.counts[length])

    def decode_window(self, window: int) -> tuple[int, int] | None:
        """Symbol and length for a 12-bit window, or None when no code matches."""
        for length in range(1, MAX_LENGTH + 1):
            if window < self.limit[length]:
                index = self.base[length] + (window >> (MAX_LENGTH - length)) - self.code[length]
                return self.symbols[index], length
        return None


# ----------------------------------------------------------------------------
# Bit streams, MSB first
# ----------------------------------------------------------------------------

def encode_bits(table: CodeTable, data: Iterable[int]) -> tuple[bytes, int] | None:
    """Packed code words with zero padding, and the bit count; None if a byte has no code."""
    value = 0
    bits = 0
    for symbol in data:
        if symbol not in table.codes:
            return None
        code, length = table.codes[symbol]
        value = (value << length) | code
        bits += length
    whole_bytes = -(-bits // 8)
    return (value << (whole_bytes * 8 - bits)).to_bytes(whole_bytes, "big"), bits


def decode_bits(table: CodeTable, data: bytes, count: int) -> tuple[bytes, int] | None:
    """Decode count symbols the way a lane does; bits past the data read as 0."""
    padded = data + bytes(-(-count * MAX_LENGTH // 8) + 2)
    stream = int.from_bytes(padded, "big")
    total = len(padded) * 8
    mask = (1 << WINDOW_BITS) - 1
    position = 0
    out = bytearray()
    for _ in range(count):
        window = (stream >> (total - position - WINDOW_BITS)) & mask
        match = table.decode_window(window)
        if match is None:
            return None
        symbol, length = match
        out.append(symbol)
        position += length
    return bytes(out), position
