"""Rounding of the fixed-point sums to FP32."""

ACCUMULATOR_BITS = 56
ACCUMULATOR_LSB_EXPONENT = -18
NAN_FP32 = 0x7FC00000


def check_accumulator(value):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"sum {value} leaves the 56-bit accumulator")


def to_fp32(value, nan=False):
    """FP32 bits of value * 2^-18, rounded to nearest with ties to even."""
    if nan:
        return NAN_FP32
    check_accumulator(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # 24-bit significand, ties to even
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                length += 1
    else:
        significand = magnitude << (24 - length)

    biased = length - 1 + ACCUMULATOR_LSB_EXPONENT + 127
    if not 1 <= biased <= 254:
        raise OverflowError("sum outside the normal FP32 range")
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)
