#!/usr/bin/env python3
"""Cuts a block's supply pins in its abstract LEF into pieces along their length, in place.

usage: supply_pieces.py ABSTRACT.lef LAYER ORIGIN PITCH
"""
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$")
EPSILON = 1e-6


def cut(rect, origin, pitch):
    x1, y1, x2, y2 = rect
    vertical = y2 - y1 >= x2 - x1
    low, high = (y1, y2) if vertical else (x1, x2)
    edges = [low]
    step = origin + pitch * ((low - origin) // pitch + 1)
    while step < high - EPSILON:
        if step > low + EPSILON:
            edges.append(step)
        step += pitch
    edges.append(high)
    if vertical:
        return [(x1, a, x2, b) for a, b in zip(edges, edges[1:])]
    return [(a, y1, b, y2) for a, b in zip(edges, edges[1:])]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, layer = sys.argv[1], sys.argv[2]
    origin, pitch = float(sys.argv[3]), float(sys.argv[4])
    if pitch <= 0:
        sys.exit(f"pitch {pitch} must be positive")
    lines = open(path).read().split("\n")

    # supply pins are those with USE POWER or GROUND
    out, pin, use, current, counts = [], None, None, None, {}
    pins = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["PIN"]:
            pin, use, current = fields[1], None, None
        elif fields[:1] == ["USE"] and pin:
            use = fields[1]
        elif fields[:1] == ["LAYER"] and pin:
            current = fields[1]
        elif fields[:1] == ["END"] and pin and fields[1:2] == [pin]:
            pin = None
        match = RECT.match(line)
        if match and pin and use in ("POWER", "GROUND") and current == layer:
            rect = tuple(float(value) for value in match.groups()[1:])
            pieces = cut(rect, origin, pitch)
            pins.setdefault(pin, [0, 0])
            pins[pin][0] += 1
            pins[pin][1] += len(pieces)
            out.extend(f"{match.group(1)}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in pieces)
            continue
        out.append(line)

    if not pins:
        sys.exit(f"{path}: no power or ground pin shapes on {layer}")
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    for name, (shapes, pieces) in sorted(pins.items()):
        print(f"supply pin {name}: {shapes} shapes on {layer} cut into {pieces} pieces")


if __name__ == "__main__":
    main()
