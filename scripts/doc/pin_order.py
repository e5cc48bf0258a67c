#!/usr/bin/env python3
"""Writes the west-edge pin table of the tile from its routed DEF, or checks a written one."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

INTERFACES = [
    ("clk", "clocks and resets"),
    ("rst_n", "clocks and resets"),
    ("clk_reg", "clocks and resets"),
    ("rst_reg_n", "clocks and resets"),
    ("row_", "query rows"),
    ("kv_", "key and value load"),
    ("drain_", "dK and dV drain"),
    ("dq_", "dQ flush"),
    ("reg_", "register port"),
    ("test_mode", "scan test"),
    ("scan_", "scan test"),
]

DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
SHORT = {value: key for key, value in DIRECTIONS.items()}

COLUMNS = ["Order", "Pin", "Interface", "Dir", "Clock domain", "Layer", "y (um)"]


class PinError(Exception):
    pass


def cells(line, spans):
    starts = [start for start, _ in spans] + [None]
    return [line[start:end].strip() for start, end in zip(starts, starts[1:])]


def interface_of(port):
    for prefix, name in INTERFACES:
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return name
    raise PinError("port %s belongs to no interface" % port)


def interface_ports(path):
    """Direction, width and clock of every port in the Ports table of the interface document."""
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line == "Ports" and lines[index + 1].startswith("="))
    except StopIteration:
        raise PinError("%s has no Ports section" % path)
    rules = [index for index in range(start + 2, len(lines)) if re.match(r"^=+( +=+)+$", lines[index])]
    if len(rules) < 3:
        raise PinError("%s: the Ports table is not a simple table" % path)
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = cells(lines[rules[0] + 1], spans)
    if header[:4] != ["Port", "Dir", "Bits", "Clock"]:
        raise PinError("%s: the Ports table has columns %s" % (path, header))
    ports = {}
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        name, direction, bits, clock = cells(line, spans)[:4]
        if direction not in DIRECTIONS or not bits.isdigit():
            raise PinError("%s: cannot read the port line '%s'" % (path, line.strip()))
        ports[name] = (DIRECTIONS[direction], int(bits), clock or "clock")
    return ports


def def_pins(path):
    """Signal pins of a DEF with their direction, layer and shape centre, and the die."""
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    body = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (unit and die and body and design):
        raise PinError("%s: no DESIGN, UNITS, DIEAREA or PINS section" % path)
    scale = int(unit.group(1))
    die = [int(value) for value in die.groups()]
    entries = [entry.strip() for entry in body.group(2).split(";") if entry.strip()]
    if len(entries) != int(body.group(1)):
        raise PinError("%s: PINS declares %s pins and holds %d" % (path, body.group(1), len(entries)))
    pins = []
    for entry in entries:
        name = re.match(r"^- (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not name:
            raise PinError("%s: cannot read the pin '%s'" % (path, entry[:60]))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or len(shapes) != 1 or len(place) != 1:
            raise PinError("%s: pin %s needs one direction, one shape and one placement" % (path, name.group(1)))
        if place[0][2] != "N":
            raise PinError("%s: pin %s has orientation %s" % (path, name.group(1), place[0][2]))
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place[0][0]), int(place[0][1])
        pins.append({
            "name": re.sub(r"\\(.)", r"\1", name.group(1)),
            "direction": direction.group(1),
            "layer": layer,
            "left": x + int(x1),
            "y": (2 * y + int(y1) + int(y2)) / 2.0 / scale,
        })
    return pins, die, scale, design.group(1)


def table_rows(def_path, interface_path):
    pins, die, scale, design = def_pins(def_path)
    ports = interface_ports(interface_path)
    problems = []
    seen = {}
    for pin in pins:
        if pin["left"] != die[0]:
            problems.append("%s is not on the west edge (x = %.3f um)" % (pin["name"], pin["left"] / scale))
        port = re.sub(r"\[\d+\]$", "", pin["name"])
        if port not in ports:
            problems.append("%s is not a port of the interface document" % pin["name"])
            continue
        direction, bits, clock = ports[port]
        if pin["direction"] != direction:
            problems.append("%s is %s in the DEF and %s in the interface document"
                            % (pin["name"], pin["direction"], direction))
        seen.setdefault(port, []).append(pin["name"])
        pin["interface"] = interface_of(port)
        pin["clock"] = clock
    for port, (direction, bits, clock) in ports.items():
        expected = [port] if bits == 1 else ["%s[%d]" % (port, bit) for bit in range(bits)]
        if sorted(seen.get(port, [])) != sorted(expected):
            problems.append("%s has %d pins in the DEF and %d bits in the interface document"
                            % (port, len(seen.get(port, [])), bits))
    positions = sorted(pin["y"] for pin in pins)
    for low, high in zip(positions, positions[1:]):
        if low == high:
            problems.append("two pins stand at y = %.3f um" % low)
    if problems:
        raise PinError("\n".join(problems))
    pins.sort(key=lambda pin: -pin["y"])
    return [[str(order), "``%s``" % pin["name"], pin["interface"], SHORT[pin["direction"]],
             pin["clock"], pin["layer"], "%.3f" % pin["y"]]
            for order, pin in enumerate(pins, 1)], (design, die, scale)


def simple_table(rows):
    widths = [max(len(row[column]) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(COLUMNS, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def document(rows, layout, run, source):
    design, die, scale = layout
    height = (die[3] - die[1]) / scale
    first, last = rows[0], rows[-1]
    text = [
        "===================",
        "West-edge pin order",
        "===================",
        "",
        "Every signal pin of ``%s`` is on the west edge, x = 0. The table lists them from" % design,
        "north to south, with the y position of the pin shape's centre on a die %.2f um high." % height,
        "The first pin is %s at %s um and the last %s at %s um." % (first[1], first[6], last[1], last[6]),
        "Interfaces, directions and clock domains are those of the interface document, section",
        "Ports. The supply pins are not listed.",
        "",
        "This file is generated by ``scripts/doc/pin_order.py`` from ``%s`` of run %s" % (source, run),
        "(``make pin-order``), and ``make check-pin-order`` compares it with that DEF. It is not",
        "edited by hand.",
        "",
    ]
    text += simple_table(rows)
    return "\n".join(text) + "\n"


def table_of(path):
    """The rows of the table in a written document."""
    lines = Path(path).read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if re.match(r"^=+( +=+)+$", line)]
    if len(rules) != 3:
        raise PinError("%s holds no pin table" % path)
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    return [cells(line, spans) for line in lines[rules[1] + 1:rules[2]]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF of atb_tile")
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--run", default="R9", help="run that made the DEF, named in the text")
    parser.add_argument("--source", default="build/tile/6_final.def", help="DEF path named in the text")
    parser.add_argument("-o", "--output", help="document to write")
    parser.add_argument("--check", metavar="DOC", help="compare the table of a written document with the DEF")
    args = parser.parse_args()

    try:
        rows, layout = table_rows(args.def_file, args.interface)
        if args.check:
            written = table_of(args.check)
            if written != rows:
                for order, (old, new) in enumerate(zip(written + [None] * len(rows), rows + [None] * len(written)), 1):
                    if old != new:
                        raise PinError("%s differs from %s at row %d: %s against %s"
                                       % (args.check, args.def_file, order, old, new))
            print("PASS %s matches %s, %d pins" % (args.check, args.def_file, len(rows)))
            return 0
        text = document(rows, layout, args.run, args.source)
    except (PinError, OSError) as error:
        print("FAIL %s" % error)
        return 1
    if args.output:
        Path(args.output).write_text(text)
        print("%s: %d pins from %s" % (args.output, len(rows), args.def_file))
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
