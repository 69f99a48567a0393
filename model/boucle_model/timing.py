"""Cycle timing of the engine's flow control, without data."""

from dataclasses import dataclass, field

from .split import WHOLE, split

# Admission cycle, product and two divisions ahead of tile 0's job_valid
PRODUCT_CYCLES = 14
DIVISION_CYCLES = 29
DISPATCH_START = 1 + PRODUCT_CYCLES + 2 * DIVISION_CYCLES

# Result queue and port register, and the cycles from a row at the converter's
# input to the handshake of its beat with res_ready high
RESULT_CAPACITY = 11
SOURCE_TO_PORT = 6

FIXUP_SOURCE = 4


@dataclass
class TileStream:
    """What the testbench records at one tile's operand port."""

    first_beat: int = -1
    first_activation: int = -1
    last_activation: int = -1
    activations: int = 0
    preambles: int = 0
    # (cycle of the beat that ends the stall, cycles with op_ready low)
    stalls: list = field(default_factory=list)


@dataclass
class Run:
    streams: list
    admitted: list
    finished: list
    # cycle in which each split block's last segment lands, by (job, owner)
    landings: dict = field(default_factory=dict)

    def activation_rate(self):
        """The workload figure: activation beats over each tile's span of them."""
        return sum(32 * s.activations / (s.last_activation - s.first_activation + 1)
                   for s in self.streams if s.activations)

    def stream_rate(self):
        """The same from each tile's first beat, preambles included."""
        return sum(32 * s.activations / (s.last_activation - s.first_beat + 1)
                   for s in self.streams if s.activations)

    def preamble_rate(self):
        """The rate with no loss but the preambles."""
        return sum(32 * s.activations / (s.activations + s.preambles)
                   for s in self.streams if s.activations)

    def stall_cycles(self, tile):
        return sum(length for _, length in self.streams[tile].stalls)


