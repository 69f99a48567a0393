from boucle_model import (
    AccumulatorWord,
    beat_count,
    pack_word,
    run_tile,
    split,
    tile_stream,
    unpack_word,
)

# X[r][k] = 0x40 + 8r + k and W[k][n] = 8k + n: distinct bytes, none of them NaN
ACTIVATIONS = [[0x40 + 8 * row + k for k in range(8)] for row in range(4)]
WEIGHTS = [[8 * k + n for n in range(8)] for k in range(8)]


def test_stream_typed_by_hand():
    job = split(blocks=2, groups=1, active=1).tile(0)
    beats = tile_stream(job, ACTIVATIONS, WEIGHTS, groups=1)
    assert len(beats) == beat_count(2) == 12

    # preamble: column j of block 0, activation bytes ignored
    assert beats[0] == 0x3830282018100800 << 64
    assert beats[3] == 0x3B332B231B130B03 << 64

    # block 0, beat r = 1: row 1 of X, column 1 of block 1 (n = 5)
    assert beats[5] == 0x3D352D251D150D05_4F4E4D4C4B4A4948

    # last k-group: weight bytes ignored
    assert beats[11] == 0x5F5E5D5C5B5A5958


def test_beats_per_job():
    plan = split(blocks=4, groups=3, active=5)
    assert [beat_count(job.count) for job in plan.tiles] == [16, 16, 12, 12, 12]


def test_word_format_by_hand():
    word = AccumulatorWord(-1, True, True, False, 1)
    assert pack_word(word) == 0x0BFFFFFFFFFFFFFF
    assert unpack_word(0x0BFFFFFFFFFFFFFF) == word
    assert unpack_word(0x0400000000040000) == AccumulatorWord(1 << 18, False, False, True, 0)


def test_tile_words_and_flags():
    # 1.0 everywhere: each k-group adds 8 to every accumulator
    ones_x = [[0x38] * 24 for _ in range(4)]
    ones_w = [[0x38] * 8 for _ in range(24)]
    plan = split(blocks=2, groups=3, active=1)
    job = plan.tile(0)
    words = [unpack_word(bits) for bits in run_tile(
        tile_stream(job, ones_x, ones_w, groups=3), job.offset, job.count, 3, parity=1
    )]
    assert len(words) == 32
    assert all(word.value == 24 << 18 for word in words)
    assert [index for index, word in enumerate(words) if word.last_word] == [15, 31]
    assert [word.last_partial for word in words] == [False] * 16 + [True] * 16
    assert all(word.parity == 1 and not word.nan for word in words)


def test_offset_splits_the_first_partial():
    ones_x = [[0x38] * 24 for _ in range(4)]
    ones_w = [[0x38] * 8 for _ in range(24)]
    job = split(blocks=2, groups=3, active=2).tile(1)
    assert (job.start, job.offset, job.count) == (3, 0, 3)
    job = split(blocks=2, groups=3, active=4).tile(1)
    assert (job.start, job.offset, job.count) == (2, 2, 2)
    words = [unpack_word(bits) for bits in run_tile(
        tile_stream(job, ones_x, ones_w, groups=3), job.offset, job.count, 3
    )]
    assert [word.value >> 18 for word in words[::16]] == [8, 8]


def test_ignored_bytes_never_set_nan():
    job = split(blocks=2, groups=1, active=1).tile(0)
    clean = run_tile(tile_stream(job, ACTIVATIONS, WEIGHTS, 1), 0, 2, 1)
    filled = run_tile(tile_stream(job, ACTIVATIONS, WEIGHTS, 1, filler=0x7F), 0, 2, 1)
    assert clean == filled
    assert not any(unpack_word(bits).nan for bits in filled)


def test_nan_marks_only_its_row():
    activations = [list(row) for row in ACTIVATIONS]
    activations[2][5] = 0xFF
    job = split(blocks=1, groups=1, active=1).tile(0)
    words = [unpack_word(bits) for bits in run_tile(
        tile_stream(job, activations, WEIGHTS, 1), 0, 1, 1
    )]
    assert [word.nan for word in words] == [False] * 8 + [True] * 4 + [False] * 4
