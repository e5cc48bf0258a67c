"""The primitives of model.arith on numpy arrays, for the tile model.

FP32 words are uint32 arrays.  Sums and products are formed in float64 and
rounded once to FP32.  A product of two FP32 significands is exact in float64,
and for a sum the float64 rounding followed by the FP32 rounding gives the
correctly rounded result because 53 >= 2 * 24 + 2.  model.check compares every
function here with its counterpart in model.arith.
"""

import numpy as np

from . import arith

QNAN = np.uint32(arith.QNAN)
SIGN = np.uint32(arith.SIGN)
MIN_NORMAL = 2.0 ** -126

FP8_VALUE = np.array([arith.fp8_value(code) for code in range(256)], dtype=np.float64)
FP8_UNITS = np.array([arith.fp8_units(code) for code in range(256)], dtype=np.int64)
EXP2_BASE = np.array(arith.EXP2_BASE[:256], dtype=np.int64)
EXP2_SLOPE = np.array(arith.EXP2_SLOPE, dtype=np.int64)


def words(values):
    return np.asarray(values, dtype=np.uint32)


def to_float(a):
    a = words(a)
    exponent = (a >> 23) & 0xFF
    with np.errstate(invalid="ignore"):
        value = a.view(np.float32).astype(np.float64)
    return np.where(exponent == 0, 0.0, value)


def from_float(x):
    x = np.asarray(x, dtype=np.float64)
    with np.errstate(over="ignore", invalid="ignore", under="ignore"):
        narrow = x.astype(np.float32)
    result = narrow.view(np.uint32).copy()

    # below the smallest normal: 2**-126 when it rounds up to it, else +0
    magnitude = np.abs(x)
    tiny = magnitude < MIN_NORMAL
    rounds_up = tiny & (magnitude >= MIN_NORMAL - 2.0 ** -151)
    result[tiny] = 0
    result[rounds_up] = np.where(x[rounds_up] < 0, 0x80800000, 0x00800000)

    result[np.isnan(x)] = QNAN
    result[result == SIGN] = 0
    return result


def fp32_add(a, b):
    with np.errstate(invalid="ignore"):
        return from_float(to_float(a) + to_float(b))


def fp32_sub(a, b):
    return fp32_add(a, words(b) ^ SIGN)


def fp32_mul(a, b):
    with np.errstate(invalid="ignore"):
        return from_float(to_float(a) * to_float(b))


def fp32_mul_fp8(a, b):
    codes = np.asarray(b, dtype=np.uint8)
    with np.errstate(invalid="ignore"):
        return from_float(to_float(a) * FP8_VALUE[codes])


def fix_to_fp32(x):
    return from_float(np.asarray(x, dtype=np.int64).astype(np.float64) * 2.0 ** -18)


def fp32_exp(z):
    z = words(z)
    sign = (z >> 31).astype(np.int64)
    exponent = ((z >> 23) & 0xFF).astype(np.int64)
    mantissa = (z & 0x7FFFFF).astype(np.int64)

    normal = (exponent > 0) & (exponent < 134)
    sign = np.where(normal, sign, 0)
    man = np.where(normal, mantissa | (1 << 23), 0)
    product = man * arith.LOG2E - sign
    shift = np.clip(157 - exponent, 0, 63)
    whole = product >> shift
    w = np.where(sign == 1, ~whole, whole)

    integer = w >> 24
    index = (w >> 16) & 0xFF
    offset = w & 0xFFFF
    y = EXP2_BASE[index] + ((EXP2_SLOPE[index] * offset) >> 16)

    kept = y >> 4
    guard = (y >> 3) & 1
    sticky = y & 7
    kept = kept + (guard & ((sticky != 0) | (kept & 1)))
    carry = kept == 1 << 24
    kept = np.where(carry, 1 << 23, kept)
    biased = integer + 127 + carry

    result = (biased << 23) | (kept & 0x7FFFFF)
    result = np.where(biased >= 255, arith.INF, result)
    result = np.where(biased <= 0, 0, result)

    # inputs outside the table's range
    large = (exponent >= 134) & (exponent < 255)
    upper = np.where(z >> 31 == 1, 0, arith.INF)
    result = np.where(large | (z & 0x7FFFFFFF == arith.INF), upper, result)
    result = np.where((exponent == 255) & (mantissa != 0), arith.QNAN, result)
    return result.astype(np.uint32)


def float_to_fp8(x):
    """Nearest E4M3 code to each value, ties to even, saturating at +-448."""
    x = np.asarray(x, dtype=np.float64)
    positive = FP8_VALUE[:0x7F]
    magnitude = np.minimum(np.abs(x), positive[-1])
    upper = np.clip(np.searchsorted(positive, magnitude), 1, 0x7E)
    lower = upper - 1
    below = magnitude - positive[lower]
    above = positive[upper] - magnitude
    code = np.where((below < above) | ((below == above) & (lower % 2 == 0)), lower, upper)
    code = np.where(magnitude <= positive[0], 0, code)
    sign = np.where((x < 0) & (code != 0), 0x80, 0)
    return (code | sign).astype(np.uint8)