class _Tile:
    """Sequencer and drain buffer of one tile."""

    def __init__(self):
        self.active = False
        self.queued = None
        self.job = None
        self.groups = 1
        self.preamble = False
        self.beat = 0
        self.block_left = 0
        self.block_last = False
        self.job_left = 0
        self.job_last = False
        self.partial = 0
        self.skid_full = False
        self.skid_end = False
        self.skid_tag = None
        # beats in stages 0 to 4 as (last k-group, row, partial), or None
        self.stages = [None] * 5
        self.reserved = [False] * 4
        self.written = [False] * 4
        self.row_tags = [None] * 4
        self.read_row = 0
        self.read_column = 0
        # output register: (partial, word index) or None
        self.output = None

    @property
    def op_ready(self):
        return self.active and not self.skid_full

    def admit(self, op_valid):
        self.group_last = self.block_last or self.job_last
        self.needs_row = self.skid_end or (not self.preamble and self.group_last)
        allowed = (self.active or self.skid_end) and not (self.needs_row and self.reserved[self.beat])
        self.at_group_end = self.beat == 3
        self.at_job_end = self.at_group_end and not self.preamble and self.job_last and not self.skid_end
        self.offered = op_valid and self.op_ready
        self.advance = (self.skid_full or self.offered) and allowed
        self.job_end = self.offered and self.at_job_end
        self.skid_load = self.offered and not allowed

    def drain(self, acc_ready):
        valid = self.output is not None
        # word 0 waits for row 3's beat, admitted or held in the skid register
        start = self.read_row == 0 and self.read_column == 0
        held = self.skid_full and self.needs_row and self.beat == 3
        allowed = self.written[self.read_row] and (not start or self.reserved[3] or held)
        self.load = allowed and (not valid or acc_ready)
        self.freed = self.read_row if self.load and self.read_column == 3 else None
        self.taken = valid and acc_ready

    def edge(self, job_valid):
        # drain output register
        if self.load:
            self.output = (self.row_tags[self.read_row], 4 * self.read_row + self.read_column)
            self.read_column = (self.read_column + 1) % 4
            if self.read_column == 0:
                self.read_row = (self.read_row + 1) % 4
        elif self.taken:
            self.output = None

        # drain rows: reserved at admission, written by stage 5, freed by the fourth word
        filled = self.stages[4]
        claimed = self.beat if self.advance and self.needs_row else None
        for row in range(4):
            if row == self.freed:
                self.reserved[row] = False
                self.written[row] = False
            if row == claimed:
                self.reserved[row] = True
        if filled is not None and filled[0]:
            self.written[filled[1]] = True
            self.row_tags[filled[1]] = filled[2]

        # beat tags through stages 0 to 4
        entering = None
        if self.advance and self.skid_end:
            entering = (True, self.beat, self.skid_tag)
        elif self.advance and not self.preamble:
            entering = (self.group_last, self.beat, (self.job, self.partial))
        self.stages = [entering] + self.stages[:4]
        if self.skid_load:
            self.skid_tag = (self.job, self.partial)

        # job intake: every job passes through the queue register
        take_job = job_valid is not None and not (self.active and self.queued is not None)
        queued = self.queued
        start = queued is not None and (self.job_end or not self.active)
        keep = queued is not None and self.active and not self.job_end
        self.active = (self.active and not self.job_end) or queued is not None
        if take_job:
            self.queued = job_valid
        elif not keep:
            self.queued = None

        # counters
        if start:
            self.job, offset, count, self.groups = queued
            self.preamble = True
            self.block_left = self.groups - offset
            self.block_last = self.block_left == 1
            self.job_left = count
            self.job_last = count == 1
            self.partial = 0
        elif self.advance and not self.skid_end and self.at_group_end and self.preamble:
            self.preamble = False
        elif self.advance and not self.skid_end and self.at_group_end:
            if self.group_last:
                self.partial += 1
            self.job_last = self.job_left == 2
            self.job_left -= 1
            if self.block_last:
                self.block_left = self.groups
                self.block_last = self.groups == 1
            else:
                self.block_last = self.block_left == 2
                self.block_left -= 1

        if self.advance:
            self.beat = (self.beat + 1) % 4
        self.skid_end = (not self.advance) if self.skid_end else (self.skid_load and self.at_job_end)
        self.skid_full = (not self.advance) if self.skid_full else self.skid_load


class _Collector:
    """Collector of one tile column: round-robin over its rows, a whole partial at a time."""

    def __init__(self, rows):
        self.rows = rows
        self.select = rows - 1
        self.filling = False
        self.count = 0
        self.full = False
        self.blocked = False
        # finished partial: (job, owner of its semaphore or None for a whole block)
        self.partial = None

    def intake(self, tiles):
        valid = [tile.output is not None for tile in tiles]
        self.accept = self.filling and not self.blocked
        self.take = self.accept and valid[self.select]
        self.take_first = self.take and self.count == 0
        self.take_last = self.take and tiles[self.select].output[1] == 15
        self.taken = tiles[self.select].output[0] if self.take_last else None
        waiting = list(valid)
        if self.filling:
            waiting[self.select] = False
        self.pick = _round_robin(waiting, self.select)

    def ready(self, row):
        return self.accept and self.select == row

    def edge(self, granted, destination):
        blocked = (self.take_first or self.blocked) and self.full and not granted
        if self.take_last:
            self.full = True
            self.partial = destination(self.select, self.taken)
        elif granted:
            self.full = False
        self.blocked = blocked
        if self.take:
            self.count = (self.count + 1) % 16
        if not self.filling or self.take_last:
            self.filling = self.pick is not None
            if self.pick is not None:
                self.select = self.pick


