import random
from functools import lru_cache

import pytest

from boucle_model import (
    CommandQueue,
    Engine,
    FlowModel,
    clear_packet,
    config_packet,
    converter_cycles,
    job_packet,
    last_partial_stall,
    reference_product,
    run_job,
    slot,
    split,
)

TILES = 12
FINITE = [byte for byte in range(256) if byte & 0x7F != 0x7F]


def operands(blocks, groups, seed):
    rng = random.Random(seed)
    depth = 8 * groups
    activations = [[rng.choice(FINITE) for _ in range(depth)] for _ in range(4)]
    weights = [[rng.choice(FINITE) for _ in range(4 * blocks)] for _ in range(depth)]
    return activations, weights


def by_output(beats):
    return {(beat.row, 4 * beat.block + column): beat.result(column) for beat in beats for column in range(4)}


@lru_cache(maxsize=None)
def stream(groups, jobs):
    return FlowModel(TILES).run([(64, groups)] * jobs)


def loss(groups):
    run = stream(groups, 4)
    return run.preamble_rate() - run.stream_rate()


# A = 12 and A = 13


def test_reset_value_and_config_range():
    queue = CommandQueue(TILES, release="1.4")
    assert queue.active == 12
    for active in range(0, 32):
        queue = CommandQueue(TILES, release="1.4")
        queue.offer(config_packet(active))
        queue.step()
        legal = 1 <= active <= 12
        assert queue.error is not legal, f"A = {active}"
        assert queue.active == (active if legal else 12)


def test_config_13_drops_the_packets_behind_it_until_clear():
    blocks, groups = 5, 7
    activations, weights = operands(blocks, groups, seed=41)
    engine = Engine(TILES, release="1.4")
    packets = [
        config_packet(13),
        job_packet(blocks, groups, tag=1),
        config_packet(3),
        clear_packet(),
        job_packet(blocks, groups, tag=2),
    ]
    beats = engine.run(packets, {1: (activations, weights), 2: (activations, weights)})
    assert engine.queue.dropped == 2
    assert not engine.cmd_error
    assert engine.active == 12
    assert {beat.job for beat in beats} == {2}
    assert by_output(beats) == reference_product(activations, weights, blocks, groups)


def test_config_12_runs_and_16_is_illegal():
    engine = Engine(TILES, release="1.4")
    activations, weights = operands(3, 4, seed=42)
    beats = engine.run([config_packet(12), job_packet(3, 4, tag=5)], {5: (activations, weights)})
    assert not engine.cmd_error
    assert len(beats) == 12
    engine.run([config_packet(16)], {})
    assert engine.cmd_error
    assert engine.active == 12


@pytest.mark.parametrize("blocks, groups, seed", [(64, 1, 1), (5, 7, 2), (1, 12, 3), (3, 29, 4), (1, 40, 5)])
def test_results_at_twelve_tiles(blocks, groups, seed):
    activations, weights = operands(blocks, groups, seed)
    beats = run_job(activations, weights, blocks, groups, TILES, parity=seed & 1, tag=seed)
    assert len(beats) == 4 * blocks
    assert by_output(beats) == reference_product(activations, weights, blocks, groups)


# Split and partial buffer


def test_workload_shares():
    shares = [job.count for job in split(64, 512, TILES).tiles]
    assert shares == [2731] * 8 + [2730] * 4
    plan = split(48, 512, TILES)
    assert [job.count for job in plan.tiles] == [2048] * 12
    assert all(p.kind == "whole" for job in plan.tiles for p in job.partials)

    # tiles 2, 5 and 8 end 1, 2 and 2 k-groups into blocks 16, 32 and 48
    plan = split(64, 512, TILES)
    short = {job.tile: (job.partials[-1].block, job.partials[-1].groups)
             for job in plan.tiles if job.partials[-1].groups < 5}
    assert short == {2: (16, 1), 5: (32, 2), 8: (48, 2)}
    assert len(plan.semaphores) == 11
    assert sorted({len(job.partials) for job in plan.tiles}) == [6, 7]


def test_wide_job_reaches_bit_11_through_the_fixup():
    plan = split(2300, 3, TILES)
    assert [job.count for job in plan.tiles] == [575] * 12
    last = plan.tile(11)
    assert (last.first_block, last.offset) == (2108, 1)
    assert plan.semaphores[10].block == 2108
    assert plan.semaphores[10].tiles == (10, 11)
    assert 2108 & 0x800


def test_partial_buffer_rows_at_twelve_tiles():
    slots = set()
    for blocks in range(1, 9):
        for groups in range(1, 30):
            plan = split(blocks, groups, TILES)
            for job in plan.tiles:
                for partial in job.partials:
                    if partial.kind != "whole":
                        slots.update(slot(job.tile, parity, partial.segment) for parity in (0, 1))
    # tile 0 never continues a block and tile 11 never begins one
    assert slots == set(range(48)) - {0, 2, 45, 47}
    assert max(4 * number + 3 for number in slots) == 187


