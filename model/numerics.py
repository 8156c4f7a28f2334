# Stitchbird-SSM numerics

import math

CANONICAL_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
POSITIVE_INFINITY = 0x7F800000
LOG2E = 0x3FB8AA3B
ONE = 0x3F800000


def _sign(bits):
    return (bits >> 31) & 1


def _exponent(bits):
    return (bits >> 23) & 0xFF


def _fraction(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return _exponent(bits) == 0xFF and _fraction(bits) != 0


def is_infinity(bits):
    return _exponent(bits) == 0xFF and _fraction(bits) == 0


def is_zero(bits):
    # Subnormals count as zero because every input is flushed.
    return _exponent(bits) == 0


def _zero(sign):
    return sign << 31


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def _unpack(bits):
    # Give the significand and exponent of a normal value, value = significand * 2^exponent.
    return _fraction(bits) | (1 << 23), _exponent(bits) - 150


def round_pack(sign, significand, exponent):
    """Round significand * 2^exponent (significand > 0) to FP32 bits."""
    length = significand.bit_length()

    # round to 24 bits, exponent unbounded
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        significand = kept
        exponent += shift
    else:
        significand <<= 24 - length
        exponent -= 24 - length

    # flush or saturate
    biased = exponent + 150
    if biased < 1:
        return _zero(sign)
    if biased > 254:
        return _infinity(sign)
    return (sign << 31) | (biased << 23) | (significand - (1 << 23))


def fp_add(a, b):
    # special operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) and is_infinity(b):
        return a if a == b else CANONICAL_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # zeros after flushing
    if is_zero(a) and is_zero(b):
        return _zero(_sign(a) & _sign(b))
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # exact sum on a common exponent
    significand_a, exponent_a = _unpack(a)
    significand_b, exponent_b = _unpack(b)
    exponent = min(exponent_a, exponent_b)
    total = 0
    total += (-1 if _sign(a) else 1) * (significand_a << (exponent_a - exponent))
    total += (-1 if _sign(b) else 1) * (significand_b << (exponent_b - exponent))
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def fp_mul(a, b):
    sign = _sign(a) ^ _sign(b)

    # special operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinity(a) or is_infinity(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return _infinity(sign)
    if is_zero(a) or is_zero(b):
        return _zero(sign)

    # exact product
    significand_a, exponent_a = _unpack(a)
    significand_b, exponent_b = _unpack(b)
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def bf16_to_fp32(value):
    return (value & 0xFFFF) << 16


def fp32_to_bf16(value):
    # special inputs
    if is_nan(value):
        return BF16_NAN

    # A subnormal narrows to a signed zero, like every other flushed value.
    if _exponent(value) == 0:
        return _sign(value) << 15

    # round the low half to nearest even
    upper = value >> 16
    lower = value & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and (upper & 1)):
        upper += 1
    return upper & 0xFFFF


def _exp_table():
    return [math.floor(2.0 ** (i / 64) * 2.0 ** 23 + 0.5) for i in range(65)]


def _silu_table():
    return [math.floor(2.0 ** 24 / (1.0 + math.exp(-i / 16)) + 0.5) for i in range(129)]


EXP_TABLE = _exp_table()
SILU_TABLE = _silu_table()


def _signed_significand(bits):
    significand, exponent = _unpack(bits)
    return (-significand if _sign(bits) else significand), exponent


def _below(significand, exponent, limit):
    # Compare significand * 2^exponent < limit exactly.
    if exponent >= 0:
        return (significand << exponent) < limit
    return significand < (limit << -exponent)


def exp(value, table=None):
    table = EXP_TABLE if table is None else table
    w = fp_mul(value, LOG2E)

    # limits
    if is_nan(w):
        return CANONICAL_NAN
    if is_zero(w):
        return ONE
    if is_infinity(w):
        return POSITIVE_INFINITY if _sign(w) == 0 else 0
    significand, exponent = _signed_significand(w)
    if not _below(significand, exponent, 128):
        return POSITIVE_INFINITY
    if _below(significand, exponent, -126):
        return 0

    # split into integer and fraction
    if exponent >= 0:
        whole = significand << exponent
        fraction = 0
    else:
        whole = significand >> -exponent
        remainder = significand - (whole << -exponent)
        if 23 + exponent >= 0:
            fraction = remainder << (23 + exponent)
        else:
            fraction = remainder >> -(23 + exponent)

    # interpolate the table
    index = fraction >> 17
    offset = fraction & 0x1FFFF
    mantissa = table[index] + (((table[index + 1] - table[index]) * offset) >> 17)
    return ((whole + 127) << 23) | (mantissa - (1 << 23))


def silu(value, table=None):
    table = SILU_TABLE if table is None else table

    # clamps
    if is_nan(value):
        return CANONICAL_NAN
    if is_infinity(value):
        return value if _sign(value) == 0 else _zero(1)
    if is_zero(value):
        magnitude = 0
    else:
        significand, exponent = _unpack(value)
        if exponent + 20 >= 0:
            magnitude = significand << (exponent + 20)
        else:
            magnitude = significand >> -(exponent + 20)
    if magnitude >= 8 << 20:
        return value if _sign(value) == 0 else _zero(1)

    # logistic from the table
    index = magnitude >> 16
    offset = magnitude & 0xFFFF
    logistic = table[index] + (((table[index + 1] - table[index]) * offset) >> 16)
    if _sign(value):
        logistic = (1 << 24) - logistic
    return fp_mul(value, round_pack(0, logistic, -24))
