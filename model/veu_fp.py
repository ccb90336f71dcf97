"""Lane arithmetic of the slice: FMA, add unit and convert unit, bit-exact, with flags."""

INVALID = 0x01
OVERFLOW = 0x02
UNDERFLOW = 0x04
INEXACT = 0x08
SATURATION = 0x10

DEFAULT_NAN = 0x7FC00000
DEFAULT_NAN16 = 0x7E00
ALL_ONES = 0xFFFFFFFF

ZERO, NORMAL, INF, QNAN, SNAN = range(5)


# Operand decode

def decode32(bits):
    """Return (class, sign, mantissa, exponent) with value = mantissa * 2**exponent.

    Subnormal inputs are read as a zero of the same sign."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction == 0:
            return INF, sign, 0, 0
        return (QNAN if fraction & 0x400000 else SNAN), sign, 0, 0
    if exponent == 0:
        return ZERO, sign, 0, 0
    return NORMAL, sign, fraction | 0x800000, exponent - 150


def decode16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0x1F:
        if fraction == 0:
            return INF, sign, 0, 0
        return (QNAN if fraction & 0x200 else SNAN), sign, 0, 0
    if exponent == 0:
        return ZERO, sign, 0, 0
    return NORMAL, sign, fraction | 0x400, exponent - 25


def is_nan(kind):
    return kind in (QNAN, SNAN)


# Rounding

FP32 = (24, -126, 127, 8)
FP16 = (11, -14, 15, 5)


def round_nearest_even(mantissa, shift):
    """mantissa / 2**shift rounded to nearest even; returns (integer, inexact)."""
    if shift <= 0:
        return mantissa << -shift, False
    quotient = mantissa >> shift
    remainder = mantissa & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient, remainder != 0


def round_float(sign, mantissa, exponent, form=FP32):
    """Round sign * mantissa * 2**exponent (mantissa > 0) to the format.

    Returns (bits, flags, overflowed). An exact magnitude below the smallest
    normal becomes a signed zero with underflow and inexact, before rounding."""
    precision, emin, emax, exponent_bits = form
    width = precision + exponent_bits
    top = mantissa.bit_length() - 1 + exponent
    if top < emin:
        return sign << (width - 1), UNDERFLOW | INEXACT, False
    lsb = top - (precision - 1)
    significand, inexact = round_nearest_even(mantissa, lsb - exponent)
    if significand >> precision:
        significand >>= 1
        top += 1
    flags = INEXACT if inexact else 0
    if top > emax:
        infinity = ((1 << exponent_bits) - 1) << (precision - 1)
        return (sign << (width - 1)) | infinity, OVERFLOW | INEXACT, True
    biased = top - emin + 1
    bits = (sign << (width - 1)) | (biased << (precision - 1)) | (significand - (1 << (precision - 1)))
    return bits, flags, False


def exact_sum(sign_x, mant_x, exp_x, sign_y, mant_y, exp_y):
    """Signed sum of two exact terms; returns (sign, mantissa, exponent)."""
    if mant_x == 0:
        return sign_y, mant_y, exp_y
    if mant_y == 0:
        return sign_x, mant_x, exp_x
    base = min(exp_x, exp_y)
    x = mant_x << (exp_x - base)
    y = mant_y << (exp_y - base)
    total = (-x if sign_x else x) + (-y if sign_y else y)
    return (1 if total < 0 else 0), abs(total), base


def finish_sum(sign_x, mant_x, exp_x, sign_y, mant_y, exp_y):
    """Round the exact sum of two finite terms, applying the zero-sign rule."""
    sign, mantissa, exponent = exact_sum(sign_x, mant_x, exp_x, sign_y, mant_y, exp_y)
    if mantissa == 0:
        both_negative_zero = mant_x == 0 and mant_y == 0 and sign_x and sign_y
        return (0x80000000 if both_negative_zero else 0), 0
    bits, flags, _ = round_float(sign, mantissa, exponent)
    return bits, flags


# FMA

def fma(op, a, b, c):
    """One FMA lane. op bit 2: product only, bit 1: negate product, bit 0: negate addend."""
    product_only = (op >> 2) & 1
    negate_product = (op >> 1) & 1
    negate_addend = op & 1
    kind_a, sign_a, mant_a, exp_a = decode32(a)
    kind_b, sign_b, mant_b, exp_b = decode32(b)
    if product_only:
        kind_c, sign_c, mant_c, exp_c = ZERO, 0, 0, 0
    else:
        kind_c, sign_c, mant_c, exp_c = decode32(c)
        sign_c ^= negate_addend
    sign_p = sign_a ^ sign_b ^ negate_product
    if product_only:
        sign_c = sign_p

    kinds = (kind_a, kind_b, kind_c)
    inf_times_zero = (kind_a == INF and kind_b == ZERO) or (kind_a == ZERO and kind_b == INF)
    flags = INVALID if (SNAN in kinds or inf_times_zero) else 0
    if any(is_nan(k) for k in kinds) or inf_times_zero:
        return DEFAULT_NAN, flags

    product_inf = kind_a == INF or kind_b == INF
    if product_inf:
        if kind_c == INF and sign_c != sign_p:
            return DEFAULT_NAN, INVALID
        return 0x7F800000 | (sign_p << 31), 0
    if kind_c == INF:
        return 0x7F800000 | (sign_c << 31), 0

    return finish_sum(sign_p, mant_a * mant_b, exp_a + exp_b, sign_c, mant_c, exp_c)


# Add unit

def ordered_key(kind, sign, mantissa, exponent):
    """Sort key for non-NaN operands, with -0 below +0."""
    if kind == INF:
        magnitude = (2, 0)
    elif kind == ZERO:
        magnitude = (0, 0)
    else:
        magnitude = (1, mantissa << (exponent + 200))
    if sign:
        return (-magnitude[0], -magnitude[1], 0)
    return (magnitude[0], magnitude[1], 1)


def flushed(bits):
    kind = decode32(bits)[0]
    if kind == ZERO:
        return bits & 0x80000000
    return bits


def add(op, a, b):
    """One add-unit lane."""
    da = decode32(a)
    db = decode32(b)
    kind_a, kind_b = da[0], db[0]
    any_snan = kind_a == SNAN or kind_b == SNAN
    any_nan = is_nan(kind_a) or is_nan(kind_b)

    if op in (0, 1):
        flags = INVALID if any_snan else 0
        if any_nan:
            return DEFAULT_NAN, flags
        sign_b = db[1] ^ op
        if kind_a == INF or kind_b == INF:
            if kind_a == INF and kind_b == INF and da[1] != sign_b:
                return DEFAULT_NAN, INVALID
            sign = da[1] if kind_a == INF else sign_b
            return 0x7F800000 | (sign << 31), 0
        return finish_sum(da[1], da[2], da[3], sign_b, db[2], db[3])

    if op in (2, 3):
        flags = INVALID if any_snan else 0
        if is_nan(kind_a) and is_nan(kind_b):
            return DEFAULT_NAN, flags
        if is_nan(kind_a):
            return flushed(b), flags
        if is_nan(kind_b):
            return flushed(a), flags
        a_below = ordered_key(*da) < ordered_key(*db)
        if op == 2:
            return (flushed(a) if a_below else flushed(b)), flags
        return (flushed(b) if a_below else flushed(a)), flags

    if op == 4:
        flags = INVALID if any_snan else 0
        if any_nan:
            return 0, flags
        return (ALL_ONES if equal_values(da, db) else 0), flags

    if op in (5, 6):
        if any_nan:
            return 0, INVALID
        key_a = ordered_key(*da)
        key_b = ordered_key(*db)
        if equal_values(da, db):
            return (ALL_ONES if op == 6 else 0), 0
        return (ALL_ONES if key_a < key_b else 0), 0

    flags = INVALID if any_snan else 0
    return (ALL_ONES if any_nan else 0), flags


def equal_values(da, db):
    if da[0] == ZERO and db[0] == ZERO:
        return True
    return da == db


# Convert unit

def convert(op, x, scale):
    """One convert-unit lane. 16-bit results sit in bits [15:0]."""
    if op == 0:
        return float_to_fixed(x, scale)
    if op == 1:
        return fixed_to_float(x, scale)
    if op == 2:
        return float_to_half(x)
    return half_to_float(x)


def float_to_fixed(x, scale):
    kind, sign, mantissa, exponent = decode32(x)
    if is_nan(kind):
        return 0x8000, INVALID
    if kind == INF:
        return (0x8000 if sign else 0x7FFF), SATURATION
    if kind == ZERO:
        return 0, 0
    magnitude, inexact = round_nearest_even(mantissa, -(exponent + scale))
    value = -magnitude if sign else magnitude
    if value > 32767:
        return 0x7FFF, SATURATION
    if value < -32768:
        return 0x8000, SATURATION
    return value & 0xFFFF, (INEXACT if inexact else 0)


def fixed_to_float(x, scale):
    value = x & 0xFFFF
    if value & 0x8000:
        value -= 0x10000
    if value == 0:
        return 0, 0
    bits, flags, _ = round_float(1 if value < 0 else 0, abs(value), -scale)
    assert flags == 0
    return bits, 0


def float_to_half(x):
    kind, sign, mantissa, exponent = decode32(x)
    if is_nan(kind):
        return DEFAULT_NAN16, (INVALID if kind == SNAN else 0)
    if kind == INF:
        return 0x7C00 | (sign << 15), 0
    if kind == ZERO:
        return sign << 15, 0
    bits, flags, overflowed = round_float(sign, mantissa, exponent, FP16)
    if overflowed:
        return 0x7BFF | (sign << 15), SATURATION
    return bits, flags


def half_to_float(x):
    kind, sign, mantissa, exponent = decode16(x & 0xFFFF)
    if is_nan(kind):
        return DEFAULT_NAN, (INVALID if kind == SNAN else 0)
    if kind == INF:
        return 0x7F800000 | (sign << 31), 0
    if kind == ZERO:
        return sign << 31, 0
    bits, flags, _ = round_float(sign, mantissa, exponent)
    assert flags == 0
    return bits, 0


# Two-lane wrappers

def lanes(value):
    return value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF


def join(low, high):
    return (high << 32) | low


def vector(function, *operands):
    """Apply a lane function to 64-bit operands; returns (value, ORed flags)."""
    results = []
    flags = 0
    for lane in range(2):
        args = [(operand >> (32 * lane)) & 0xFFFFFFFF for operand in operands]
        value, lane_flags = function(*args)
        results.append(value)
        flags |= lane_flags
    return join(results[0], results[1]), flags
