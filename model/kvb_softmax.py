"""Bit-exact online-softmax update of the kvb state rows, on FP32 bit patterns."""

import struct

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
MINUS_126 = 0xC2FC0000

SIGN_BIT = 0x80000000
MASK32 = 0xFFFFFFFF

TABLE = [round(2 ** (n / 64) * 2 ** 23) for n in range(65)]


# FP32 fields

def bits_of(value):
    """FP32 pattern of a Python float, through the C cast."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_infinity(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def is_zero(bits):
    return exponent_of(bits) == 0


def flush(bits):
    """Read a subnormal input as a zero of the same sign."""
    if exponent_of(bits) == 0:
        return bits & SIGN_BIT
    return bits


def exact(bits):
    """The value of a finite FP32 pattern as (sign, significand, power of two)."""
    exponent = exponent_of(bits)
    if exponent == 0:
        return sign_of(bits), 0, 0
    return sign_of(bits), fraction_of(bits) | 0x800000, exponent - 150


def round_to_fp32(sign, significand, power):
    """Round sign * significand * 2**power to FP32, nearest even.

    Tininess is detected after rounding: the value is first rounded to 24
    bits with an unbounded exponent, and a result below 2**-126 is written as
    a zero of the same sign. A result of 2**128 or more becomes infinity.
    """
    if significand == 0:
        return sign << 31

    shift = significand.bit_length() - 24
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = significand << -shift

    exponent = power + shift + 23
    if exponent > 127:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (kept - (1 << 23))


# FP32 operations, subnormals flushed on input and output

def fp32_add(x_bits, y_bits):
    x_bits = flush(x_bits)
    y_bits = flush(y_bits)
    if is_nan(x_bits) or is_nan(y_bits):
        raise ValueError("NaN operand")

    if is_infinity(x_bits) or is_infinity(y_bits):
        if is_infinity(x_bits) and is_infinity(y_bits) and x_bits != y_bits:
            raise ValueError("infinities of opposite sign")
        return x_bits if is_infinity(x_bits) else y_bits

    x_sign, x_significand, x_power = exact(x_bits)
    y_sign, y_significand, y_power = exact(y_bits)
    if x_significand == 0 and y_significand == 0:
        return x_bits & y_bits & SIGN_BIT
    if x_significand == 0:
        return y_bits
    if y_significand == 0:
        return x_bits

    power = min(x_power, y_power)
    x_value = x_significand << (x_power - power)
    y_value = y_significand << (y_power - power)
    total = (-x_value if x_sign else x_value) + (-y_value if y_sign else y_value)
    if total == 0:
        return POSITIVE_ZERO
    return round_to_fp32(1 if total < 0 else 0, abs(total), power)


def fp32_subtract(x_bits, y_bits):
    return fp32_add(x_bits, y_bits ^ SIGN_BIT)


def fp32_multiply(x_bits, y_bits):
    """FP32 product, except that infinity times zero is zero.

    The interface leaves infinity times zero open. A running sum that has
    overflowed meets a factor of 0 whenever the maximum then rises by more
    than 126, and zero keeps the promise that no NaN enters the state.
    """
    x_bits = flush(x_bits)
    y_bits = flush(y_bits)
    if is_nan(x_bits) or is_nan(y_bits):
        raise ValueError("NaN operand")

    sign = sign_of(x_bits) ^ sign_of(y_bits)
    if is_zero(x_bits) or is_zero(y_bits):
        return sign << 31
    if is_infinity(x_bits) or is_infinity(y_bits):
        return (sign << 31) | POSITIVE_INFINITY

    _, x_significand, x_power = exact(x_bits)
    _, y_significand, y_power = exact(y_bits)
    return round_to_fp32(sign, x_significand * y_significand, x_power + y_power)


def fp32_less(x_bits, y_bits):
    """x < y on flushed, non-NaN patterns, with -0 equal to +0."""
    def key(bits):
        bits = flush(bits)
        magnitude = bits & ~SIGN_BIT
        return -magnitude if sign_of(bits) else magnitude
    return key(x_bits) < key(y_bits)


# Power of two

def pow2_fixed(d_bits):
    """floor(d * 65536) for an FP32 d from -126 to 0."""
    sign, significand, power = exact(flush(d_bits))
    if significand == 0:
        return 0
    if not sign:
        raise ValueError("d must not be positive")
    power += 16
    if power >= 0:
        return -(significand << power)
    return -((significand + (1 << -power) - 1) >> -power)


def p(d_bits):
    """2**d by the 65-entry table and linear interpolation, as FP32 bits."""
    d_bits = flush(d_bits)
    if is_nan(d_bits):
        raise ValueError("NaN operand")
    if d_bits == NEGATIVE_INFINITY:
        return POSITIVE_ZERO
    if is_infinity(d_bits) or (not is_zero(d_bits) and not sign_of(d_bits)):
        raise ValueError("d must not be positive")
    if fp32_less(d_bits, MINUS_126):
        return POSITIVE_ZERO

    x = pow2_fixed(d_bits)
    i = x >> 16
    f = x - 65536 * i
    k = f >> 10
    r = f & 1023
    q = TABLE[k] + (((TABLE[k + 1] - TABLE[k]) * r) >> 10)
    return ((i + 127) << 23) | (q - (1 << 23))


# Row update

def score_value_error(t_bits, s_bits):
    """A return that sets STATUS.SCORE_VALUE: t NaN or plus infinity, or s NaN (either sign)."""
    t_bits &= MASK32
    return is_nan(t_bits) or t_bits == POSITIVE_INFINITY or is_nan(s_bits & MASK32)


def update(m_bits, l_bits, t_bits, s_bits, first_page):
    """One return for one state row: (m', l', a, b) as FP32 bit patterns."""
    m_bits = flush(m_bits & MASK32)
    l_bits = flush(l_bits & MASK32)
    t_bits = flush(t_bits & MASK32)
    s_bits = flush(s_bits & MASK32 & ~SIGN_BIT)

    # A NaN or plus infinity from the score engine is taken as a fully masked row
    if score_value_error(t_bits, s_bits):
        t_bits = NEGATIVE_INFINITY

    # A row masked on a head's first page starts empty, whatever s holds
    if first_page and t_bits == NEGATIVE_INFINITY:
        return NEGATIVE_INFINITY, POSITIVE_ZERO, POSITIVE_ZERO, POSITIVE_ZERO

    if first_page:
        return t_bits, s_bits, POSITIVE_ZERO, ONE

    if is_nan(m_bits) or m_bits == POSITIVE_INFINITY or is_nan(l_bits):
        raise ValueError("state outside the contract")

    if t_bits == NEGATIVE_INFINITY:
        return m_bits, l_bits, ONE, POSITIVE_ZERO
    if m_bits == NEGATIVE_INFINITY:
        return t_bits, s_bits, POSITIVE_ZERO, ONE

    d_bits = fp32_subtract(m_bits, t_bits) | SIGN_BIT
    factor = p(d_bits)
    if not fp32_less(m_bits, t_bits):
        return m_bits, fp32_add(l_bits, fp32_multiply(s_bits, factor)), ONE, factor
    return t_bits, fp32_add(fp32_multiply(l_bits, factor), s_bits), factor, ONE
