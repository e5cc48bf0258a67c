#!/usr/bin/env python3
"""Opens the obstructions of a block's abstract LEF over its pins, in place."""
import re
import sys

# The abstract blocks each used layer over the whole block, pins included, and a little
# beyond its edge, where the straps end. The router then reads every wire that reaches a pin
# as a short with the block. Each pin is opened from its inner end out past the edge, no
# wider than the pin and half the gap to the next pin each side, which holds no metal of the
# block but the pins.
OUTSIDE = 1.0
GAP = 0.036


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


def main():
    path = sys.argv[1]
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    holes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for shape in re.finditer(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
            if y1 <= 0.0:
                y1 = -OUTSIDE
            if y2 >= height:
                y2 = height + OUTSIDE
            if x1 <= 0.0:
                x1 = -OUTSIDE
            if x2 >= width:
                x2 = width + OUTSIDE
            if y1 < 0.0 or y2 > height:
                x1, x2 = x1 - GAP, x2 + GAP
            else:
                y1, y2 = y1 - GAP, y2 + GAP
            holes.setdefault(shape.group(1), []).append((x1, y1, x2, y2))

    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no OBS section")
    lines = []
    layer = None
    for line in text[start + len("\n  OBS\n"):end].split("\n"):
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            lines.append(line)
            continue
        if fields[:1] != ["RECT"]:
            lines.append(line)
            continue
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        rects = [(x1, y1, x2, y2)]
        for hole in holes.get(layer, []):
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
        for rect in rects:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % rect)
    text = text[:start + len("\n  OBS\n")] + "\n".join(lines) + text[end:]
    open(path, "w").write(text)
    count = sum(len(shapes) for shapes in holes.values())
    print(f"{path}: obstructions opened over {count} pin shapes")


if __name__ == "__main__":
    main()
