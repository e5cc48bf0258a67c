"""Checks of the reference model against itself and against float64."""

import argparse
import math
import sys

import numpy as np

from . import arith, arrays, cases, data, operands, tile

EXP_BOUND = 2.0 ** -18
NORM_BOUND = 2.0 ** -18
ELEMENT_BOUND = 2.0 ** -17

POWER_SCALES = dict(q_scale=2.0 ** -3, k_scale=2.0 ** -2, v_scale=2.0 ** -6,
                     do_scale=2.0 ** -10, softmax_scale=1 / 8)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_arrays(results, seed, count=20000):
    """The numpy functions against the integer ones, bit for bit."""
    rng = operands.generator(seed)
    cases = {
        "fp32_add": (operands.add_operands, arith.fp32_add, arrays.fp32_add),
        "fp32_mul": (operands.mul_operands, arith.fp32_mul, arrays.fp32_mul),
        "fp32_mul_fp8": (operands.mul_fp8_operands, arith.fp32_mul_fp8, arrays.fp32_mul_fp8),
    }
    for name, (draw, scalar, vector) in cases.items():
        pairs = [draw(rng) for _ in range(count)]
        left = np.array([p[0] for p in pairs], dtype=np.uint32)
        right = np.array([p[1] for p in pairs], dtype=np.uint32 if name != "fp32_mul_fp8" else np.uint8)
        got = vector(left, right)
        want = [scalar(a, b) for a, b in pairs]
        misses = sum(int(g) != w for g, w in zip(got, want))
        results.record(f"arrays.{name}", misses == 0, f"{misses} of {count} differ")

    zs = [operands.exp_operand(rng) for _ in range(count)]
    got = arrays.fp32_exp(np.array(zs, dtype=np.uint32))
    misses = sum(int(g) != arith.fp32_exp(z) for g, z in zip(got, zs))
    results.record("arrays.fp32_exp", misses == 0, f"{misses} of {count} differ")

    xs = [operands.fix_operand(rng) for _ in range(count)]
    signed = np.array([x - (1 << 43) if x >> 42 else x for x in xs], dtype=np.int64)
    got = arrays.fix_to_fp32(signed)
    misses = sum(int(g) != arith.fix_to_fp32(x) for g, x in zip(got, xs))
    results.record("arrays.fix_to_fp32", misses == 0, f"{misses} of {count} differ")


def check_rounding(results):
    """A few results worked out by hand."""
    cases = [
        ("1 + 2^-24 ties to 1", arith.fp32_add(0x3F800000, 0x33800000), 0x3F800000),
        ("1 + 3 * 2^-24 ties to even", arith.fp32_add(0x3F800000, 0x34400000), 0x3F800002),
        ("x - x is +0", arith.fp32_add(0xC0490FDB, 0x40490FDB), 0),
        ("-0 + -0 is +0", arith.fp32_add(0x80000000, 0x80000000), 0),
        ("subnormal input reads as zero", arith.fp32_add(0x3F800000, 0x007FFFFF), 0x3F800000),
        ("inf - inf is NaN", arith.fp32_add(0x7F800000, 0xFF800000), arith.QNAN),
        ("NaN payload is not kept", arith.fp32_mul(0xFFC12345, 0x3F800000), arith.QNAN),
        ("0 * inf is NaN", arith.fp32_mul(0x80000000, 0x7F800000), arith.QNAN),
        ("max * 2 overflows", arith.fp32_mul(0x7F7FFFFF, 0x40000000), 0x7F800000),
        ("2^-126 * 0.5 flushes", arith.fp32_mul(0x00800000, 0x3F000000), 0),
        ("2^-126 - 2^-150 flushes", arith.fp32_mul(0x00FFFFFF, 0x3F000000), 0),
        ("just below 2^-126 rounds up to it", arith.fp32_mul(0x009027C4, 0x3F634F73), 0x00800000),
        ("-1 * 0 is +0", arith.fp32_mul(0xBF800000, 0), 0),
        ("E4M3 0x7F reads as 480", arith.fp32_mul_fp8(0x3F800000, 0x7F), 0x43F00000),
        ("E4M3 0x01 is 2^-9", arith.fp32_mul_fp8(0x3F800000, 0x01), 0x3B000000),
        ("inf * E4M3 zero is NaN", arith.fp32_mul_fp8(0x7F800000, 0x80), arith.QNAN),
        ("dot8 of 0x7F is 8 * 480^2", arith.fp8_dot8(0x7F7F7F7F7F7F7F7F, 0x7F7F7F7F7F7F7F7F),
         8 * 480 * 480 << 18),
        ("fix -2^42", arith.fix_to_fp32(1 << 42), 0xCB800000),
        ("exp(0) is 1", arith.fp32_exp(0), arith.ONE),
        ("exp(-0) is 1", arith.fp32_exp(0x80000000), arith.ONE),
        ("exp(-inf) is +0", arith.fp32_exp(0xFF800000), 0),
        ("exp(NaN) is NaN", arith.fp32_exp(0xFF812345), arith.QNAN),
    ]
    for name, got, want in cases:
        results.record(f"rounding: {name}", got == want, f"{got:#010x}, expected {want:#010x}")


