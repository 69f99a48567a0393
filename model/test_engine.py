import random

import pytest

from boucle_model import (
    Engine,
    back_to_back_rate,
    config_packet,
    drain_gap,
    drain_stall_free,
    first_round_stall,
    fixup_cycles,
    job_packet,
    reference_product,
    result_stream_limit,
    run_job,
    split,
    split_cycles,
    stream_rate,
)

# finite E4M3 bytes only; NaN cases set their own
FINITE = [byte for byte in range(256) if byte & 0x7F != 0x7F]


def operands(blocks, groups, seed):
    rng = random.Random(seed)
    depth = 8 * groups
    activations = [[rng.choice(FINITE) for _ in range(depth)] for _ in range(4)]
    weights = [[rng.choice(FINITE) for _ in range(4 * blocks)] for _ in range(depth)]
    return activations, weights


def by_output(beats):
    results = {}
    for beat in beats:
        for column in range(4):
            results[beat.row, 4 * beat.block + column] = beat.result(column)
    return results


def check_stream(beats, blocks, tag):
    assert len(beats) == 4 * blocks
    assert [beat.last for beat in beats] == [False] * (4 * blocks - 1) + [True]
    assert all(beat.job == tag for beat in beats)
    for start in range(0, len(beats), 4):
        group = beats[start : start + 4]
        assert [beat.row for beat in group] == [0, 1, 2, 3]
        assert len({beat.block for beat in group}) == 1
    assert sorted({beat.block for beat in beats}) == list(range(blocks))


@pytest.mark.parametrize(
    "blocks, groups, active, seed",
    [(4, 3, 5, 1), (1, 8, 3, 2), (3, 5, 16, 3), (2, 2, 16, 4), (6, 1, 4, 5)],
)
def test_engine_matches_direct_product(blocks, groups, active, seed):
    activations, weights = operands(blocks, groups, seed)
    beats = run_job(activations, weights, blocks, groups, active, parity=seed & 1, tag=seed)
    check_stream(beats, blocks, seed)
    assert by_output(beats) == reference_product(activations, weights, blocks, groups)


def test_results_do_not_depend_on_tile_count():
    blocks, groups = 5, 7
    activations, weights = operands(blocks, groups, seed=11)
    expected = reference_product(activations, weights, blocks, groups)
    for active in range(1, 17):
        plan = split(blocks, groups, active)
        assert len(plan.tiles) == active
        beats = run_job(activations, weights, blocks, groups, active)
        assert by_output(beats) == expected, f"A = {active}"
    assert len(split(blocks, groups, 16).semaphores) > 0


def test_nan_gives_canonical_nan_in_its_row_and_column():
    blocks, groups = 2, 4
    activations, weights = operands(blocks, groups, seed=21)
    activations[2][5] = 0x7F
    weights[17][6] = 0xFF
    results = by_output(run_job(activations, weights, blocks, groups, 5))
    for (row, output), bits in results.items():
        if row == 2 or output == 6:
            assert bits == 0x7FC00000
        else:
            assert bits != 0x7FC00000


def test_zero_sums_give_positive_zero():
    activations = [[0x38, 0xB8] + [0x80] * 6 for _ in range(4)]
    weights = [[0x40] * 4 for _ in range(8)]
    results = by_output(run_job(activations, weights, 1, 1, 1))
    assert set(results.values()) == {0x00000000}


def test_subnormal_products_are_exact():
    # 2^-9 x 2^-9 summed 8 times is 2^-15
    activations = [[0x01] * 8 for _ in range(4)]
    weights = [[0x01] * 4 for _ in range(8)]
    results = by_output(run_job(activations, weights, 1, 1, 1))
    assert set(results.values()) == {0x38000000}


def test_largest_depth_near_the_accumulator_range():
    # K = 65,536 of 448 x 448, split over 16 tiles into 16 segments of one block
    groups = 8192
    activations = [[0x7E] * (8 * groups) for _ in range(4)]
    weights = [[0x7E, 0xFE, 0x7E, 0x7E] for _ in range(8 * groups)]
    weights[0][3] = 0x38
    plan = split(1, groups, 16)
    assert plan.semaphores[0].expected == 16
    results = by_output(run_job(activations, weights, 1, groups, 16))
    for row in range(4):
        assert results[row, 0] == 0x50440000
        assert results[row, 1] == 0xD0440000
        # 65,535 x 200,704 + 448 lies 195.56 ulps (of 1,024) below 0x50440000
        assert results[row, 3] == 0x50440000 - 196


def test_commands_drive_the_engine():
    activations, weights = operands(3, 2, seed=31)
    engine = Engine()
    packets = [
        config_packet(3),
        0,
        job_packet(0, 2, tag=9),
        job_packet(3, 2, tag=7),
        config_packet(16),
        job_packet(3, 2, tag=8),
    ]
    beats = engine.run(packets, {7: (activations, weights), 8: (activations, weights)})
    assert engine.cmd_error
    assert engine.active == 16
    first = [beat for beat in beats if beat.job == 7]
    second = [beat for beat in beats if beat.job == 8]
    check_stream(first, 3, 7)
    check_stream(second, 3, 8)
    assert by_output(first) == by_output(second) == reference_product(activations, weights, 3, 2)


def test_rate_predictions():
    counts = [job.count for job in split(64, 32, 16).tiles]
    assert counts == [128] * 16
    assert back_to_back_rate(counts) == pytest.approx(16 * 32 * 128 / 129)
    assert back_to_back_rate([job.count for job in split(64, 512, 16).tiles]) < 512
    assert result_stream_limit(16) == 512
    assert result_stream_limit(8) == 256


def test_cycle_counts():
    assert drain_gap() == 19
    assert drain_stall_free(5)
    assert drain_stall_free(4, preamble=True)
    assert not drain_stall_free(4)
    assert not drain_stall_free(3, preamble=True)
    assert split_cycles(16) == 89
    assert all(split_cycles(active) <= 100 for active in range(1, 17))
    assert fixup_cycles(2) == 18
    assert fixup_cycles(2) <= 20


def test_k128_prediction():
    counts = [job.count for job in split(64, 16, 16).tiles]
    assert counts == [64] * 16
    stalls = [first_round_stall(tile % 4) if tile >= 12 else 0 for tile in range(16)]
    assert stalls == [0] * 15 + [1]
    assert stream_rate(counts) == pytest.approx(back_to_back_rate(counts))
    assert stream_rate(counts) == pytest.approx(504.123, abs=5e-4)
    assert stream_rate(counts, stalls) == pytest.approx(504.002, abs=5e-4)
