"""One compute tile, driven by its operand beats alone."""

from dataclasses import dataclass

from .e4m3 import product
from .fp32 import ACCUMULATOR_BITS, check_accumulator
from .operands import beat_count

VALUE_MASK = (1 << ACCUMULATOR_BITS) - 1


@dataclass(frozen=True)
class AccumulatorWord:
    value: int
    nan: bool
    last_word: bool
    last_partial: bool
    parity: int


def pack_word(word):
    return (
        (word.value & VALUE_MASK)
        | (int(word.nan) << 56)
        | (int(word.last_word) << 57)
        | (int(word.last_partial) << 58)
        | (word.parity << 59)
    )


def unpack_word(bits):
    if bits >> 60:
        raise ValueError("accumulator word bits [63:60] must be zero")
    value = bits & VALUE_MASK
    if value >> (ACCUMULATOR_BITS - 1):
        value -= 1 << ACCUMULATOR_BITS
    return AccumulatorWord(
        value,
        bool(bits >> 56 & 1),
        bool(bits >> 57 & 1),
        bool(bits >> 58 & 1),
        bits >> 59 & 1,
    )


def _bytes(data, base):
    return [(data >> (base + 8 * i)) & 0xFF for i in range(8)]


def run_tile(beats, offset, count, groups, parity=0):
    """Accumulator words (64-bit) that a tile sends for one job."""
    if len(beats) != beat_count(count):
        raise ValueError(f"a job of {count} iterations takes {beat_count(count)} beats")
    if not 0 <= offset < groups:
        raise ValueError("offset must lie inside the block")

    current = [_bytes(beats[column], 64) for column in range(4)]
    sums = [[0] * 4 for _ in range(4)]
    nans = [[False] * 4 for _ in range(4)]
    words = []
    for iteration in range(count):
        group = (offset + iteration) % groups
        first = iteration == 0 or group == 0
        last_partial = iteration == count - 1
        closes_block = group == groups - 1 or last_partial
        following = [None] * 4

        for row in range(4):
            beat = beats[4 + 4 * iteration + row]
            activations = _bytes(beat, 0)
            following[row] = _bytes(beat, 64)
            for column in range(4):
                total = 0
                nan = False
                for lane in range(8):
                    value, lane_nan = product(activations[lane], current[column][lane])
                    total += value
                    nan = nan or lane_nan
                if first:
                    sums[row][column] = total
                    nans[row][column] = nan
                else:
                    sums[row][column] += total
                    nans[row][column] = nans[row][column] or nan
                check_accumulator(sums[row][column])

        # weight blocks swap after every k-group
        current = following

        if closes_block:
            for index in range(16):
                row, column = divmod(index, 4)
                word = AccumulatorWord(
                    sums[row][column],
                    nans[row][column],
                    index == 15,
                    last_partial,
                    parity,
                )
                words.append(pack_word(word))
    return words
