import pytest

from boucle_model import FlowModel


def pause_after(tile, beats, length):
    """Hold one tile's operands for `length` cycles after its first `beats` beats."""
    def hold(t, cycle, ready_cycle):
        return t == tile and ready_cycle >= 0 and ready_cycle + beats <= cycle < ready_cycle + beats + length
    return hold


# Tile 0 pauses after row 0 of block 0's last k-group (its beat 8). Tile 4
# shares its collector, and its beat 16 needs drain row 0 while block 8's
# partial waits for that collector.
@pytest.mark.parametrize("tiles", [12, 16])
@pytest.mark.parametrize("length", [100, 400, 1500])
def test_paused_stream_holds_no_other_tile(tiles, length):
    run = FlowModel(tiles, active=5, hold=pause_after(0, 9, length)).run([(10, 2)])
    assert run.finished[0] is not None
    assert run.streams[4].stalls
    assert max(cycles for _, cycles in run.streams[4].stalls) <= 55
    assert max(cycles for _, cycles in run.streams[0].stalls or [(0, 0)]) <= 55


# One tile with partials of one k-group: the drain buffer alone sets the pace,
# 16 words a partial, with no bubble at the hand-over to the next partial
def test_short_partials_back_to_back_lose_no_cycle():
    run = FlowModel(12, active=1).run([(8, 1)])
    assert run.stall_cycles(0) == 91
