"""Write FP32 add and multiply vectors from the bit-exact model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.arith import fp32_add, fp32_mul  # noqa: E402

SPECIAL = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
           0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
           0x7FC00000, 0x7F800001, 0x33800000, 0x4B800000]


def operand(rng, near=None):
    pick = rng.random()
    if pick < 0.08:
        return rng.choice(SPECIAL)
    if near is not None and pick < 0.3:
        # close to the other operand, to exercise cancellation
        return (near ^ 0x80000000) + rng.randint(-3, 3) & 0xFFFFFFFF
    exponent = rng.choice([rng.randint(0, 255), rng.randint(100, 154), rng.randint(1, 30), rng.randint(225, 254)])
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def main():
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    rng = random.Random(7)
    with open(sys.argv[1], "w") as out:
        for _ in range(count):
            a = operand(rng)
            b = operand(rng, a)
            out.write(f"{a:08x}{b:08x}{fp32_add(a, b):08x}{fp32_mul(a, b):08x}\n")


if __name__ == "__main__":
    main()
