"""Bit-exact FP32 arithmetic: round to nearest even, subnormals kept, canonical NaN."""

import struct
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
SIGN = 0x80000000
MASK = 0xFFFFFFFF
MAX_EXPONENT = 0xFF

# Smallest subnormal, largest finite value plus half an ulp (overflow threshold)
TINY = Fraction(1, 2 ** 149)
OVERFLOW = Fraction(2 ** 128) - Fraction(2 ** 103)


def is_nan(bits):
    return (bits >> 23) & MAX_EXPONENT == MAX_EXPONENT and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def sign_of(bits):
    return bits >> 31


def to_fraction(bits):
    """Exact value of a finite FP32 number."""
    exponent = (bits >> 23) & MAX_EXPONENT
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        value = Fraction(mantissa) * TINY
    else:
        value = Fraction(mantissa | 0x800000, 2 ** 23) * Fraction(2) ** (exponent - 127)
    return -value if bits & SIGN else value


def round_fraction(value, zero_sign=0):
    """Round an exact rational to FP32 with round to nearest, ties to even."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    if magnitude >= OVERFLOW:
        return (sign << 31) | 0x7F800000

    # exponent such that 2**exponent <= magnitude < 2**(exponent + 1)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    quantum_exponent = max(exponent, -126) - 23
    scaled = magnitude / Fraction(2) ** quantum_exponent
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1

    # integer is the significand in units of the quantum, possibly 2**24 after a carry
    if integer == 0:
        return sign << 31
    biased = quantum_exponent + 23 + 127
    if integer < 0x800000:
        return (sign << 31) | integer
    if integer == 0x1000000:
        integer >>= 1
        biased += 1
    if biased >= MAX_EXPONENT:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (integer & 0x7FFFFF)


def add(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b) and sign_of(a) != sign_of(b):
            return CANONICAL_NAN
        return a if is_inf(a) else b
    total = to_fraction(a) + to_fraction(b)
    zero_sign = 1 if sign_of(a) and sign_of(b) and is_zero(a) and is_zero(b) else 0
    return round_fraction(total, zero_sign)


def sub(a, b):
    return add(a, b ^ SIGN) if not is_nan(b) else CANONICAL_NAN


def mul(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    return round_fraction(to_fraction(a) * to_fraction(b), sign)


def fma(a, b, c):
    """a * b + c with one rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    product_sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_inf(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | 0x7F800000
    if is_inf(c):
        return c
    product = to_fraction(a) * to_fraction(b)
    total = product + to_fraction(c)

    # An exact zero keeps the common sign of two zero addends, else it is +0
    product_is_zero = is_zero(a) or is_zero(b)
    zero_sign = 1 if product_is_zero and is_zero(c) and product_sign and sign_of(c) else 0
    return round_fraction(total, zero_sign)


def neg(a):
    return a ^ SIGN


def minimum(a, b):
    return _min_max(a, b, want_max=False)


def maximum(a, b):
    return _min_max(a, b, want_max=True)


def _min_max(a, b, want_max):
    if is_nan(a) and is_nan(b):
        return CANONICAL_NAN
    if is_nan(a):
        return b
    if is_nan(b):
        return a
    if is_zero(a) and is_zero(b):
        # -0 is less than +0
        if want_max:
            return a if not sign_of(a) else b
        return a if sign_of(a) else b
    a_value = _ordered(a)
    b_value = _ordered(b)
    if want_max:
        return a if a_value >= b_value else b
    return a if a_value <= b_value else b


def _ordered(bits):
    if is_inf(bits):
        return Fraction(-(2 ** 200)) if sign_of(bits) else Fraction(2 ** 200)
    return to_fraction(bits)


def sign_inject(magnitude, sign_source, mode):
    """mode 0 copies the sign, 1 copies its inverse, 2 xors the signs."""
    body = magnitude & 0x7FFFFFFF
    if mode == 0:
        sign = sign_source & SIGN
    elif mode == 1:
        sign = (sign_source ^ SIGN) & SIGN
    else:
        sign = (magnitude ^ sign_source) & SIGN
    return body | sign


def from_float(value):
    """FP32 bits of a Python float, rounded to nearest even."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK))[0]
