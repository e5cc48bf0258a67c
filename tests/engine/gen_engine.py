"""Stimulus and expected outputs of one engine, from the tile model.

    python3 tests/engine/gen_engine.py DIRECTORY [--engine E] [--rows N ...] [--seed S]

Each --rows gives the row count of one key block.  The files are hex words, one a
line, for $readmemh in atb_engine_tb.sv.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import arrays, data, tile  # noqa: E402

KEYS = tile.KEYS_PER_ENGINE


def engine_block(block, engine):
    """Inputs of one engine and its raw outputs, following the engine's own order."""
    scales = tile.derive_scales(block.scales)
    k_codes, v_codes = tile.unpack_kv(block.kv)
    keys = slice(KEYS * engine, KEYS * (engine + 1))
    k_codes = k_codes[keys]
    v_codes = v_codes[keys]
    k_units = arrays.FP8_UNITS[k_codes]
    v_units = arrays.FP8_UNITS[v_codes]
    add = arrays.fp32_add
    mul = arrays.fp32_mul
    mul_fp8 = arrays.fp32_mul_fp8

    dk = dv = None
    partials = []
    for beats in block.rows:
        q_codes, do_codes, lse, delta = tile.unpack_row(beats)
        x = arrays.fix_to_fp32(k_units @ arrays.FP8_UNITS[q_codes])
        y = arrays.fix_to_fp32(v_units @ arrays.FP8_UNITS[do_codes])
        p = arrays.fp32_exp(arrays.fp32_sub(mul(scales["c"], x), lse))
        ds = mul(p, arrays.fp32_sub(mul(scales["t"], y), delta))

        dv_term = mul_fp8(p[:, None], do_codes[None, :])
        dk_term = mul_fp8(ds[:, None], q_codes[None, :])
        if dk is None:
            dv, dk = dv_term, dk_term
        else:
            dv = add(dv, dv_term)
            dk = add(dk, dk_term)

        terms = mul_fp8(ds[:, None], k_codes)
        partial = terms[0]
        for j in range(1, KEYS):
            partial = add(partial, terms[j])
        partials.append(partial)

    kv = block.kv[256 * engine:256 * (engine + 1)]
    return {"c": int(scales["c"]), "t": int(scales["t"]), "kv": kv,
            "rows": block.rows, "partials": partials, "dk": dk, "dv": dv}


def drain_beats(dk, dv):
    beats = []
    for part in (dk, dv):
        for key in range(KEYS):
            for b in range(32):
                beats.append(int(part[key, 2 * b]) | int(part[key, 2 * b + 1]) << 32)
    return beats


def partial_words(partials, engine, tile_start):
    """Partials in the order the engine sends them: rounds, then banks."""
    words = []
    tiles = []
    for row, partial in enumerate(partials):
        slot = row % tile.TILE_ROWS
        sequence = (tile_start + row // tile.TILE_ROWS) % 4
        for r in range(16):
            group = (r + 2 * engine) % 16
            for bank in range(4):
                dim = 4 * group + bank
                end = int(r == 15 and bank == 3)
                words.append(slot << 40 | dim << 33 | end << 32 | int(partial[dim]))
        tiles.append(sequence)
    return words, tiles


def write(path, words, width):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{width}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--engine", type=int, default=3)
    parser.add_argument("--rows", type=int, action="append")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    counts = args.rows or [40, 6]

    out = pathlib.Path(args.directory)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.RandomState(args.seed)
    scales = data.scale_words(0.02, 0.02, 0.02, 0.002, 0.125)

    # one line a block: row count, c, t, first tile number
    params = []
    kv, rows, last, partials, tiles, drain = [], [], [], [], [], []
    tile_start = 0
    for count in counts:
        block = data.random_block(rng, scales, count)
        result = engine_block(block, args.engine)
        params.append(count << 72 | result["c"] << 40 | result["t"] << 8 | tile_start)
        kv += result["kv"]
        for index, beats in enumerate(result["rows"]):
            rows += beats
            last.append(int(index == count - 1))
        words, row_tiles = partial_words(result["partials"], args.engine, tile_start)
        partials += words
        tiles += row_tiles
        drain += drain_beats(result["dk"], result["dv"])
        tile_start += -(-count // tile.TILE_ROWS)

    write(out / "params.hex", params, 20)
    write(out / "kv.hex", kv, 16)
    write(out / "rows.hex", rows, 16)
    write(out / "last.hex", last, 1)
    write(out / "tiles.hex", tiles, 1)
    write(out / "partials.hex", partials, 12)
    write(out / "drain.hex", drain, 16)
    with open(out / "summary.txt", "w") as handle:
        handle.write(f"engine {args.engine} blocks {len(counts)} rows {sum(counts)}\n")
    print(f"engine {args.engine}: {len(counts)} blocks, {sum(counts)} rows, "
          f"{len(partials)} partials, {len(drain)} drain beats")


if __name__ == "__main__":
    main()
