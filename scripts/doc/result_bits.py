#!/usr/bin/env python3
"""Compares the BIST result-bit table of a document with the macros of the hand-off netlists."""

import argparse
import re
import sys
from collections import Counter

MACRO = re.compile(r"^\s*(fakeram\w*_(\d+)x(\d+))\s+\\?(\S+)\s*\(", re.M)
ENGINE = re.compile(r"^\s*atb_engine\s+(u_engine_(\d+))\s*\(", re.M)
ROW = re.compile(r"^(BIST_FAIL[01])\s+(\d+)\s{2,}(.+?)\s{2,}``(\S+)``\s+(\d+x\d+)\s+``(\S+)``\s*$")


def table_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line.rstrip("\n"))
            if match:
                rows.append(match.groups())
    return rows


def netlist_macros(text):
    return {name: "%sx%s" % (words, bits) for _, words, bits, name in MACRO.findall(text)}


def has_prefix(text, prefix):
    return re.search(r"\\%s\S*\s*\(" % re.escape(prefix), text) is not None


def compare(rows, tile_text, engine_text):
    problems = []
    tile_macros = netlist_macros(tile_text)
    engine_macros = netlist_macros(engine_text)
    engines = {name: int(index) for name, index in ENGINE.findall(tile_text)}

    expected = dict(tile_macros)
    for engine in engines:
        for name, size in engine_macros.items():
            expected["%s/%s" % (engine, name)] = size

    seen_bits = Counter((register, bit) for register, bit, *_ in rows)
    for key, count in sorted(seen_bits.items()):
        if count > 1:
            problems.append("%s bit %s is listed %d times" % (key[0], key[1], count))

    seen = Counter(row[3] for row in rows)
    for register, bit, macro, instance, size, controller in rows:
        label = "%s bit %s" % (register, bit)
        if seen[instance] > 1:
            problems.append("%s: %s is listed %d times" % (label, instance, seen[instance]))
        if instance not in expected:
            problems.append("%s: no macro %s in the netlists" % (label, instance))
        elif expected[instance] != size:
            problems.append("%s: %s is %s in the netlist, %s in the table" % (label, instance, expected[instance], size))

        if "/" in instance:
            engine = instance.split("/")[0]
            if engine not in engines:
                problems.append("%s: the tile has no %s" % (label, engine))
            elif not macro.startswith("engine %d," % engines[engine]):
                problems.append("%s: %s is named '%s'" % (label, instance, macro))
            copy, _, inside = controller.partition("/")
            if copy != engine or not inside or not has_prefix(engine_text, inside + "."):
                problems.append("%s: controller %s does not serve %s" % (label, controller, instance))
        elif not has_prefix(tile_text, controller + "."):
            problems.append("%s: no controller %s in the tile" % (label, controller))

    for instance in sorted(set(expected) - set(seen)):
        problems.append("macro %s of the netlists is not in the table" % instance)
    return problems, len(expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("document", help="document holding the result-bit table")
    parser.add_argument("--tile", required=True, help="hand-off netlist of atb_tile")
    parser.add_argument("--engine", required=True, help="hand-off netlist of atb_engine")
    args = parser.parse_args()

    rows = table_rows(args.document)
    with open(args.tile) as handle:
        tile_text = handle.read()
    with open(args.engine) as handle:
        engine_text = handle.read()
    problems, macros = compare(rows, tile_text, engine_text)

    for problem in problems:
        print("FAIL " + problem)
    print("%d rows, %d macros in the netlists, %d differences" % (len(rows), macros, len(problems)))
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
