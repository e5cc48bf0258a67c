#!/usr/bin/env python3
"""Write a block's supply abstract for the top IR check: its M5 straps in power windows.

The top IR check enters a block's current at its supply pins. The solver shares a macro's
current among the grid nodes under its supply shapes, each shape adding the node nearest
its centre: on the tile, one shape per strap read 26.7 mV at the engines' pins and pieces
of 1.08 um 8 mV, and cutting one strap into forty times as many pieces changed nothing
(run R9's record). Two consequences shape this abstract:

- A whole strap as one shape puts a strap's share at one node, and so through one via. Each
  strap is therefore cut into abutting pieces of at most SEGMENT um, whose union is the
  strap, so that every via on it takes part.
- Equal shares spread the block's current evenly, but the engine's SRAMs draw three
  quarters of its power on two fifths of its area. The straps are therefore split among
  windows of about WINDOW um square, each a macro of its own (NAME_ir_COLUMN_ROW), whose
  edges in x fall half way between two straps; each window gets the power that the
  block's instances draw inside it: the block's placed DEF
  and the power of each instance in its sign-off run (a TSV with the columns instance and
  total_w), plus the macros' power that Liberty leaves out (--macro-mw). The window's
  current is then shared evenly among its own nodes.

The block keeps its own macro with every signal pin and obstruction, and supply pins of
one small square each on a strap (the layout's nets name them); the check gives it no
power. Only the shapes of the block's highest supply layer (M5 for the engine) are kept:
the engine's own IR check in its sign-off feeds it over those, so the top's share of the
drop ends there, and the M1 and M2 rails that the abstract also lists are left out.

usage: supply_abstract.py SOURCE.lef TARGET.lef TARGET.tsv --segment UM --window UM
           --map BLOCK.def INSTANCES.tsv --lef CELLS.lef ... [--macro-mw NAME=MW ...]
           --total-mw MW
writes TARGET.tsv with the columns window, x, y, width, height, power_mw (block
coordinates, um), and prints: LAYER STRAPS DROPPED WINDOWS PIECES PEAK, the last the
highest window's power over the mean.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

BIN_UM = 0.27
TOTAL_TOLERANCE = 0.005


def fail(message):
    sys.exit(f"supply_abstract: {message}")


def read_text(name):
    try:
        return Path(name).read_text()
    except OSError as error:
        fail(str(error))


def layer_of(line):
    match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    return match[1] if match else None


def rect_of(line, source):
    match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
    if not match:
        fail(f"{source}: a supply shape that is not a plain RECT: {line.strip()}")
    return tuple(float(value) for value in match.groups())


def read_abstract(source):
    """The macro's name, size, lines without supply pins, and supply shapes by net and layer."""
    lines = read_text(source).splitlines()
    macros = [line for line in lines if re.match(r"\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        fail(f"{source}: {len(macros)} macros, one expected")
    name = macros[0].split()[1]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines), re.M)
    if not size:
        fail(f"{source}: no SIZE")
    kept, shapes, supply_nets = [], defaultdict(lambda: defaultdict(list)), {}
    index = 0
    while index < len(lines):
        match = re.match(r"\s*PIN\s+(\S+)", lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        end = index + 1
        while end < len(lines) and not re.match(rf"\s*END\s+{re.escape(match[1])}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{source}: PIN {match[1]} has no END")
        block = lines[index:end + 1]
        use = [re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line) for line in block]
        use = [found[1] for found in use if found]
        if not use:
            kept += block
        else:
            supply_nets[match[1]] = use[0]
            layer = None
            for line in block:
                layer = layer_of(line) or layer
                if re.match(r"\s*(POLYGON|VIA)\b", line):
                    fail(f"{source}: a supply shape that is not a plain RECT: {line.strip()}")
                if re.match(r"\s*RECT\b", line):
                    if layer is None:
                        fail(f"{source}: a supply shape without a layer")
                    shapes[match[1]][layer].append(rect_of(line, source))
        index = end + 1
    if not supply_nets:
        fail(f"{source}: no supply pins")
    return name, (float(size[1]), float(size[2])), kept, shapes, supply_nets