class FlowModel:
    """The engine's timing for a list of jobs, with results always ready.

    Each unit keeps the registers of its RTL module that decide when a beat,
    a word, a row or a grant moves, and each cycle works out the handshakes
    before the edge updates them. No value changes the timing, so there is no
    data.

    jobs holds (B, G) pairs sent as JOB packets one after another, all at
    `active` tiles. Each tile's operands are valid whenever beats are owed,
    unless hold(tile, cycle, ready_cycle) keeps them back, where ready_cycle
    is the first cycle in which the tile's op_ready was high.
    """

    def __init__(self, num_tiles=12, active=None, hold=None):
        self.num_tiles = num_tiles
        self.active = active or num_tiles
        self.hold = hold

    def run(self, jobs, limit=1_000_000):
        count = self.num_tiles
        tiles = [_Tile() for _ in range(count)]
        collectors = [_Collector((count - c + 3) // 4) for c in range(4)]
        streams = [TileStream() for _ in range(count)]
        plans = [split(blocks, groups, self.active) for blocks, groups in jobs]
        ready_cycle = [-1] * count
        stall = [0] * count
        owed = [[] for _ in range(count)]
        beat_in_job = [0] * count

        def destination(column):
            def lookup(row, tag):
                job, index = tag
                partial = plans[job].tile(4 * row + column).partials[index]
                return (job, None if partial.kind == WHOLE else partial.owner)
            return lookup

        # command decoder and splitter
        sent = 0
        packet = False
        job_active = [False, False]
        next_parity = 0
        admitted = []
        splitter_free = 0
        split_done = [False, False]
        split_finish = {}
        job_bus = {}
        remaining = [0, 0]
        finished = [None] * len(jobs)
        landings = {}

        # partial buffer port, semaphores and fixup unit
        writing = False
        writer = 3
        write_row = 0
        landing = [None] * 4
        landed = {}
        completed = []
        fixup_active = False
        fixup_reads = []
        fixup_pipeline = [None, None, None]
        fixup_row = None

        # converter arbiter and the result path
        owned = False
        owner = FIXUP_SOURCE
        owner_row = 0
        owner_job = None
        owner_final = False
        reserved = 0
        result_path = [None] * SOURCE_TO_PORT

        for cycle in range(limit):
            # admission
            job_start = packet and cycle >= splitter_free and not job_active[next_parity]
            cmd_ready = not packet

            # operand ports
            for t, tile in enumerate(tiles):
                if ready_cycle[t] < 0 and tile.op_ready:
                    ready_cycle[t] = cycle
                valid = bool(owed[t]) and not (self.hold and self.hold(t, cycle, ready_cycle[t]))
                tile.admit(valid)
                stream = streams[t]
                if tile.offered:
                    if stream.first_beat < 0:
                        stream.first_beat = cycle
                    if beat_in_job[t] < 4:
                        stream.preambles += 1
                    else:
                        stream.activations += 1
                        if stream.first_activation < 0:
                            stream.first_activation = cycle
                        stream.last_activation = cycle
                    if stall[t]:
                        stream.stalls.append((cycle, stall[t]))
                        stall[t] = 0
                    beat_in_job[t] += 1
                    if beat_in_job[t] == owed[t][0]:
                        owed[t].pop(0)
                        beat_in_job[t] = 0
                elif valid and stream.first_beat >= 0:
                    stall[t] += 1

            # collectors and drain buffers
            for c, collector in enumerate(collectors):
                members = tiles[c::4]
                collector.intake(members)
                for row, tile in enumerate(members):
                    tile.drain(collector.ready(row))

            # partial-buffer port: collector writes in column order, reads in free cycles
            writes = [collector.full and collector.partial[1] is not None
                      and split_done[collector.partial[0] % 2] for collector in collectors]
            write_free = not writing or write_row == 3
            write_grant = _round_robin(writes, writer) if write_free else None
            land = landing[writer] if writing and write_row == 3 else None

            # converter: collectors 0 to 3, then the fixup unit, a block a grant
            requests = [collector.full and collector.partial[1] is None for collector in collectors]
            requests.append(bool(completed) and not fixup_active)
            free = (not owned or (owner != FIXUP_SOURCE and owner_row == 3)
                    or (owner == FIXUP_SOURCE and fixup_row == 3))
            room = reserved <= RESULT_CAPACITY - 4
            grant = _round_robin(requests, owner) if free and room else None
            head_pop = grant == FIXUP_SOURCE
            read_taken = (bool(fixup_reads) or head_pop) and not writing

            # result port
            beat = result_path[-1]
            if beat is not None and beat[1]:
                finished[beat[0]] = cycle

            # clock edge: commands and splitter
            if cmd_ready and sent < len(jobs):
                packet = True
                for work in plans[sent].tiles:
                    owed[work.tile].append(4 * (work.count + 1))
                sent += 1
            elif job_start:
                packet = False
            if job_start:
                job = len(admitted)
                parity = next_parity
                admitted.append(cycle)
                job_active[parity] = True
                split_done[parity] = False
                remaining[parity] = jobs[job][0]
                for work in plans[job].tiles:
                    job_bus[cycle + DISPATCH_START + 1 + work.tile, work.tile] = \
                        (job, work.offset, work.count, jobs[job][1])
                splitter_free = cycle + DISPATCH_START + 1 + self.active
                split_finish[parity] = splitter_free
                next_parity ^= 1
            for parity, when in split_finish.items():
                if when == cycle + 1:
                    split_done[parity] = True
            if beat is not None and beat[1]:
                job_active[beat[0] % 2] = False

            for t, tile in enumerate(tiles):
                tile.edge(job_bus.pop((cycle, t), None))

            for c, collector in enumerate(collectors):
                if write_grant == c:
                    landing[c] = collector.partial
                collector.edge(grant == c or write_grant == c, destination(c))

            # semaphores and their completion FIFO
            if land is not None:
                landed[land] = landed.get(land, 0) + 1
                job, first_tile = land
                segments = plans[job].semaphores[first_tile].expected
                if landed[land] == segments:
                    completed.append((job, segments))
                    landings[land] = cycle

            if write_grant is not None:
                writing = True
                writer = write_grant
                write_row = 0
            else:
                writing = writing and not write_free
                write_row = (write_row + 1) % 4

            # fixup: 4S reads in row order, and a row finished three cycles after its last read
            row_done = fixup_row
            if head_pop:
                fixup_job, segments = completed.pop(0)
                fixup_active = True
                fixup_reads = [row if index == segments - 1 else None
                               for row in range(4) for index in range(segments)]
            elif row_done == 3:
                fixup_active = False
            fixup_row = fixup_pipeline[2]
            fixup_pipeline = [fixup_reads.pop(0) if read_taken else None] + fixup_pipeline[:2]

            # converter input and result path
            source = None
            if owned and owner != FIXUP_SOURCE:
                source = owner_row
            elif owned and row_done is not None:
                source = row_done
            result_path = [None if source is None else (owner_job, owner_final and source == 3)] \
                + result_path[:-1]
            reserved += (4 if grant is not None else 0) - (1 if beat is not None else 0)
            if grant is not None:
                owned = True
                owner = grant
                owner_row = 0
                owner_job = fixup_job if head_pop else collectors[grant].partial[0]
                owner_final = remaining[owner_job % 2] == 1
                remaining[owner_job % 2] -= 1
            else:
                owned = owned and not free
                owner_row = (owner_row + 1) % 4

            if all(done is not None for done in finished):
                return Run(streams, admitted, finished, landings)
        raise RuntimeError(f"the jobs did not finish within {limit} cycles")


def _round_robin(requests, last):
    """The lowest requester above the last one served, else the lowest, else None."""
    for k, wanted in enumerate(requests):
        if wanted and k > last:
            return k
    for k, wanted in enumerate(requests):
        if wanted:
            return k
    return None
