"""OCP FP8 E4M3 operands and their exact products."""

from fractions import Fraction

PRODUCT_LSB_EXPONENT = -18


def is_nan(byte):
    return byte & 0x7F == 0x7F


def decode(byte):
    """Return (significand, exponent) with value = significand * 2**(exponent - 10).

    The significand carries the sign. NaN bytes return None.
    """
    if is_nan(byte):
        return None
    exponent_field = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if exponent_field == 0:
        significand = mantissa
        exponent = 1
    else:
        significand = 8 + mantissa
        exponent = exponent_field
    if byte & 0x80:
        significand = -significand
    return significand, exponent


def to_fraction(byte):
    decoded = decode(byte)
    if decoded is None:
        return None
    significand, exponent = decoded
    return Fraction(significand) * Fraction(2) ** (exponent - 10)


def _product(a, b):
    left = decode(a)
    right = decode(b)
    if left is None or right is None:
        return 0, True

    # M1*M2*2^(E1+E2-20) in units of 2^-18; E >= 1 keeps the shift non-negative
    return (left[0] * right[0]) << (left[1] + right[1] - 2), False


_PRODUCTS = [_product(a, b) for a in range(256) for b in range(256)]


def product(a, b):
    """Exact product of two E4M3 bytes as (integer in units of 2^-18, NaN flag)."""
    return _PRODUCTS[(a << 8) | b]
