"""Split of a job's iteration space over the active tiles."""

from dataclasses import dataclass

WHOLE = "whole"
CONTINUING = "continuing"
BEGINNING = "beginning"


@dataclass(frozen=True)
class Partial:
    block: int
    first_group: int
    groups: int
    kind: str
    owner: int | None

    @property
    def segment(self):
        # s in the slot number: 0 continues a block, 1 begins one
        if self.kind == WHOLE:
            return None
        return 1 if self.kind == BEGINNING else 0


@dataclass(frozen=True)
class TileJob:
    tile: int
    count: int
    start: int
    first_block: int
    offset: int
    partials: tuple


@dataclass(frozen=True)
class Semaphore:
    owner: int
    block: int
    tiles: tuple

    @property
    def expected(self):
        return len(self.tiles)


@dataclass(frozen=True)
class Split:
    blocks: int
    groups: int
    active: int
    tiles: tuple
    semaphores: dict

    def tile(self, index):
        for job in self.tiles:
            if job.tile == index:
                return job
        return None


def slot(tile, parity, segment):
    return 4 * tile + 2 * parity + segment


def fixup_slots(semaphore, parity):
    """Slots that the fixup reads for one block, in K order."""
    slots = [slot(semaphore.owner, parity, 1)]
    for tile in semaphore.tiles[1:]:
        slots.append(slot(tile, parity, 0))
    return slots


def split(blocks, groups, active):
    if blocks < 1 or groups < 1 or active < 1:
        raise ValueError("blocks, groups and active tiles must be at least 1")
    iterations = blocks * groups
    quotient, remainder = divmod(iterations, active)

    def tile_of(iteration):
        long_part = remainder * (quotient + 1)
        if iteration < long_part:
            return iteration // (quotient + 1)
        return remainder + (iteration - long_part) // quotient

    tiles = []
    semaphores = {}
    for tile in range(active):
        count = quotient + (1 if tile < remainder else 0)
        if count == 0:
            continue
        start = tile * quotient + min(tile, remainder)
        end = start + count
        partials = []
        for block in range(start // groups, (end - 1) // groups + 1):
            block_start = block * groups
            first = max(start, block_start)
            last = min(end, block_start + groups)
            if first == block_start and last == block_start + groups:
                kind = WHOLE
                owner = None
            elif first == block_start:
                kind = BEGINNING
                owner = tile
                closing_tile = tile_of(block_start + groups - 1)
                semaphores[tile] = Semaphore(tile, block, tuple(range(tile, closing_tile + 1)))
            else:
                kind = CONTINUING
                owner = tile_of(block_start)
            partials.append(Partial(block, first - block_start, last - first, kind, owner))
        tiles.append(
            TileJob(tile, count, start, start // groups, start % groups, tuple(partials))
        )
    return Split(blocks, groups, active, tuple(tiles), semaphores)