def test_converter_cycles_of_split_blocks():
    # G = 12: 56 whole blocks and 8 of two segments
    assert converter_cycles(split(64, 12, TILES)) == 56 * 4 + 8 * 11 == 312
    assert converter_cycles(split(64, 16, TILES)) == 53 * 4 + 11 * 11 == 333
    assert converter_cycles(split(64, 512, 16)) == 64 * 4


# Drain stalls and rates


@pytest.mark.parametrize("groups", range(1, 7))
def test_short_last_partial_stalls(groups):
    # A = 2, B = 3, G = 2n: tile 0 takes block 0 whole, then n k-groups of block 1
    run = FlowModel(TILES, active=2).run([(3, 2 * groups)])
    assert run.stall_cycles(0) == last_partial_stall(groups)
    assert last_partial_stall(groups) == [13, 9, 5, 1, 0, 0][groups - 1]


def test_workload_and_requirements_job():
    model = FlowModel(TILES)
    workload = model.run([(48, 512)])
    assert all(not stream.stalls for stream in workload.streams)
    assert workload.activation_rate() == pytest.approx(384.0, abs=5e-4)

    job = model.run([(64, 512)])
    stalls = {t: job.stall_cycles(t) for t in range(TILES) if job.stall_cycles(t)}
    assert stalls == {2: 13, 5: 9, 8: 9}
    assert stalls == {t: last_partial_stall(n) for t, n in ((2, 1), (5, 2), (8, 2))}
    assert job.activation_rate() == pytest.approx(383.909, abs=5e-4)
    by_hand = 32 * (9 + 10924 / 10937 + 10924 / 10933 + 10920 / 10929)
    assert by_hand == pytest.approx(job.activation_rate(), abs=1e-9)


def test_back_to_back_and_k128_predictions():
    model = FlowModel(TILES)
    run = stream(32, 4)
    assert run.preamble_rate() == pytest.approx(381.763, abs=5e-4)
    assert run.stream_rate() == pytest.approx(378.943, abs=5e-4)
    assert {t: run.stall_cycles(t) for t in range(TILES) if run.stall_cycles(t)} == {2: 87, 5: 72, 8: 74, 11: 17}

    # preambles and drain stalls alone: 17 - 4n at the last job's end, 20 - 4n at the three before
    plan = split(64, 32, TILES)
    short = {job.tile: job.partials[-1].groups for job in plan.tiles if job.partials[-1].groups < 5}
    assert short == {2: 1, 5: 2, 8: 2}
    delays = {tile: last_partial_stall(n) + 3 * (last_partial_stall(n) + 3) for tile, n in short.items()}
    by_hand = sum(32 * 16 * job.count / (16 * (job.count + 1) + delays.get(job.tile, 0)) for job in plan.tiles)
    assert by_hand - run.stream_rate() == pytest.approx(1.10, abs=5e-3)
    assert by_hand - run.stream_rate() > 1

    run = model.run([(64, 16)])
    assert run.preamble_rate() == pytest.approx(379.552, abs=5e-4)
    assert run.stream_rate() == pytest.approx(374.386, abs=5e-4)
    assert {t: run.stall_cycles(t) for t in range(TILES) if run.stall_cycles(t)} == {2: 11, 5: 20, 8: 29}


# G, split blocks, converter cycles, longest tile's cycles, preambles alone, one job, four jobs
CONVERTER_TABLE = [
    (8, 10, 326, 176, 375.205, 265.126, 183.110),
    (12, 8, 312, 260, 378.092, 372.562, 283.634),
    (16, 11, 333, 348, 379.552, 374.386, 334.747),
    (24, 8, 312, 516, 381.023, 381.023, 380.702),
    (32, 11, 333, 688, 381.763, 380.349, 378.943),
    (512, 11, 333, 10928, 383.859, 383.769, 383.713),
]


@pytest.mark.parametrize("groups, blocks, cycles, longest, preambles, single, four", CONVERTER_TABLE)
def test_converter_table(groups, blocks, cycles, longest, preambles, single, four):
    plan = split(64, groups, TILES)
    assert len(plan.semaphores) == blocks
    assert converter_cycles(plan) == cycles
    assert max(4 * (job.count + 1) for job in plan.tiles) == longest
    assert stream(groups, 1).preamble_rate() == pytest.approx(preambles, abs=5e-4)
    assert stream(groups, 1).stream_rate() == pytest.approx(single, abs=5e-4)
    assert stream(groups, 4).stream_rate() == pytest.approx(four, abs=5e-4)


