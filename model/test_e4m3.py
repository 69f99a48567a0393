from fractions import Fraction

import pytest

from boucle_model import decode, is_nan, product, to_fraction


@pytest.mark.parametrize(
    "byte, value",
    [
        (0x38, Fraction(1)),
        (0xB8, Fraction(-1)),
        (0x3F, Fraction(15, 8)),
        (0x40, Fraction(2)),
        (0x77, Fraction(240)),
        (0x7E, Fraction(448)),
        (0xFE, Fraction(-448)),
        (0x08, Fraction(1, 64)),
        (0x07, Fraction(7, 512)),
        (0x01, Fraction(1, 512)),
        (0x00, Fraction(0)),
        (0x80, Fraction(0)),
    ],
)
def test_values(byte, value):
    assert to_fraction(byte) == value


def test_negative_zero_keeps_its_sign_bit():
    assert decode(0x80) == (0, 1)
    assert product(0x80, 0x7E) == (0, False)


@pytest.mark.parametrize("byte", [0x7F, 0xFF])
def test_nan(byte):
    assert is_nan(byte)
    assert decode(byte) is None
    assert product(byte, 0x38) == (0, True)
    assert product(0x00, byte) == (0, True)


def test_no_infinity():
    special = [byte for byte in range(256) if decode(byte) is None]
    assert special == [0x7F, 0xFF]


@pytest.mark.parametrize(
    "a, b, fixed",
    [
        (0x38, 0x38, 1 << 18),
        (0x01, 0x01, 1),
        (0x01, 0x38, 1 << 9),
        (0x7E, 0x7E, 200704 << 18),
        (0x7E, 0xFE, -(200704 << 18)),
        (0x3F, 0xBF, -(225 << 12)),
    ],
)
def test_products_by_hand(a, b, fixed):
    assert product(a, b) == (fixed, False)


def test_products_fit_37_bits_and_match_values():
    for a in range(256):
        for b in range(256):
            value, nan = product(a, b)
            if nan:
                continue
            assert -(1 << 36) <= value < (1 << 36)
            assert Fraction(value, 1 << 18) == to_fraction(a) * to_fraction(b)
