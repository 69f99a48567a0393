"""Reference model of the Boucle-MME matrix-multiply engine."""

from .e4m3 import decode, is_nan, product, to_fraction
from .fp32 import ACCUMULATOR_BITS, NAN_FP32, to_fp32
from .split import Partial, Semaphore, Split, TileJob, fixup_slots, slot, split
from .commands import (
    Command,
    CommandQueue,
    Job,
    OP_CLEAR,
    OP_CONFIG,
    OP_JOB,
    OP_NOP,
    clear_packet,
    config_packet,
    decode_packet,
    job_packet,
)
from .operands import beat_count, tile_stream
from .tile import AccumulatorWord, pack_word, run_tile, unpack_word
from .engine import Engine, ResultBeat, reference_product, run_job
from .rates import (
    back_to_back_rate,
    drain_gap,
    drain_stall_free,
    first_round_stall,
    fixup_cycles,
    result_stream_limit,
    split_cycles,
    stream_rate,
)

__all__ = [
    "ACCUMULATOR_BITS",
    "AccumulatorWord",
    "Command",
    "CommandQueue",
    "Engine",
    "Job",
    "NAN_FP32",
    "OP_CLEAR",
    "OP_CONFIG",
    "OP_JOB",
    "OP_NOP",
    "Partial",
    "ResultBeat",
    "Semaphore",
    "Split",
    "TileJob",
    "back_to_back_rate",
    "beat_count",
    "clear_packet",
    "config_packet",
    "decode",
    "decode_packet",
    "drain_gap",
    "drain_stall_free",
    "first_round_stall",
    "fixup_cycles",
    "fixup_slots",
    "is_nan",
    "job_packet",
    "pack_word",
    "product",
    "reference_product",
    "result_stream_limit",
    "run_job",
    "run_tile",
    "slot",
    "split",
    "split_cycles",
    "stream_rate",
    "tile_stream",
    "to_fp32",
    "to_fraction",
    "unpack_word",
]
