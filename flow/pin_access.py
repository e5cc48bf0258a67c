#!/usr/bin/env python3
"""Gives a block's abstract LEF the exact metal of its pin layers along the edges, and opens it over the pins, in place.

usage: pin_access.py ABSTRACT.lef EXACT.lef EDGE
"""
import re
import sys

# The abstract closes each used layer over the whole block, pins included, and a little
# beyond its edge, where the straps end. On a pin layer, a band of EDGE um along each edge
# takes the block's real shapes from the exact abstract instead, so the top's wires reach
# each pin between the block's own. Those shapes hold each pin's own wire too. A wire of
# the top that ends on a pin against an obstruction breaks the end-of-line keep-out, so each
# pin takes in the straight run of its own wire within the band, and the obstruction is
# opened over that and out past the edge.
OUTSIDE = 1.0
EPSILON = 1e-4

RECT = re.compile(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)")


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    h1, k1, h2, k2 = hole
    if h1 >= x2 or h2 <= x1 or k1 >= y2 or k2 <= y1:
        return [rect]
    pieces = []
    if k1 > y1:
        pieces.append((x1, y1, x2, k1))
    if k2 < y2:
        pieces.append((x1, k2, x2, y2))
    low, high = max(y1, k1), min(y2, k2)
    if h1 > x1:
        pieces.append((x1, low, h1, high))
    if h2 < x2:
        pieces.append((h2, low, x2, high))
    return pieces


def clip(rect, window):
    x1, y1, x2, y2 = rect
    w1, v1, w2, v2 = window
    x1, y1, x2, y2 = max(x1, w1), max(y1, v1), min(x2, w2), min(y2, v2)
    if x1 >= x2 or y1 >= y2:
        return []
    return [(x1, y1, x2, y2)]


def obstruction_span(text, path):
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no OBS section")
    return start + len("\n  OBS\n"), end


def obstructions(text, path):
    start, end = obstruction_span(text, path)
    shapes = {}
    layer = None
    for line in text[start:end].split("\n"):
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            shapes.setdefault(layer, [])
        elif fields[:1] == ["RECT"]:
            shapes[layer].append(tuple(float(value) for value in fields[1:5]))
        elif fields:
            sys.exit(f"{path}: unexpected line in OBS: {line.strip()}")
    return shapes


def size(text, path):
    match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not match:
        sys.exit(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def grow(pin, rects, width, height, edge):
    """the pin and the straight run of its wire that touches it, up to EDGE into the block"""
    x1, y1, x2, y2 = pin
    if y1 <= 0.0 or y2 >= height:
        across, along, size = (x1, x2), [y1, y2], height
    elif x1 <= 0.0 or x2 >= width:
        across, along, size = (y1, y2), [x1, x2], width
    else:
        return pin
    # the run may reach from the pin's edge to the band's inner side
    reach = (along[0], edge) if along[0] <= 0.0 else (size - edge, along[1])
    changed = True
    while changed:
        changed = False
        for rect in rects:
            a1, b1, a2, b2 = rect if across == (x1, x2) else (rect[1], rect[0], rect[3], rect[2])
            if abs(a1 - across[0]) > EPSILON or abs(a2 - across[1]) > EPSILON:
                continue
            if b1 > along[1] + EPSILON or b2 < along[0] - EPSILON:
                continue
            low, high = max(min(along[0], b1), min(along[0], reach[0])), min(max(along[1], b2), max(along[1], reach[1]))
            if [low, high] != along:
                along, changed = [low, high], True
    if across == (x1, x2):
        return (x1, along[0], x2, along[1])
    return (along[0], y1, along[1], y2)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    path, exact_path, edge = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(path).read()
    exact_text = open(exact_path).read()
    width, height = size(text, path)
    if size(exact_text, exact_path) != (width, height):
        sys.exit(f"{exact_path}: another SIZE than {path}")

    shapes = obstructions(text, path)
    exact = obstructions(exact_text, exact_path)
    inner = (edge, edge, width - edge, height - edge)

    # pins, each grown along its own wire
    pins = {}
    grown = 0
    pieces = []
    last = 0
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for shape in RECT.finditer(pin.group(2)):
            layer = shape.group(1)
            rect = tuple(float(value) for value in shape.groups()[1:])
            longer = grow(rect, exact.get(layer, []), width, height, edge)
            grown += longer != rect
            pins.setdefault(layer, []).append(longer)
            start, end = pin.start(2) + shape.start(0), pin.start(2) + shape.end(0)
            pieces.append(text[last:start])
            pieces.append("LAYER %s ;\n        RECT  %.3f %.3f %.3f %.3f" % (layer, *longer))
            last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    if not pins:
        sys.exit(f"{path}: no signal pins")

    # holes: the footprint of each pin, from its inner end out past the edge
    holes = {}
    for layer, rects in pins.items():
        for x1, y1, x2, y2 in rects:
            if y1 <= 0.0:
                y1 = -OUTSIDE
            if y2 >= height:
                y2 = height + OUTSIDE
            if x1 <= 0.0:
                x1 = -OUTSIDE
            if x2 >= width:
                x2 = width + OUTSIDE
            holes.setdefault(layer, []).append((x1, y1, x2, y2))

    for layer in pins:
        if layer not in shapes or layer not in exact:
            sys.exit(f"{path}: pin layer {layer} has no obstruction in both abstracts")
        closed = [piece for rect in shapes[layer] for piece in clip(rect, inner)]
        band = [rect for rect in exact[layer] if not clip(rect, inner) or rect != clip(rect, inner)[0]]
        rects = closed + band
        for hole in holes[layer]:
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
        shapes[layer] = rects

    start, end = obstruction_span(text, path)
    lines = []
    for layer, rects in shapes.items():
        lines.append(f"    LAYER {layer} ;")
        lines.extend("     RECT  %.3f %.3f %.3f %.3f ;" % rect for rect in rects)
    open(path, "w").write(text[:start] + "\n".join(lines) + text[end:])
    count = sum(len(rects) for rects in holes.values())
    print(f"{path}: exact shapes within {edge:g} um of the edges on {' '.join(sorted(pins))}, "
          f"{grown} of {count} pin shapes grown along their wires, obstructions opened over them")


if __name__ == "__main__":
    main()