def top_layer(shapes, source):
    levels = {}
    for layers in shapes.values():
        for name in layers:
            match = re.fullmatch(r"M(\d+)", name)
            if not match:
                fail(f"{source}: a supply shape on {name}, which is not a metal layer")
            levels[name] = int(match[1])
    return max(levels, key=levels.get)


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", read_text(name), re.S | re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match[2], re.M)
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def read_def(def_file):
    """Die box and placed instances (name, master, x, y, orientation) in um."""
    text = read_text(def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{def_file}: no units, rectangular die area or components")
    scale = int(units[1])
    instances = []
    for line in section[2].splitlines():
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if not match:
            if line.strip():
                fail(f"{def_file}: an unplaced or unread component: {line.strip()}")
            continue
        name, master, x, y, orient = match.groups()
        instances.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if len(instances) != int(section[1]):
        fail(f"{def_file}: {len(instances)} components read of {section[1]}")
    return tuple(int(value) / scale for value in die.groups()), instances


def read_power(tsv_file):
    lines = read_text(tsv_file).splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        fail(f"{tsv_file}: no instance and total_w columns")
    name_col, power_col = header.index("instance"), header.index("total_w")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            power[fields[name_col].replace("\\", "")] = float(fields[power_col])
        except (IndexError, ValueError):
            fail(f"{tsv_file}: unread line {line!r}")
    return power


def power_map(args):
    """Power in W on a grid of BIN_UM squares over the block's die, and the die box."""
    sizes = read_sizes(args.lef)
    die, instances = read_def(args.map[0])
    power = read_power(args.map[1])
    macro_w = {}
    for entry in args.macro_mw:
        name, _, value = entry.partition("=")
        try:
            macro_w[name] = float(value) * 1e-3
        except ValueError:
            fail(f"--macro-mw {entry}: not NAME=MW")
    x0, y0, x1, y1 = die
    columns, rows = math.ceil((x1 - x0) / BIN_UM - 1e-9), math.ceil((y1 - y0) / BIN_UM - 1e-9)
    grid = np.zeros((columns, rows))
    found = set()
    placed_w = 0.0
    for name, master, x, y, orient in instances:
        watts = power.get(name, 0.0) + macro_w.get(master, 0.0)
        if name in power:
            found.add(name)
        if master in macro_w:
            found.add(("macro", master))
        if watts == 0.0:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name}), which draws power")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        # the instance's power, spread evenly over its outline
        bx0, bx1 = (x - x0) / BIN_UM, (x + width - x0) / BIN_UM
        by0, by1 = (y - y0) / BIN_UM, (y + height - y0) / BIN_UM
        cols = np.arange(max(0, int(bx0)), min(columns, math.ceil(bx1)))
        rws = np.arange(max(0, int(by0)), min(rows, math.ceil(by1)))
        if not len(cols) or not len(rws):
            fail(f"{name} lies outside the die")
        fx = np.minimum(cols + 1, bx1) - np.maximum(cols, bx0)
        fy = np.minimum(rws + 1, by1) - np.maximum(rws, by0)
        grid[np.ix_(cols, rws)] += watts * np.outer(fx, fy) / (fx.sum() * fy.sum())
        placed_w += watts
    missing = [name for name, watts in power.items() if watts > 0 and name not in found]
    if missing:
        fail(f"{len(missing)} instances with power are not in {args.map[0]}, such as {missing[0]}")
    for master in macro_w:
        if ("macro", master) not in found:
            fail(f"--macro-mw {master}: no such macro in {args.map[0]}")
    if abs(placed_w * 1e3 - args.total_mw) > TOTAL_TOLERANCE * args.total_mw:
        fail(f"the map holds {placed_w * 1e3:.3f} mW, the block's total is {args.total_mw:.3f} mW")
    return grid, die


def window_power(grid, die, xs, ys):
    """Power in W of each window [xs[i], xs[i+1]] x [ys[j], ys[j+1]] (clipped to the die)."""
    def weights(edges, origin, count):
        out = []
        for low, high in zip(edges, edges[1:]):
            lo, hi = (low - origin) / BIN_UM, (high - origin) / BIN_UM
            index = np.arange(count)
            out.append(np.clip(np.minimum(index + 1, hi) - np.maximum(index, lo), 0, None))
        return np.array(out)
    wx = weights(xs, die[0], grid.shape[0])
    wy = weights(ys, die[1], grid.shape[1])
    return wx @ grid @ wy.T


