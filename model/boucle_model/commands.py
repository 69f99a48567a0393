"""Command packets and the admission of jobs."""

from dataclasses import dataclass

OP_NOP = 0
OP_CONFIG = 1
OP_JOB = 2
OP_CLEAR = 3

# Release 1.0 has no CLEAR and takes opcode 3 as illegal. Release 1.4 decodes as
# release 1.1 but drops every CONFIG and JOB that leaves while cmd_error is set.
RELEASES = ("1.0", "1.1", "1.4")

MAX_BLOCKS = 65535
MAX_GROUPS = 8192


@dataclass(frozen=True)
class Command:
    kind: str
    active: int = 0
    blocks: int = 0
    groups: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Job:
    number: int
    parity: int
    blocks: int
    groups: int
    tag: int
    active: int


def config_packet(active):
    return (OP_CONFIG << 60) | active


def job_packet(blocks, groups, tag=0):
    return (OP_JOB << 60) | (tag << 32) | (groups << 16) | blocks


def clear_packet():
    return OP_CLEAR << 60


def decode_packet(packet, num_tiles=16, release="1.1"):
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")
    opcode = (packet >> 60) & 0xF
    if opcode == OP_NOP:
        return Command("nop")
    if opcode == OP_CLEAR and release != "1.0":
        return Command("clear")
    if opcode == OP_CONFIG:
        active = packet & 0x1F
        if 1 <= active <= num_tiles:
            return Command("config", active=active)
        return Command("illegal")
    if opcode == OP_JOB:
        blocks = packet & 0xFFFF
        groups = (packet >> 16) & 0x3FFF
        tag = (packet >> 32) & 0xFF
        if 1 <= blocks <= MAX_BLOCKS and 1 <= groups <= MAX_GROUPS:
            return Command("job", blocks=blocks, groups=groups, tag=tag)
        return Command("illegal")
    return Command("illegal")


class CommandQueue:
    """The command register, the active tile count and the jobs in flight.

    Time is reduced to events: offer() fills the register, step() lets the
    held packet leave if it may, and finish() reports a job's last result beat.
    """

    def __init__(self, num_tiles=16, release="1.1"):
        self.num_tiles = num_tiles
        self.release = release
        self.active = num_tiles
        self.error = False
        self.held = None
        self.next_parity = 0
        self.admitted = 0
        self.dropped = 0
        self.in_flight = {}

    @property
    def ready(self):
        return self.held is None

    @property
    def busy(self):
        return self.held is not None or bool(self.in_flight)

    def offer(self, packet):
        if self.held is not None:
            return False
        self.held = decode_packet(packet, self.num_tiles, self.release)
        return True

    def step(self):
        """Let the held packet leave if its rule allows. Returns an admitted Job or None."""
        command = self.held
        if command is None:
            return None
        if command.kind in ("nop", "illegal", "clear"):
            self.error = (self.error or command.kind == "illegal") and command.kind != "clear"
            self.held = None
            return None
        # release 1.4 drops a CONFIG or JOB while the flag is set
        if self.error and self.release == "1.4":
            self.dropped += 1
            self.held = None
            return None
        if command.kind == "config":
            if not self.in_flight:
                self.active = command.active
                self.held = None
            return None

        # a JOB waits for the previous job of its own parity
        if self.next_parity in self.in_flight:
            return None
        job = Job(
            self.admitted,
            self.next_parity,
            command.blocks,
            command.groups,
            command.tag,
            self.active,
        )
        self.in_flight[job.parity] = job
        self.admitted += 1
        self.next_parity ^= 1
        self.held = None
        return job

    def finish(self, parity):
        return self.in_flight.pop(parity)

    def reset(self):
        self.__init__(self.num_tiles, self.release)
