"""Bit-exact reference for the arithmetic primitives of the tile.

Every function takes and returns raw bit patterns as Python integers.
"""

from decimal import Decimal, ROUND_HALF_EVEN, localcontext

QNAN = 0x7FC00000
INF = 0x7F800000
SIGN = 0x80000000
ONE = 0x3F800000

EXP_LATENCY = 6
LOG2E = 0xB8AA3B29
EXP_INDEX_BITS = 8
EXP_FRACTION_BITS = 24


def fields(a):
    return a >> 31, (a >> 23) & 0xFF, a & 0x7FFFFF


def is_nan(a):
    return (a >> 23) & 0xFF == 0xFF and a & 0x7FFFFF != 0


def is_inf(a):
    return a & 0x7FFFFFFF == INF


def is_zero(a):
    # zeros and subnormals
    return (a >> 23) & 0xFF == 0


def significand(a):
    # value = sign * significand * 2**(exponent - 150)
    exponent = (a >> 23) & 0xFF
    if exponent == 0:
        return 0, 0
    return (1 << 23) | (a & 0x7FFFFF), exponent


def round_pack(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale to FP32.

    The significand is rounded to 24 bits to nearest even with an unbounded
    exponent.  A rounded value below 2**-126 becomes +0 and one of 2**128 or
    more becomes infinity.
    """
    if magnitude == 0:
        return 0
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        magnitude = kept
        scale += shift
    else:
        magnitude <<= 24 - width
        scale -= 24 - width
    biased = scale + 23 + 127
    if biased >= 255:
        return (sign << 31) | INF
    if biased <= 0:
        return 0
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def fp32_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    man_a, exp_a = significand(a)
    man_b, exp_b = significand(b)
    low = min(exp_a, exp_b)
    total = man_a << (exp_a - low)
    if a >> 31:
        total = -total
    other = man_b << (exp_b - low)
    total += -other if b >> 31 else other
    return round_pack(int(total < 0), abs(total), low - 150)


def fp32_sub(a, b):
    return fp32_add(a, b ^ SIGN)


def fp32_mul(a, b):
    sign = (a ^ b) >> 31
    if is_nan(a) or is_nan(b):
        return QNAN
    if (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a)):
        return QNAN
    if is_inf(a) or is_inf(b):
        return (sign << 31) | INF

    man_a, exp_a = significand(a)
    man_b, exp_b = significand(b)
    return round_pack(sign, man_a * man_b, exp_a + exp_b - 300)


def fp8_parts(code):
    """Sign, 4-bit significand and exponent of an E4M3 code.

    value = (-1)**sign * significand * 2**(exponent - 10).  The codes 0x7F and
    0xFF read as +-480.
    """
    sign = code >> 7
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return sign, mantissa, 1
    return sign, 8 | mantissa, exponent


def fp8_value(code):
    sign, man, exponent = fp8_parts(code)
    value = man * 2.0 ** (exponent - 10)
    return -value if sign else value


def fp8_units(code):
    """E4M3 value as a signed integer in units of 2**-9."""
    sign, man, exponent = fp8_parts(code)
    value = man << (exponent - 1)
    return -value if sign else value


def fp32_mul_fp8(a, b):
    sign_b, man_b, exp_b = fp8_parts(b)
    sign = (a >> 31) ^ sign_b
    if is_nan(a):
        return QNAN
    if is_inf(a):
        return QNAN if man_b == 0 else (sign << 31) | INF

    man_a, exp_a = significand(a)
    return round_pack(sign, man_a * man_b, exp_a - 150 + exp_b - 10)


def fp8_dot8(a, b):
    """Exact sum of eight E4M3 products in units of 2**-18, as 40 bits."""
    total = 0
    for k in range(8):
        total += fp8_units((a >> 8 * k) & 0xFF) * fp8_units((b >> 8 * k) & 0xFF)
    return total & ((1 << 40) - 1)


def fix_to_fp32(x):
    """Signed 43-bit integer in units of 2**-18 to FP32."""
    x &= (1 << 43) - 1
    if x >> 42:
        x -= 1 << 43
    return round_pack(int(x < 0), abs(x), -18)


def _exp2_table():
    with localcontext() as context:
        context.prec = 50
        base = Decimal(2)
        entries = []
        for index in range(257):
            value = base ** (Decimal(27) + Decimal(index) / 256)
            entries.append(int(value.to_integral_value(rounding=ROUND_HALF_EVEN)))
    return entries


EXP2_BASE = _exp2_table()
EXP2_SLOPE = [EXP2_BASE[i + 1] - EXP2_BASE[i] for i in range(256)]


def fp32_exp(z):
    """exp(z) as 2**(z * log2 e), with a 256-entry table and linear interpolation."""
    sign, exponent, mantissa = fields(z)
    if exponent == 0xFF:
        if mantissa:
            return QNAN
        return 0 if sign else INF
    if exponent >= 134:
        return 0 if sign else INF

    # w = z * LOG2E * 2**-31, rounded down to a multiple of 2**-24
    if exponent == 0:
        man, sign = 0, 0
    else:
        man = (1 << 23) | mantissa
    product = man * LOG2E - sign
    whole = product >> (157 - exponent)
    w = ~whole if sign else whole

    integer = w >> EXP_FRACTION_BITS
    index = (w >> 16) & 0xFF
    offset = w & 0xFFFF
    y = EXP2_BASE[index] + ((EXP2_SLOPE[index] * offset) >> 16)

    kept = y >> 4
    guard = (y >> 3) & 1
    sticky = y & 7
    if guard and (sticky or kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        integer += 1

    biased = integer + 127
    if biased >= 255:
        return INF
    if biased <= 0:
        return 0
    return (biased << 23) | (kept & 0x7FFFFF)


def fp32_to_float(a):
    """Value of an FP32 word as the tile reads it (subnormals as zero)."""
    sign, exponent, mantissa = fields(a)
    if exponent == 0xFF:
        if mantissa:
            return float("nan")
        return float("-inf") if sign else float("inf")
    if exponent == 0:
        return 0.0
    value = ((1 << 23) | mantissa) * 2.0 ** (exponent - 150)
    return -value if sign else value


def float_to_fp32(value):
    """Round a float64 to FP32 by the tile's rules."""
    if value != value:
        return QNAN
    if value in (float("inf"), float("-inf")):
        return (int(value < 0) << 31) | INF
    if value == 0:
        return 0
    numerator, denominator = abs(value).as_integer_ratio()
    scale = denominator.bit_length() - 1
    return round_pack(int(value < 0), numerator, -scale)