def exp_samples(seed):
    rng = np.random.RandomState(seed)
    uniform = rng.uniform(-87.5, 88.8, 2_000_000)
    small = rng.choice([-1.0, 1.0], 400_000) * np.exp2(rng.uniform(-40.0, 0.0, 400_000))
    # every table interval, by z = (n + (i + u) / 256) * ln 2
    steps = np.arange(256 * 64) / (256 * 64)
    whole = rng.randint(-126, 128, steps.size)
    aligned = (whole + steps) * math.log(2.0)
    values = np.concatenate([uniform, small, aligned]).astype(np.float32)
    return values.view(np.uint32)


def check_exp(results, seed):
    z = exp_samples(seed)
    got = arrays.fp32_exp(z)
    exact = np.exp(arrays.to_float(z))
    value = arrays.to_float(got)

    normal = (exact >= 2.0 ** -126 * (1 + EXP_BOUND)) & (exact < 2.0 ** 128 * (1 - EXP_BOUND))
    error = np.abs(value[normal] - exact[normal]) / exact[normal]
    worst = error.max()
    results.record("exp relative error", worst <= EXP_BOUND,
                   f"max 2^{math.log2(worst):.2f} over {normal.sum()} results, "
                   f"mean 2^{math.log2(error.mean()):.2f}, bound 2^{math.log2(EXP_BOUND):.0f}")

    low = exact < 2.0 ** -126 * (1 - EXP_BOUND)
    high = exact >= 2.0 ** 128 * (1 + EXP_BOUND)
    flush_ok = np.all(got[low] == 0) and np.all(got[high] == arith.INF)
    results.record("exp range ends", flush_ok,
                   f"{low.sum()} flushed to +0, {high.sum()} to +inf")


def measure(model, reference):
    """Norm-wise relative error and worst element relative to its row's largest magnitude."""
    error = model - reference
    norm = np.linalg.norm(error) / np.linalg.norm(reference)
    row_top = np.abs(reference).max(axis=1, keepdims=True)
    element = (np.abs(error) / row_top).max()
    return norm, element


def decode(words):
    return arrays.to_float(np.asarray(words, dtype=np.uint32))


