"""Predicted rates in MACs a cycle, and the cycle counts that bound them."""


def back_to_back_rate(counts):
    """Sum over tiles of 32 C / (C + 1): the preamble is the only loss."""
    return sum(32 * count / (count + 1) for count in counts if count > 0)


def result_stream_limit(groups):
    """One result beat a cycle carries 4 outputs of K = 8G MACs each."""
    return 32 * groups


def drain_gap():
    """Fewest beats from one partial's last k-group to the next one's, with no stall.

    Row r of the earlier partial frees at the end of cycle 9 + 4r after its
    last k-group starts, and row r of the later one enters r beats after its
    own start.
    """
    return max(9 + 4 * row + 1 - row for row in range(4))


def drain_stall_free(groups, preamble=False):
    """Whether a partial of this many k-groups ends far enough after the one before it."""
    return 4 * groups + (4 if preamble else 0) >= drain_gap()


def split_cycles(active):
    """Cycles from admission to the last job_valid: start, product, two divisions, one tile a cycle, output register."""
    return 1 + 14 + 2 * 29 + (active - 1) + 1


def fixup_cycles(segments):
    """Cycles from the last landing to the block's last beat, with no contention.

    The first read goes out in the cycle after the landing, one read a row and
    segment, and ten more cycles take the last one through the macro, the sum,
    the converter and the result queue to the port.
    """
    return 4 * segments + 10


def stream_rate(counts, stalls=None):
    """Sum over tiles of 32 MACs a beat over 4 (C + 1) beats and the tile's stall cycles."""
    stalls = stalls or [0] * len(counts)
    return sum(32 * 4 * count / (4 * (count + 1) + stall) for count, stall in zip(counts, stalls) if count > 0)


def first_round_stall(column):
    """Stall of tile column + 12 in a job at K = 128, in cycles.

    From tile 0's first beat, its drain row 3 is free from cycle 4c + 135 and
    the row-3 beat of its next last k-group is due in cycle c + 143.
    """
    return max(0, (4 * column + 135) - (column + 143))


def last_partial_stall(groups):
    """Cycles with op_ready low for a job's last partial of this many k-groups right after a block end.

    The collector has just served the tile's previous partial and leaves that
    row out of its next pick, so word 0 of the previous partial waits a cycle
    and its row r frees at the end of cycle t + 10 + 4r, t being the cycle of
    that partial's first last-k-group beat. The job's final beat is then taken
    at the port in cycle t + 20 at the earliest, instead of t + 4G + 3.
    """
    return max(0, 17 - 4 * groups)


def converter_cycles(plan):
    """Converter cycles that one job needs: 4 for a whole block, 4S + 3 for a block of S segments."""
    whole = sum(1 for job in plan.tiles for partial in job.partials if partial.kind == "whole")
    split_blocks = sum(4 * semaphore.expected + 3 for semaphore in plan.semaphores.values())
    return 4 * whole + split_blocks
