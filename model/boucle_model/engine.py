"""The whole engine: split, tiles, partial buffer, fixup and FP32 results."""

from dataclasses import dataclass

from .commands import CommandQueue
from .e4m3 import product
from .fp32 import check_accumulator, to_fp32
from .operands import tile_stream
from .split import WHOLE, fixup_slots, slot, split
from .tile import run_tile, unpack_word


@dataclass(frozen=True)
class ResultBeat:
    job: int
    block: int
    row: int
    data: int
    last: bool

    def result(self, column):
        return (self.data >> (32 * column)) & 0xFFFFFFFF


def _beats_of_block(tag, block, entries):
    beats = []
    for row in range(4):
        data = 0
        for column in range(4):
            value, nan = entries[4 * row + column]
            data |= to_fp32(value, nan) << (32 * column)
        beats.append(ResultBeat(tag, block, row, data, False))
    return beats


def run_job(activations, weights, blocks, groups, active, parity=0, tag=0, filler=0):
    """Result beats of one job, computed through the tiles' operand streams."""
    plan = split(blocks, groups, active)
    buffer = {}
    landed = {owner: 0 for owner in plan.semaphores}
    beats = []

    for tile_job in plan.tiles:
        stream = tile_stream(tile_job, activations, weights, groups, filler)
        words = run_tile(stream, tile_job.offset, tile_job.count, groups, parity)
        if len(words) != 16 * len(tile_job.partials):
            raise AssertionError("tile returned a partial count that the split does not expect")

        for index, partial in enumerate(tile_job.partials):
            chunk = [unpack_word(bits) for bits in words[16 * index : 16 * index + 16]]
            entries = [(word.value, word.nan) for word in chunk]
            if partial.kind == WHOLE:
                beats.extend(_beats_of_block(tag, partial.block, entries))
                continue

            buffer[slot(tile_job.tile, parity, partial.segment)] = entries
            landed[partial.owner] += 1
            semaphore = plan.semaphores[partial.owner]
            if landed[partial.owner] < semaphore.expected:
                continue

            # fixup adds the segments in K order, which is tile order
            sums = []
            for position in range(16):
                total = 0
                nan = False
                for segment_slot in fixup_slots(semaphore, parity):
                    value, segment_nan = buffer[segment_slot][position]
                    total += value
                    nan = nan or segment_nan
                    check_accumulator(total)
                sums.append((total, nan))
            beats.extend(_beats_of_block(tag, semaphore.block, sums))

    if len(beats) != 4 * blocks:
        raise AssertionError("every block must leave exactly once")
    last = beats[-1]
    beats[-1] = ResultBeat(last.job, last.block, last.row, last.data, True)
    return beats


def reference_product(activations, weights, blocks, groups):
    """FP32 bits of C = X x W, summed directly without any split."""
    depth = 8 * groups
    results = {}
    for row in range(4):
        for output in range(4 * blocks):
            total = 0
            nan = False
            for k in range(depth):
                value, lane_nan = product(activations[row][k], weights[k][output])
                total += value
                nan = nan or lane_nan
            results[row, output] = to_fp32(total, nan)
    return results


class Engine:
    """Command stream in, result beats out, with every job run to completion at admission."""

    def __init__(self, num_tiles=16, release="1.1"):
        self.queue = CommandQueue(num_tiles, release)

    @property
    def cmd_error(self):
        return self.queue.error

    @property
    def active(self):
        return self.queue.active

    def run(self, packets, operands):
        """operands maps a job tag to its (activations, weights)."""
        beats = []
        for packet in packets:
            self.queue.offer(packet)
            job = self.queue.step()
            if job is None:
                continue
            activations, weights = operands[job.tag]
            beats.extend(
                run_job(
                    activations,
                    weights,
                    job.blocks,
                    job.groups,
                    job.active,
                    job.parity,
                    job.tag,
                )
            )
            self.queue.finish(job.parity)
        return beats
