"""Bit-exact model of the tile's output streams."""

from dataclasses import dataclass, field

import numpy as np

from . import arrays

KEYS = 128
ENGINES = 8
KEYS_PER_ENGINE = KEYS // ENGINES
DIMS = 64
KV_BEATS = 2048
ROW_BEATS = 17
DRAIN_BEATS = 8192
DQ_ROW_BEATS = 32
TILE_ROWS = 32
SCALE_NAMES = ("q_scale", "k_scale", "v_scale", "do_scale", "softmax_scale")


@dataclass
class Block:
    kv: list
    scales: dict
    rows: list = field(default_factory=list)


@dataclass
class BlockResult:
    drain: list
    dq: list
    dq_last: list


def derive_scales(scales):
    """Per-block constants from the five scale registers."""
    mul = arrays.fp32_mul
    q_scale, k_scale, v_scale, do_scale, softmax_scale = (
        arrays.words(scales[name]) for name in SCALE_NAMES)
    dk_scale = mul(softmax_scale, q_scale)
    return {
        "c": mul(dk_scale, k_scale),
        "t": mul(do_scale, v_scale),
        "dk_scale": dk_scale,
        "dv_scale": do_scale,
        "dq_scale": mul(softmax_scale, k_scale),
    }


def commit_order(d):
    group = d // 4
    return sorted(range(ENGINES), key=lambda e: (group - 2 * e) % 16)


COMMIT = np.array([commit_order(d) for d in range(DIMS)])


def beat_bytes(beat):
    return [(beat >> 8 * k) & 0xFF for k in range(8)]


def bytes_beat(values):
    return sum(int(v) << 8 * k for k, v in enumerate(values))


# kv load

def pack_kv(k_codes, v_codes):
    beats = []
    for engine in range(ENGINES):
        for part in (k_codes, v_codes):
            for key in range(KEYS_PER_ENGINE):
                row = part[engine * KEYS_PER_ENGINE + key]
                for chunk in range(8):
                    beats.append(bytes_beat(row[8 * chunk:8 * chunk + 8]))
    return beats


def unpack_kv(beats):
    k_codes = np.zeros((KEYS, DIMS), dtype=np.uint8)
    v_codes = np.zeros((KEYS, DIMS), dtype=np.uint8)
    for engine in range(ENGINES):
        for p, part in enumerate((k_codes, v_codes)):
            base = engine * 256 + p * 128
            for key in range(KEYS_PER_ENGINE):
                for chunk in range(8):
                    beat = beats[base + 8 * key + chunk]
                    part[engine * KEYS_PER_ENGINE + key, 8 * chunk:8 * chunk + 8] = beat_bytes(beat)
    return k_codes, v_codes


# query rows

def pack_row(q_codes, do_codes, lse, delta):
    beats = [bytes_beat(q_codes[8 * c:8 * c + 8]) for c in range(8)]
    beats += [bytes_beat(do_codes[8 * c:8 * c + 8]) for c in range(8)]
    beats.append(int(lse) | int(delta) << 32)
    return beats


def unpack_row(beats):
    q_codes = np.array(sum((beat_bytes(b) for b in beats[0:8]), []), dtype=np.uint8)
    do_codes = np.array(sum((beat_bytes(b) for b in beats[8:16]), []), dtype=np.uint8)
    lse = np.uint32(beats[16] & 0xFFFFFFFF)
    delta = np.uint32(beats[16] >> 32)
    return q_codes, do_codes, lse, delta


# outputs

def pack_drain(dk, dv):
    beats = []
    for engine in range(ENGINES):
        for part in (dk, dv):
            for key in range(KEYS_PER_ENGINE):
                row = part[engine * KEYS_PER_ENGINE + key]
                for b in range(32):
                    beats.append(int(row[2 * b]) | int(row[2 * b + 1]) << 32)
    return beats


def unpack_drain(beats):
    dk = np.zeros((KEYS, DIMS), dtype=np.uint32)
    dv = np.zeros((KEYS, DIMS), dtype=np.uint32)
    for index, beat in enumerate(beats):
        engine, rest = divmod(index, 1024)
        part, rest = divmod(rest, 512)
        key, b = divmod(rest, 32)
        target = dv if part else dk
        target[engine * KEYS_PER_ENGINE + key, 2 * b] = beat & 0xFFFFFFFF
        target[engine * KEYS_PER_ENGINE + key, 2 * b + 1] = beat >> 32
    return dk, dv


def dq_row_beats(dq):
    beats = []
    for k in range(DQ_ROW_BEATS):
        word, bank = divmod(k, 4)
        low = 8 * word + bank
        beats.append(int(dq[low]) | int(dq[low + 4]) << 32)
    return beats


def unpack_dq(beats):
    rows = []
    for start in range(0, len(beats), DQ_ROW_BEATS):
        row = np.zeros(DIMS, dtype=np.uint32)
        for k, beat in enumerate(beats[start:start + DQ_ROW_BEATS]):
            word, bank = divmod(k, 4)
            row[8 * word + bank] = beat & 0xFFFFFFFF
            row[8 * word + bank + 4] = beat >> 32
        rows.append(row)
    return np.array(rows)


# arithmetic

def run_block(block):
    add = arrays.fp32_add
    mul = arrays.fp32_mul
    mul_fp8 = arrays.fp32_mul_fp8
    scales = derive_scales(block.scales)
    k_codes, v_codes = unpack_kv(block.kv)
    k_units = arrays.FP8_UNITS[k_codes]
    v_units = arrays.FP8_UNITS[v_codes]

    dk = dv = None
    dq_rows = []
    for beats in block.rows:
        q_codes, do_codes, lse, delta = unpack_row(beats)

        # scores and softmax
        x = arrays.fix_to_fp32(k_units @ arrays.FP8_UNITS[q_codes])
        y = arrays.fix_to_fp32(v_units @ arrays.FP8_UNITS[do_codes])
        s = mul(scales["c"], x)
        p = arrays.fp32_exp(arrays.fp32_sub(s, lse))
        dp = mul(scales["t"], y)
        ds = mul(p, arrays.fp32_sub(dp, delta))

        # key gradients
        dv_term = mul_fp8(p[:, None], do_codes[None, :])
        dk_term = mul_fp8(ds[:, None], q_codes[None, :])
        if dk is None:
            dv, dk = dv_term, dk_term
        else:
            dv = add(dv, dv_term)
            dk = add(dk, dk_term)

        # query gradient, per engine then across the spine
        terms = mul_fp8(ds[:, None], k_codes).reshape(ENGINES, KEYS_PER_ENGINE, DIMS)
        partial = terms[:, 0]
        for j in range(1, KEYS_PER_ENGINE):
            partial = add(partial, terms[:, j])
        bank = np.zeros(DIMS, dtype=np.uint32)
        for rank in range(ENGINES):
            bank = add(bank, partial[COMMIT[:, rank], np.arange(DIMS)])
        dq_rows.append(mul(bank, scales["dq_scale"]))

    drain = pack_drain(mul(dk, scales["dk_scale"]), mul(dv, scales["dv_scale"]))
    dq = []
    dq_last = []
    for start in range(0, len(dq_rows), TILE_ROWS):
        tile = dq_rows[start:start + TILE_ROWS]
        for row in tile:
            dq += dq_row_beats(row)
        dq_last += [0] * (len(tile) * DQ_ROW_BEATS - 1) + [1]
    return BlockResult(drain, dq, dq_last)


def run(blocks):
    return [run_block(block) for block in blocks]
