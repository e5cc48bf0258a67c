#!/usr/bin/env python3
"""Bench of scripts/doc/pin_order.py on a small DEF, on bad inputs it must refuse, and of doc/pin_order.rst."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "common"))
from bench_summary import finish  # noqa: E402
SCRIPT = ROOT / "scripts" / "doc" / "pin_order.py"
sys.path.insert(0, str(SCRIPT.parent))
import pin_order  # noqa: E402

FIXTURE = HERE / "west.def"
INTERFACE = HERE / "interface.rst"
EXPECTED = HERE / "pin_order_expected.rst"


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def generate(def_file, output):
    return run(def_file, "--interface", INTERFACE, "--run", "F1", "--source", "tests/doc/west.def",
               "-o", output)


def check(def_file, document=EXPECTED):
    return run(def_file, "--interface", INTERFACE, "--check", document)


def main():
    failures = []
    text = FIXTURE.read_text()

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        # fixture against the committed table
        status, output = generate(FIXTURE, folder / "table.rst")
        if status != 0 or (folder / "table.rst").read_text() != EXPECTED.read_text():
            failures.append("the fixture's table differs from %s: %s" % (EXPECTED.name, output.strip()))
        status, output = check(FIXTURE)
        if status != 0 or not output.startswith("PASS"):
            failures.append("--check fails on the fixture: %s" % output.strip())

        # bad inputs
        bad = {
            "a moved pin": text.replace("( 34 3520 )", "( 34 5100 )"),
            "a pin off the west edge": text.replace("( 42 1116 )", "( 1042 1116 )"),
            "a flipped direction": text.replace("reg_ack + NET reg_ack + DIRECTION OUTPUT",
                                                "reg_ack + NET reg_ack + DIRECTION INPUT"),
            "a lost bit": re.sub(r"    - row_tdata\[1\] .*?N ;\n", "", text, flags=re.S).replace("PINS 8", "PINS 7"),
            "an unknown pin": text.replace("- test_mode + NET test_mode", "- test_bus + NET test_bus"),
            "two pins at one height": text.replace("( 42 5868 )", "( 42 6012 )"),
            "a wrong pin count": text.replace("PINS 8", "PINS 9"),
            "no PINS section": text.replace("PINS 8 ;", "").replace("END PINS", ""),
            "a changed layer": text.replace("+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 42 1116 )",
                                            "+ LAYER M2 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 42 1116 )"),
        }
        for label, content in bad.items():
            if content == text:
                failures.append("the fixture edit for %s changed nothing" % label)
                continue
            path = folder / "bad.def"
            path.write_text(content)
            status, output = check(path)
            if status == 0 or "FAIL" not in output:
                failures.append("--check passes on %s" % label)
            else:
                print("refused %-24s %s" % (label, output.strip().splitlines()[0]))
        status, output = check(folder / "missing.def")
        if status == 0:
            failures.append("--check passes on a missing DEF")

    # committed table against the interface document
    ports = pin_order.interface_ports(ROOT / "doc" / "interface.rst")
    rows = pin_order.table_of(ROOT / "doc" / "pin_order.rst")
    names = []
    heights = []
    for row in rows:
        order, pin, interface, direction, clock, layer, height = row
        name = pin.strip("`")
        port = re.sub(r"\[\d+\]$", "", name)
        if port not in ports:
            failures.append("doc/pin_order.rst lists %s, which is no port" % name)
            continue
        expected = (pin_order.SHORT[ports[port][0]], ports[port][2], pin_order.interface_of(port))
        if (direction, clock, interface) != expected:
            failures.append("doc/pin_order.rst gives %s as %s, against %s" % (name, (direction, clock, interface), expected))
        names.append(name)
        heights.append(float(height))
        if not re.match(r"^M\d$", layer) or order != str(len(names)):
            failures.append("doc/pin_order.rst row %s is malformed" % order)
    bits = sum(width for _, width, _ in ports.values())
    if len(set(names)) != bits or len(names) != bits:
        failures.append("doc/pin_order.rst holds %d pins, the interface %d bits" % (len(names), bits))
    if heights != sorted(heights, reverse=True):
        failures.append("doc/pin_order.rst is not ordered from north to south")

    return finish("pin order bench", failures)


if __name__ == "__main__":
    sys.exit(main())