def cut(low, high, segment):
    count = max(1, math.ceil((high - low) / segment - 1e-9))
    return [low] + [round(low + (high - low) * k / count, 3) for k in range(1, count)] + [high]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("table")
    parser.add_argument("--segment", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--map", nargs=2, metavar=("DEF", "TSV"), required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro-mw", action="append", default=[])
    parser.add_argument("--total-mw", type=float, required=True)
    args = parser.parse_args()
    if args.segment <= 0 or args.window <= 0:
        fail("the segment and the window must be above zero")
    name, (width, height), kept, shapes, supply_nets = read_abstract(args.source)
    top = top_layer(shapes, args.source)
    straps = {net: layers.get(top, []) for net, layers in shapes.items()}
    dropped = sum(len(boxes) for layers in shapes.values() for layer, boxes in layers.items() if layer != top)
    for net, boxes in straps.items():
        if not boxes:
            fail(f"{args.source}: {net} has no shapes on {top}")
        for box in boxes:
            if box[3] - box[1] < box[2] - box[0]:
                fail(f"{args.source}: a {net} strap on {top} that is not vertical: {box}")

    grid, die = power_map(args)
    if abs(die[2] - die[0] - width) > 1e-3 or abs(die[3] - die[1] - height) > 1e-3:
        fail(f"the DEF's die is not the abstract's size {width} x {height}")
    # window edges: x on the die's grid of WINDOW, y likewise; the straps' ends may reach
    # past the die, and the outer windows take them in
    # x edges fall half way between two straps, nearest the die's grid of WINDOW
    columns = max(1, round(width / args.window))
    rows = max(1, round(height / args.window))
    centres = sorted({(box[0] + box[2]) / 2 for boxes in straps.values() for box in boxes})
    gaps = [round((a + b) / 2, 3) for a, b in zip(centres, centres[1:])]
    inner = sorted({min(gaps, key=lambda gap: abs(gap - width * k / columns)) for k in range(1, columns)}) if gaps else []
    xs = [0.0] + inner + [width]
    columns = len(xs) - 1
    ys = [round(height * k / rows, 3) for k in range(rows + 1)]
    low_y = min(box[1] for boxes in straps.values() for box in boxes)
    high_y = max(box[3] for boxes in straps.values() for box in boxes)
    shape_ys = [min(low_y, ys[0])] + ys[1:-1] + [max(high_y, ys[-1])]
    watts = window_power(grid, die, xs, ys)
    total_w = watts.sum()
    if total_w <= 0:
        fail("the power map is empty")

    lines = []
    table = ["window\tx\ty\twidth\theight\tpower_mw"]
    pieces = 0
    windows = 0
    for i in range(columns):
        for j in range(rows):
            window = f"{name}_ir_{i}_{j}"
            wx0, wx1 = xs[i], xs[i + 1]
            wy0, wy1 = shape_ys[j], shape_ys[j + 1]
            pins = []
            for net, boxes in straps.items():
                inside = []
                for x0, y0, x1, y1 in boxes:
                    if x1 <= wx0 or x0 >= wx1:
                        continue
                    if x0 < wx0 or x1 > wx1:
                        fail(f"a {net} strap at x = {x0} crosses the window edge {wx0} or {wx1}")
                    low, high = max(y0, wy0), min(y1, wy1)
                    if high <= low:
                        continue
                    edges = cut(low, high, args.segment)
                    for a, b in zip(edges, edges[1:]):
                        inside.append(f"        RECT  {x0 - wx0:.3f} {a - wy0:.3f} {x1 - wx0:.3f} {b - wy0:.3f} ;")
                if not inside:
                    fail(f"window {i} {j} has no {net} strap")
                pieces += len(inside)
                pins += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {supply_nets[net]} ;", "    PORT",
                         f"      LAYER {top} ;", *inside, "    END", f"  END {net}"]
            lines += [f"MACRO {window}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                      f"  SIZE {wx1 - wx0:.3f} BY {wy1 - wy0:.3f} ;", *pins, f"END {window}", ""]
            table.append(f"{window}\t{wx0:.3f}\t{wy0:.3f}\t{wx1 - wx0:.3f}\t{wy1 - wy0:.3f}\t"
                         f"{watts[i, j] / total_w * args.total_mw:.6f}")
            windows += 1

    # the block itself keeps one small square of each supply pin on its first strap
    stubs = []
    for net, boxes in straps.items():
        x0, y0, x1, y1 = boxes[0]
        middle = round((y0 + y1) / 2, 3)
        stubs += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {supply_nets[net]} ;", "    PORT",
                  f"      LAYER {top} ;", f"        RECT  {x0:.3f} {middle:.3f} {x1:.3f} {middle + x1 - x0:.3f} ;",
                  "    END", f"  END {net}"]
    block = []
    for line in kept:
        if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
            block += stubs
        block.append(line)
    end_library = [index for index, line in enumerate(block) if re.match(r"\s*END\s+LIBRARY\s*$", line)]
    if end_library:
        block[end_library[-1]:end_library[-1]] = lines
    else:
        block += lines
    Path(args.target).write_text("\n".join(block) + "\n")
    Path(args.table).write_text("\n".join(table) + "\n")
    strap_count = sum(len(boxes) for boxes in straps.values())
    print(top, strap_count, dropped, windows, pieces, f"{watts.max() / watts.mean():.2f}")


if __name__ == "__main__":
    main()
