"""Random key blocks and the float64 attention-backward reference."""

import math

import numpy as np

from . import arith, arrays, tile


def scale_words(q_scale, k_scale, v_scale, do_scale, softmax_scale):
    values = (q_scale, k_scale, v_scale, do_scale, softmax_scale)
    return {name: arith.float_to_fp32(value) for name, value in zip(tile.SCALE_NAMES, values)}


def scale_values(scales):
    return {name: arith.fp32_to_float(scales[name]) for name in tile.SCALE_NAMES}


def row_statistics(q_codes, do_codes, k_codes, v_codes, values):
    """L and D of one query row in float64.

    The sums are exactly rounded (math.fsum) and the scores start from exact
    integer dot products, so the result does not depend on the BLAS build.
    """
    units = arrays.FP8_UNITS
    scale = 2.0 ** -18 * values["q_scale"] * values["k_scale"] * values["softmax_scale"]
    scores = [float(x) * scale for x in units[k_codes] @ units[q_codes]]
    top = max(scores)
    lse = top + math.log(math.fsum(math.exp(s - top) for s in scores))
    p = [math.exp(s - lse) for s in scores]

    v = arrays.FP8_VALUE[v_codes] * values["v_scale"]
    do = arrays.FP8_VALUE[do_codes] * values["do_scale"]
    out = [math.fsum(p[j] * float(v[j, d]) for j in range(tile.KEYS)) for d in range(tile.DIMS)]
    delta = math.fsum(float(do[d]) * out[d] for d in range(tile.DIMS))
    return lse, delta


def random_block(rng, scales, rows, spread=(1.5, 1.0, 1.0, 0.1), odd_codes=0):
    """A block of random data with L and D from its own float64 forward pass.

    rng is a numpy RandomState, whose stream is fixed across numpy releases.
    spread gives the standard deviation of the true Q, K, V and dO, which are
    quantized to E4M3 after division by their scales.  odd_codes places that
    many of each of the codes 0x7F, 0xFF, 0x01 and 0x86 in K and V.
    """
    values = scale_values(scales)
    shape = {"q": (rows, tile.DIMS), "k": (tile.KEYS, tile.DIMS),
             "v": (tile.KEYS, tile.DIMS), "do": (rows, tile.DIMS)}
    codes = {}
    for (name, size), sigma in zip(shape.items(), spread):
        true = rng.normal(0.0, sigma, size)
        codes[name] = arrays.float_to_fp8(true / values[name + "_scale"])

    for name in ("k", "v"):
        for code in [0x7F, 0xFF, 0x01, 0x86] * odd_codes:
            key = rng.randint(tile.KEYS)
            dim = rng.randint(tile.DIMS)
            codes[name][key, dim] = code

    row_beats = []
    for i in range(rows):
        lse, delta = row_statistics(codes["q"][i], codes["do"][i], codes["k"], codes["v"], values)
        lse_word = arith.float_to_fp32(lse)
        delta_word = arith.float_to_fp32(delta)
        row_beats.append(tile.pack_row(codes["q"][i], codes["do"][i], lse_word, delta_word))
    return tile.Block(tile.pack_kv(codes["k"], codes["v"]), dict(scales), row_beats)


def wide_codes(rng, shape):
    """Codes of every nonzero magnitude, 0x7F included, with random signs."""
    magnitude = rng.randint(0x01, 0x80, shape)
    sign = rng.randint(0, 2, shape) << 7
    return (magnitude | sign).astype(np.uint8)


def range_block(rng, scales, rows):
    """A block whose rows reach the ends of the FP32 range.

    K and V are drawn as codes with a deviation of 8, and q and dO as wide
    codes, so that their products span the whole E4M3 range.  Each row is a
    pair (L, D) of FP32 words, except that an L given as a float is a margin
    over the row's largest score: the row's largest P is then exp(-margin).
    """
    derived = tile.derive_scales(scales)
    k_codes = arrays.float_to_fp8(rng.normal(0.0, 8.0, (tile.KEYS, tile.DIMS)))
    v_codes = arrays.float_to_fp8(rng.normal(0.0, 8.0, (tile.KEYS, tile.DIMS)))

    row_beats = []
    for lse, delta in rows:
        q_codes = wide_codes(rng, tile.DIMS)
        do_codes = wide_codes(rng, tile.DIMS)
        if isinstance(lse, float):
            x = arrays.fix_to_fp32(arrays.FP8_UNITS[k_codes] @ arrays.FP8_UNITS[q_codes])
            scores = arrays.to_float(arrays.fp32_mul(derived["c"], x))
            lse = arith.float_to_fp32(float(scores.max()) + lse)
        row_beats.append(tile.pack_row(q_codes, do_codes, lse, delta))
    return tile.Block(tile.pack_kv(k_codes, v_codes), dict(scales), row_beats)


def reference(block):
    """dK, dV and dQ in float64 from the block's own inputs."""
    values = scale_values(block.scales)
    k_codes, v_codes = tile.unpack_kv(block.kv)
    rows = [tile.unpack_row(beats) for beats in block.rows]
    q = np.array([arrays.FP8_VALUE[r[0]] for r in rows]) * values["q_scale"]
    do = np.array([arrays.FP8_VALUE[r[1]] for r in rows]) * values["do_scale"]
    lse = np.array([arith.fp32_to_float(int(r[2])) for r in rows])
    delta = np.array([arith.fp32_to_float(int(r[3])) for r in rows])
    k = arrays.FP8_VALUE[k_codes] * values["k_scale"]
    v = arrays.FP8_VALUE[v_codes] * values["v_scale"]
    softmax_scale = values["softmax_scale"]

    p = np.exp(softmax_scale * q @ k.T - lse[:, None])
    dp = do @ v.T
    ds = p * (dp - delta[:, None])
    return {"dk": softmax_scale * ds.T @ q, "dv": p.T @ do, "dq": softmax_scale * ds @ k}
