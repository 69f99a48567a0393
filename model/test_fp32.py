import pytest

from boucle_model import NAN_FP32, to_fp32


@pytest.mark.parametrize(
    "value, bits",
    [
        (0, 0x00000000),
        (1 << 18, 0x3F800000),
        (-(1 << 18), 0xBF800000),
        (1, 0x36800000),
        (3 << 17, 0x3FC00000),
        # 2^24 + 2 needs 25 bits but is exact
        ((1 << 24) + 2, 0x42800001),
        # ties: halfway cases go to the even significand
        ((1 << 24) + 1, 0x42800000),
        ((1 << 24) + 3, 0x42800002),
        ((1 << 25) + 2, 0x43000000),
        ((1 << 25) + 6, 0x43000002),
        (-((1 << 24) + 3), 0xC2800002),
        # a tie that carries into the next binade
        ((1 << 25) - 1, 0x43000000),
        # below and above half
        ((1 << 26) + 3, 0x43800000),
        ((1 << 26) + 5, 0x43800001),
        # 65,536 products of 448 x 448
        (200704 << 34, 0x50440000),
    ],
)
def test_rounding_by_hand(value, bits):
    assert to_fp32(value) == bits


def test_nan_is_canonical_whatever_the_sum():
    assert NAN_FP32 == 0x7FC00000
    assert to_fp32(0, nan=True) == 0x7FC00000
    assert to_fp32(-12345, nan=True) == 0x7FC00000


def test_accumulator_range_is_enforced():
    with pytest.raises(OverflowError):
        to_fp32(1 << 55)
    assert to_fp32(-(1 << 55)) == 0xD2000000
