"""Predicted rates in MACs a cycle."""


def back_to_back_rate(counts):
    """Sum over tiles of 32 C / (C + 1): the preamble is the only loss."""
    return sum(32 * count / (count + 1) for count in counts if count > 0)


def result_stream_limit(groups):
    """One result beat a cycle carries 4 outputs of K = 8G MACs each."""
    return 32 * groups
