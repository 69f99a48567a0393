import pytest

from boucle_model import fixup_slots, slot, split


def summary(plan):
    return [
        (
            job.tile,
            job.count,
            job.start,
            job.first_block,
            job.offset,
            [(p.block, p.first_group, p.groups, p.kind, p.owner) for p in job.partials],
        )
        for job in plan.tiles
    ]


def test_worked_example_with_whole_blocks():
    plan = split(blocks=4, groups=3, active=5)
    assert summary(plan) == [
        (0, 3, 0, 0, 0, [(0, 0, 3, "whole", None)]),
        (1, 3, 3, 1, 0, [(1, 0, 3, "whole", None)]),
        (2, 2, 6, 2, 0, [(2, 0, 2, "beginning", 2)]),
        (3, 2, 8, 2, 2, [(2, 2, 1, "continuing", 2), (3, 0, 1, "beginning", 3)]),
        (4, 2, 10, 3, 1, [(3, 1, 2, "continuing", 3)]),
    ]
    assert {owner: (s.block, s.expected) for owner, s in plan.semaphores.items()} == {
        2: (2, 2),
        3: (3, 2),
    }
    assert fixup_slots(plan.semaphores[2], parity=0) == [9, 12]
    assert fixup_slots(plan.semaphores[3], parity=0) == [13, 16]
    assert fixup_slots(plan.semaphores[3], parity=1) == [15, 18]
    assert plan.tile(5) is None


def test_middle_segment_counts_as_continuing():
    plan = split(blocks=1, groups=8, active=3)
    assert summary(plan) == [
        (0, 3, 0, 0, 0, [(0, 0, 3, "beginning", 0)]),
        (1, 3, 3, 0, 3, [(0, 3, 3, "continuing", 0)]),
        (2, 2, 6, 0, 6, [(0, 6, 2, "continuing", 0)]),
    ]
    assert plan.semaphores[0].expected == 3
    assert fixup_slots(plan.semaphores[0], parity=1) == [3, 6, 10]


def test_tiles_with_no_iterations_get_no_job():
    plan = split(blocks=1, groups=2, active=4)
    assert [job.tile for job in plan.tiles] == [0, 1]
    assert plan.semaphores[0].tiles == (0, 1)


def test_workload_split_is_whole_blocks():
    plan = split(blocks=64, groups=512, active=16)
    assert [job.count for job in plan.tiles] == [2048] * 16
    assert [job.first_block for job in plan.tiles] == list(range(0, 64, 4))
    assert all(p.kind == "whole" for job in plan.tiles for p in job.partials)
    assert plan.semaphores == {}


def test_slot_map():
    assert slot(0, 0, 0) == 0
    assert slot(0, 1, 1) == 3
    assert slot(15, 1, 1) == 63


@pytest.mark.parametrize("active", range(1, 17))
def test_split_rules_hold_for_small_jobs(active):
    for blocks in range(1, 7):
        for groups in range(1, 8):
            plan = split(blocks, groups, active)
            iterations = blocks * groups
            counts = [job.count for job in plan.tiles]
            assert sum(counts) == iterations
            assert max(counts) - min(counts) <= 1
            assert len(plan.tiles) == min(active, iterations)

            expected_start = 0
            for job in plan.tiles:
                assert job.start == expected_start
                expected_start += job.count
                segments = [p for p in job.partials if p.kind != "whole"]
                assert len(segments) <= 2
                assert [p.kind for p in job.partials].count("beginning") <= 1
                assert [p.kind for p in job.partials].count("continuing") <= 1
                assert sum(p.groups for p in job.partials) == job.count

            for block in range(blocks):
                pieces = [
                    (job.tile, p)
                    for job in plan.tiles
                    for p in job.partials
                    if p.block == block
                ]
                if len(pieces) == 1:
                    assert pieces[0][1].kind == "whole"
                    continue
                owner = pieces[0][0]
                semaphore = plan.semaphores[owner]
                assert semaphore.block == block
                assert semaphore.expected == len(pieces)
                assert list(semaphore.tiles) == [tile for tile, _ in pieces]

            slots = [
                slot(job.tile, parity, p.segment)
                for parity in (0, 1)
                for job in plan.tiles
                for p in job.partials
                if p.kind != "whole"
            ]
            assert len(slots) == len(set(slots))
            assert all(0 <= number < 64 for number in slots)
