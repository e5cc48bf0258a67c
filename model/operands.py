"""Random and corner operands for the primitive checks and unit vectors."""

import random

from . import arith

SPECIAL = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x40000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF,
]

FP8_SPECIAL = [0x00, 0x80, 0x01, 0x81, 0x07, 0x08, 0x7E, 0xFE, 0x7F, 0xFF, 0x38, 0xB8]


def any_word(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice(SPECIAL)
    if pick < 0.3:
        return rng.getrandbits(32)
    if pick < 0.45:
        # exponent at either end of the range
        exponent = rng.choice([0, 1, 2, 3, 125, 126, 127, 128, 250, 252, 253, 254, 255])
        return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
    exponent = rng.randint(100, 154)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def near(rng, a):
    """An operand whose exponent is within a few steps of a's."""
    sign = rng.getrandbits(1)
    exponent = (a >> 23) & 0xFF
    shift = rng.choice([0, 0, 0, 1, 1, 2, 3, 5, 8, 13, 20, 23, 24, 25, 26, 27, 30])
    exponent = min(max(exponent - shift, 1), 254)
    mantissa = rng.getrandbits(23)
    if rng.random() < 0.3:
        mantissa = (a & 0x7FFFFF) ^ rng.getrandbits(rng.randint(1, 4))
    if rng.random() < 0.2:
        mantissa &= ~((1 << rng.randint(1, 23)) - 1) & 0x7FFFFF
    return sign << 31 | exponent << 23 | mantissa


def add_operands(rng):
    a = any_word(rng)
    pick = rng.random()
    if pick < 0.1:
        # half an ulp of a, or just either side of it
        exponent = max(((a >> 23) & 0xFF) - 24, 1)
        mantissa = rng.choice([0, 0, 1, 0x7FFFFF, 1 << rng.randint(0, 22)])
        return a, rng.getrandbits(1) << 31 | exponent << 23 | mantissa
    if pick < 0.5:
        return a, near(rng, a)
    if pick < 0.55:
        return a, a ^ arith.SIGN
    if pick < 0.6:
        return a, a
    return a, any_word(rng)


def tie_pair(rng):
    """Two significands whose product sits exactly half way between two FP32 values."""
    while True:
        width_a = rng.randint(1, 24)
        width_b = 25 - width_a + rng.randint(0, 1)
        if not 1 <= width_b <= 24:
            continue
        a = 1 << (width_a - 1) | rng.getrandbits(width_a - 1) | 1
        b = 1 << (width_b - 1) | rng.getrandbits(width_b - 1) | 1
        if (a * b).bit_length() == 25:
            return (a << (24 - width_a)) & 0x7FFFFF, (b << (24 - width_b)) & 0x7FFFFF


def mul_operands(rng):
    pick = rng.random()
    if pick < 0.15:
        a, b = tie_pair(rng)
        ea = rng.randint(1, 254)
        eb = min(max(254 - ea + rng.randint(-30, 30), 1), 254)
        return (rng.getrandbits(1) << 31 | ea << 23 | a,
                rng.getrandbits(1) << 31 | eb << 23 | b)
    if pick < 0.4:
        # results near the bottom or top of the range
        a = any_word(rng)
        ea = (a >> 23) & 0xFF
        target = rng.choice([1, 1, 0, 2, 254, 255, 253])
        eb = min(max(target + 127 - ea + rng.randint(-1, 1), 1), 254)
        return a, rng.getrandbits(1) << 31 | eb << 23 | rng.getrandbits(23)
    return any_word(rng), any_word(rng)


def fp8_code(rng):
    if rng.random() < 0.2:
        return rng.choice(FP8_SPECIAL)
    return rng.getrandbits(8)


def mul_fp8_operands(rng):
    pick = rng.random()
    b = fp8_code(rng)
    if pick < 0.3:
        _, man_b, exp_b = arith.fp8_parts(b)
        target = rng.choice([0, 1, 1, 2, 254, 255, 253])
        ea = min(max(target + 10 - exp_b + rng.randint(-2, 2), 1), 254)
        return rng.getrandbits(1) << 31 | ea << 23 | rng.getrandbits(23), b
    return any_word(rng), b


def dot8_operands(rng):
    pick = rng.random()
    if pick < 0.05:
        extreme = rng.choice([0x7F, 0xFF, 0x7E, 0xFE])
        return int.from_bytes(bytes([extreme] * 8), "little"), int.from_bytes(bytes([extreme] * 8), "little")
    if pick < 0.3:
        a = bytes(fp8_code(rng) for _ in range(8))
        b = bytes(fp8_code(rng) for _ in range(8))
        return int.from_bytes(a, "little"), int.from_bytes(b, "little")
    return rng.getrandbits(64), rng.getrandbits(64)


def fix_operand(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([0, 1, (1 << 43) - 1, 1 << 42, (1 << 42) - 1, (1 << 42) + 1,
                           1 << 24, (1 << 24) + 1, 3 << 23, (1 << 43) - (3 << 23)])
    if pick < 0.3:
        # ties and near ties at a random width
        width = rng.randint(25, 42)
        value = rng.getrandbits(24) | 1 << 23
        value = value << (width - 24) | (1 << (width - 25)) + rng.randint(-1, 1)
        value &= (1 << 42) - 1
        return value if rng.getrandbits(1) else (-value) & ((1 << 43) - 1)
    width = rng.randint(1, 43)
    return rng.getrandbits(width) & ((1 << 43) - 1) if width < 43 else rng.getrandbits(43)


def exp_operand(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice(SPECIAL + [0x42B17217, 0x42B17218, 0xC2AEAC4F, 0xC2AEAC50,
                                     0x42FFFFFF, 0x43000000, 0xC2FFFFFF, 0xC3000000])
    if pick < 0.15:
        # small magnitudes, where the result is close to one
        exponent = rng.randint(80, 127)
        return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
    if pick < 0.25:
        # the edges of the normal range
        edge = rng.choice([88.72, -87.33, -88.0, -103.0, 88.0])
        value = edge + rng.uniform(-0.7, 0.7)
        return arith.float_to_fp32(value)
    return arith.float_to_fp32(rng.uniform(-92.0, 92.0))


def generator(seed):
    return random.Random(seed)