def test_converter_limit_below_g12():
    for groups in range(1, 13):
        plan = split(64, groups, TILES)
        blocks = len(plan.semaphores)
        assert all(semaphore.expected == 2 for semaphore in plan.semaphores.values())
        assert converter_cycles(plan) == 256 + 7 * blocks
        assert not split(64, groups, 16).semaphores

    # G = 12: 98,304 MACs in 312 cycles, and 3 x 6 partials a collector in 260 cycles
    plan = split(64, 12, TILES)
    assert round(64 * 16 * 96 / converter_cycles(plan)) == 315
    assert {len(job.partials) for job in plan.tiles} == {6}

    # G = 8: 65,536 MACs in 326 cycles, against 4K = 256 for the result stream
    limit = 4 * 64 * 256 / (256 + 7 * len(split(64, 8, TILES).semaphores))
    assert limit == pytest.approx(65536 / 326)
    assert round(limit) == 201
    assert stream(8, 4).stream_rate() < limit < 4 * 64


def test_stream_losses_from_short_last_partials():
    # the longest test, 10 to 13 s: four jobs at each G from 24 to 79
    losses = {groups: loss(groups) for groups in range(24, 80)}
    above = {groups for groups, value in losses.items() if value > 1}
    assert len(above) == 36
    assert above == {groups for groups in range(25, 80) if groups % 3} - {77}
    assert losses[77] == pytest.approx(0.96, abs=5e-3)
    assert max(losses, key=losses.get) == 25
    assert stream(25, 4).stream_rate() == pytest.approx(376.412, abs=5e-4)
    assert stream(25, 4).preamble_rate() == pytest.approx(381.141, abs=5e-4)
    assert losses[25] == pytest.approx(4.73, abs=5e-3)

    # multiples of 3 end tiles 2, 5 and 8 on a block end
    assert losses[24] == pytest.approx(0.32, abs=5e-3)
    assert all(losses[groups] <= 1 for groups in range(24, 80, 3))
    for groups in (36, 48, 96):
        assert loss(groups) == pytest.approx(0, abs=1e-9)
        plan = split(64, groups, TILES)
        assert all(plan.tile(t).partials[-1].kind == "whole" for t in (2, 5, 8))
        assert min(job.partials[-1].groups for job in plan.tiles) >= groups // 3

    # the other G end tiles 2, 5 and 8 1 or 2 k-groups into blocks 16, 32 and 48
    for groups in list(range(40, 80)) + [80, 128, 256]:
        if groups % 3 == 0:
            continue
        plan = split(64, groups, TILES)
        assert {(t, plan.tile(t).partials[-1].block) for t in (2, 5, 8)} == {(2, 16), (5, 32), (8, 48)}
        assert all(plan.tile(t).partials[-1].groups in (1, 2) for t in (2, 5, 8))
        run = stream(groups, 4)
        stalls = {t: run.stall_cycles(t) for t in range(TILES) if run.stall_cycles(t)}
        assert set(stalls) == {2, 5, 8}
        assert stalls[2] == 71
        assert all(56 <= stalls[t] <= 78 for t in (5, 8))

    assert loss(80) == pytest.approx(0.93, abs=5e-3)
    assert loss(128) == pytest.approx(0.58, abs=5e-3)
    assert loss(256) == pytest.approx(0.32, abs=5e-3)


@pytest.mark.parametrize("groups", [64, 5, 2])
def test_fixup_at_twelve_tiles(groups):
    # one block in two segments at A = 2, from the macro write of the last row to its last beat
    run = FlowModel(TILES, active=2).run([(1, groups)])
    assert len(split(1, groups, 2).semaphores[0].tiles) == 2
    (landing,) = run.landings.values()
    assert run.finished[0] - (landing + 1) == 17


@pytest.mark.parametrize("blocks, groups", [(64, 8), (96, 1), (5, 7), (12, 1)])
def test_first_beat_of_an_idle_tile(blocks, groups):
    run = FlowModel(TILES).run([(blocks, groups)])
    delays = {t: record.first_beat - run.admitted[0] for t, record in enumerate(run.streams) if record.first_beat >= 0}
    assert delays == {t: 76 + t for t in range(TILES)}
    assert max(delays.values()) == 87


def contention(tiles):
    rows = tiles // 4

    # the rows of a column start together and the columns 4 cycles apart
    def hold(tile, cycle, ready):
        return ready < 0 or cycle < ready + 1 + 3 * (tile % 4) + 4 * (rows - 1 - tile // 4)

    run = FlowModel(tiles, hold=hold).run([(8 * tiles, 1)])
    first = max(stream.stalls[0][1] for stream in run.streams)
    steady = max(length for stream in run.streams for _, length in stream.stalls[1:])
    return first, steady


def test_contention_bounds():
    assert contention(12) == (39, 35)


def test_sixteen_tile_figures():
    model = FlowModel(16)
    assert model.run([(64, 512)]).activation_rate() == pytest.approx(512.0, abs=5e-4)
    assert model.run([(64, 32)] * 4).stream_rate() == pytest.approx(508.031, abs=5e-4)
    run = model.run([(64, 16)])
    assert [run.stall_cycles(t) for t in range(16)] == [0] * 15 + [1]
    assert run.stream_rate() == pytest.approx(504.002, abs=5e-4)
    assert contention(16) == (55, 51)
