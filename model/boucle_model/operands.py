"""Operand beats that the fabric owes each tile."""

PREAMBLE_BEATS = 4


def beat_count(count):
    return 4 * (count + 1)


def _beat(activations, weights):
    data = 0
    for index, byte in enumerate(activations):
        data |= byte << (8 * index)
    for index, byte in enumerate(weights):
        data |= byte << (64 + 8 * index)
    return data


def tile_stream(tile_job, activations, weights, groups, filler=0):
    """Beats of one tile's job, in order.

    activations[r][k] is X (4 x K) and weights[k][n] is W (K x N). Bytes that
    the tile ignores are filled with filler.
    """
    ignored = [filler] * 8

    def weight_column(iteration, column):
        block, group = divmod(iteration, groups)
        return [weights[8 * group + i][4 * block + column] for i in range(8)]

    beats = []
    for column in range(4):
        beats.append(_beat(ignored, weight_column(tile_job.start, column)))
    last = tile_job.start + tile_job.count - 1
    for iteration in range(tile_job.start, last + 1):
        group = iteration % groups
        for row in range(4):
            row_bytes = [activations[row][8 * group + i] for i in range(8)]
            if iteration == last:
                next_weights = ignored
            else:
                next_weights = weight_column(iteration + 1, row)
            beats.append(_beat(row_bytes, next_weights))
    return beats