def walk_block(block):
    """The tile's arithmetic, one scalar operation at a time, from the raw beats."""
    add, mul, mul_fp8 = arith.fp32_add, arith.fp32_mul, arith.fp32_mul_fp8
    q_scale, k_scale, v_scale, do_scale, softmax_scale = (block.scales[n] for n in tile.SCALE_NAMES)
    c = mul(mul(softmax_scale, q_scale), k_scale)
    t = mul(do_scale, v_scale)
    dq_scale = mul(softmax_scale, k_scale)

    # key j of engine e, dimensions 8c..8c+7, in beat 256e + 128 part + 8j + c
    def key_beats(key, part):
        engine, j = divmod(key, 16)
        return [block.kv[256 * engine + 128 * part + 8 * j + chunk] for chunk in range(8)]

    k_beats = [key_beats(key, 0) for key in range(128)]
    v_beats = [key_beats(key, 1) for key in range(128)]
    k_codes = [[(beats[d // 8] >> 8 * (d % 8)) & 0xFF for d in range(64)] for beats in k_beats]

    dk = [[0] * 64 for _ in range(128)]
    dv = [[0] * 64 for _ in range(128)]
    dq_rows = []
    for number, row in enumerate(block.rows):
        q = [(row[d // 8] >> 8 * (d % 8)) & 0xFF for d in range(64)]
        do = [(row[8 + d // 8] >> 8 * (d % 8)) & 0xFF for d in range(64)]
        lse = row[16] & 0xFFFFFFFF
        delta = row[16] >> 32

        ds = []
        for key in range(128):
            x = sum(fix_signed(arith.fp8_dot8(row[chunk], k_beats[key][chunk])) for chunk in range(8))
            y = sum(fix_signed(arith.fp8_dot8(row[8 + chunk], v_beats[key][chunk])) for chunk in range(8))
            p = arith.fp32_exp(arith.fp32_sub(mul(c, arith.fix_to_fp32(x)), lse))
            ds.append(mul(p, arith.fp32_sub(mul(t, arith.fix_to_fp32(y)), delta)))
            for d in range(64):
                dv_term = mul_fp8(p, do[d])
                dk_term = mul_fp8(ds[key], q[d])
                dv[key][d] = dv_term if number == 0 else add(dv[key][d], dv_term)
                dk[key][d] = dk_term if number == 0 else add(dk[key][d], dk_term)

        partial = []
        for engine in range(8):
            first = 16 * engine
            acc = [mul_fp8(ds[first], k_codes[first][d]) for d in range(64)]
            for key in range(first + 1, first + 16):
                acc = [add(acc[d], mul_fp8(ds[key], k_codes[key][d])) for d in range(64)]
            partial.append(acc)

        dq = []
        for d in range(64):
            bank = 0
            for engine in sorted(range(8), key=lambda e: (d // 4 - 2 * e) % 16):
                bank = add(bank, partial[engine][d])
            dq.append(mul(bank, dq_scale))
        dq_rows.append(dq)

    dk_scale = mul(softmax_scale, q_scale)
    drain = []
    for engine in range(8):
        for part, scale in ((dk, dk_scale), (dv, do_scale)):
            for key in range(16 * engine, 16 * engine + 16):
                for b in range(32):
                    drain.append(mul(part[key][2 * b], scale) | mul(part[key][2 * b + 1], scale) << 32)
    dq_beats = []
    for dq in dq_rows:
        for k in range(32):
            low = 8 * (k // 4) + k % 4
            dq_beats.append(dq[low] | dq[low + 4] << 32)
    return drain, dq_beats


def fix_signed(value):
    return value - (1 << 40) if value >> 39 else value


def check_walk(results, seed):
    """The numpy tile model against the scalar walk, bit for bit."""
    rng = np.random.RandomState(seed + 1000)
    block = data.random_block(rng, data.scale_words(0.0917, 0.1533, 0.0123, 0.00071, 0.125), 3,
                              odd_codes=2)
    output = tile.run_block(block)
    drain, dq = walk_block(block)
    drain_misses = sum(a != b for a, b in zip(output.drain, drain))
    dq_misses = sum(a != b for a, b in zip(output.dq, dq))
    ok = drain_misses == 0 and dq_misses == 0 and len(output.dq) == len(dq)
    results.record("tile model against scalar walk", ok,
                   f"{drain_misses} of {len(drain)} drain beats and {dq_misses} of {len(dq)} dQ beats differ")

    # the blocks at the ends of the range, with infinite and NaN rows
    for number, block in enumerate(cases.make_blocks("range_ends")):
        output = tile.run_block(block)
        drain, dq = walk_block(block)
        drain_misses = sum(a != b for a, b in zip(output.drain, drain))
        dq_misses = sum(a != b for a, b in zip(output.dq, dq))
        ok = drain_misses == 0 and dq_misses == 0 and len(output.dq) == len(dq)
        results.record(f"range_ends block {number} against scalar walk", ok,
                       f"{drain_misses} of {len(drain)} drain beats and {dq_misses} of {len(dq)} dQ beats differ")


def check_tile(results, seed, rows):
    rng = np.random.RandomState(seed)
    blocks = [
        data.random_block(rng, data.scale_words(**POWER_SCALES), rows),
        data.random_block(rng, data.scale_words(0.0917, 0.1533, 0.0123, 0.00071, 0.125), rows,
                          spread=(2.0, 1.0, 0.5, 0.05)),
    ]
    outputs = tile.run(blocks)

    for number, (block, output) in enumerate(zip(blocks, outputs)):
        want = data.reference(block)
        dk, dv = tile.unpack_drain(output.drain)
        got = {"dk": decode(dk), "dv": decode(dv), "dq": decode(tile.unpack_dq(output.dq))}
        for name in ("dk", "dv", "dq"):
            norm, element = measure(got[name], want[name])
            ok = norm <= NORM_BOUND and element <= ELEMENT_BOUND
            results.record(f"block {number} {name} against float64", ok,
                           f"norm-wise 2^{math.log2(max(norm, 2.0 ** -60)):.2f}, "
                           f"worst element 2^{math.log2(max(element, 2.0 ** -60)):.2f} "
                           f"of its row's largest")


def main():
    parser = argparse.ArgumentParser(description="checks of the reference model")
    parser.add_argument("--rows", type=int, default=64)
    parser.add_argument("--seed", type=int, default=4)
    parser.add_argument("--unscaled-dp", action="store_true",
                        help="force t to 1.0 so that dP enters dS unscaled; the check must fail")
    options = parser.parse_args()

    if options.unscaled_dp:
        derive = tile.derive_scales

        def without_t(scales):
            derived = derive(scales)
            derived["t"] = arrays.words(arith.ONE)
            return derived

        tile.derive_scales = without_t

    results = Results()
    check_rounding(results)
    check_arrays(results, options.seed)
    check_exp(results, options.seed)
    check_walk(results, options.seed)
    check_tile(results, options.seed, options.rows)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
