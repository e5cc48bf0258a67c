#!/usr/bin/env python3
"""Gives a block's abstract LEF its supply pins on the straps of the named layers, in place.

usage: supply_pins.py ABSTRACT.lef STRAPS.txt LAYER...
"""
import re
import sys

from pin_access import obstruction_span, obstructions, size, subtract

# Each supply pin is rewritten to hold exactly the straps of its net on the named layers, one
# shape a strap. The shapes that the abstract gave it on other layers are the ends of rails
# and straps at the edges, which lie under the obstruction and are not meant to be met, so
# they are left out. The abstract closes every used layer over the whole block, so on the
# named layers the obstruction is opened over each strap and kept between and beyond them.
EPSILON = 1e-4


def straps(path, layers):
    shapes = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            net, layer = fields[0], fields[1]
            rect = tuple(float(value) for value in fields[2:])
        except (IndexError, ValueError):
            rect = ()
        if len(rect) != 4 or rect[0] >= rect[2] or rect[1] >= rect[3]:
            sys.exit(f"{path}:{number}: not NET LAYER x0 y0 x1 y1: {line.strip()}")
        if layer in layers:
            shapes.setdefault(net, []).append((layer, rect))
    return shapes


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    path, straps_path, layers = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(path).read()
    width, height = size(text, path)
    nets = straps(straps_path, layers)
    if not nets:
        sys.exit(f"{straps_path}: no strap on {' '.join(layers)}")

    for net, shapes in nets.items():
        for layer, (x1, y1, x2, y2) in shapes:
            if x1 < -EPSILON or y1 < -EPSILON or x2 > width + EPSILON or y2 > height + EPSILON:
                sys.exit(f"{straps_path}: {net} strap on {layer} at ({x1}, {y1}) ({x2}, {y2}) "
                         f"leaves the {width} x {height} um block")

    # supply pins, each replaced by its straps
    found = set()
    pieces = []
    last = 0
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"^\s*USE (POWER|GROUND) ;", pin.group(2), re.M)
        if not use:
            continue
        name = pin.group(1)
        if name not in nets:
            sys.exit(f"{path}: supply pin {name} has no strap on {' '.join(layers)} in {straps_path}")
        found.add(name)
        lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use.group(1)} ;", "    PORT"]
        for layer in layers:
            rects = [rect for shape_layer, rect in nets[name] if shape_layer == layer]
            if rects:
                lines.append(f"      LAYER {layer} ;")
                lines.extend("        RECT  %.3f %.3f %.3f %.3f ;" % rect for rect in rects)
        lines += ["    END", f"  END {name}", ""]
        pieces.append(text[last:pin.start()])
        pieces.append("\n".join(lines))
        last = pin.end()
    pieces.append(text[last:])
    text = "".join(pieces)
    missing = sorted(set(nets) - found)
    if missing:
        sys.exit(f"{path}: no supply pin for the straps of {' '.join(missing)} in {straps_path}")

    # obstructions opened over the straps
    shapes = obstructions(text, path)
    for layer in layers:
        holes = [rect for net in nets.values() for shape_layer, rect in net if shape_layer == layer]
        rects = shapes.get(layer, [])
        for hole in holes:
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
        if layer in shapes:
            shapes[layer] = rects

    start, end = obstruction_span(text, path)
    lines = []
    for layer, rects in shapes.items():
        if not rects:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines.extend("     RECT  %.3f %.3f %.3f %.3f ;" % rect for rect in rects)
    open(path, "w").write(text[:start] + "\n".join(lines) + text[end:])

    for name in sorted(nets):
        counts = ", ".join(f"{sum(layer == shape[0] for shape in nets[name])} on {layer}" for layer in layers)
        print(f"supply pin {name}: {len(nets[name])} strap shapes ({counts})")
    print(f"{path}: obstructions on {' '.join(layers)} opened over the straps, "
          f"{sum(len(shapes.get(layer, [])) for layer in layers)} obstruction shapes left on them")


if __name__ == "__main__":
    main()
