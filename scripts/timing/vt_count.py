#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def lef_classes(paths):
    classes = {}
    master = None
    for path in paths:
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                    master = None
    return classes


def def_masters(path):
    inside = False
    with open_text(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    yield words[2]


# an instance line, where an escaped name ends at white space
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def verilog_masters(path):
    with open_text(path) as text:
        for line in text:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                yield match.group(1)


def count(path, classes):
    masters = def_masters(path) if ".def" in path.suffixes else verilog_masters(path)
    cells = Counter()
    others = Counter()
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind == "CORE":
            match = FLAVOUR.search(master)
            if match:
                cells[match.group(1)] += 1
            else:
                others[master] += 1
        elif kind.startswith("BLOCK"):
            others[master] += 1
    return cells, others, unknown


def main():
    parser = argparse.ArgumentParser(description="Standard cells of each level by threshold flavour.")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="LEF of the cells and macros")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--block", action="append", default=[],
                        help="BLOCK=LEVEL: a hardened block master and the level that builds it")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="placed DEF or netlist of a level")
    args = parser.parse_args()

    classes = lef_classes(args.lef)
    if not classes:
        sys.exit("error: no cell classes read from the LEFs")
    blocks = dict(entry.split("=", 1) for entry in args.block)

    failed = False
    totals = {}
    copies = Counter()
    print(f"{'level':8} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT share':>11}  macros")
    for entry in args.levels:
        level, _, name = entry.partition("=")
        path = Path(name)
        if not path.is_file():
            sys.exit(f"error: {path} is missing")
        cells, others, unknown = count(path, classes)
        if unknown:
            print(f"FAIL {len(unknown)} masters of {path} are in no LEF, for example {sorted(unknown)[0]}")
            failed = True
        total = sum(cells.values())
        if total == 0:
            sys.exit(f"error: no standard cells found in {path}")
        share = 100.0 * cells["SL"] / total
        macros = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
        print(f"{level:8} {total:8d} {cells['SL']:8d} {cells['L']:8d} {cells['R']:8d} {share:10.1f}%  {macros or '-'}")
        totals[level] = total
        for master, number in others.items():
            if master in blocks:
                copies[blocks[master]] += number
        if share > args.limit:
            print(f"FAIL SLVT share of the {level} is {share:.1f}%, above {args.limit:g}%")
            failed = True

    if copies:
        whole = sum(totals.values()) + sum(totals.get(level, 0) * (number - 1) for level, number in copies.items())
        print(f"all levels, every block copy counted: {whole} cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
