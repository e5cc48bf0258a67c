#!/usr/bin/env python3
"""Bench of flow/supply_pins.py and scripts/handoff/check_lef_pins on a small block and on bad inputs."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "common"))
from bench_summary import finish  # noqa: E402
SUPPLY_PINS = ROOT / "flow" / "supply_pins.py"
CHECK = ROOT / "scripts" / "handoff" / "check_lef_pins"
ABSTRACT = HERE / "small_abstract.lef"
STRAPS = HERE / "small_straps.txt"
DEF = HERE / "small.def"
TECH = HERE / "small_tech.lef"
OPTIONS = ["--supply-layers", "M8", "M9", "--grown", "2", "--tech-lef", TECH]


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], capture_output=True, text=True, timeout=60)
    return result.returncode, (result.stdout + result.stderr).strip()


def remove_pin(text, name):
    return re.sub(r"^  PIN %s\n.*?^  END %s\n" % (name, name), "", text, flags=re.M | re.S)


def main():
    failures = []
    lef_text = ABSTRACT.read_text()
    def_text = DEF.read_text()

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        lef = folder / "small.lef"
        lef.write_text(lef_text)

        # supply pins, then the check on the result
        status, output = run(SUPPLY_PINS, lef, STRAPS, "M8", "M9")
        if status != 0:
            failures.append(f"supply_pins.py fails on the fixture: {output}")
        good = lef.read_text()
        status, output = run(CHECK, lef, DEF, *OPTIONS)
        if status != 0 or not output.startswith("PASS"):
            failures.append(f"the check fails on the fixture: {output}")
        else:
            print(f"passed  {'the fixture':38} {output}")

        # bad straps for the supply pins
        straps = STRAPS.read_text()
        bad_straps = {
            "a strap line cut short": straps.replace("VDD M9 3.100 0.200 4.700 5.200", "VDD M9 3.100 0.200 4.700"),
            "a strap past the die": straps.replace("VSS M9 5.900 0.200 7.500 5.200", "VSS M9 5.900 0.200 7.500 5.600"),
            "a strap of a net with no pin": straps + "VDDA M9 9.100 0.200 9.300 5.200\n",
        }
        for label, content in bad_straps.items():
            (folder / "bad.txt").write_text(content)
            lef.write_text(lef_text)
            status, output = run(SUPPLY_PINS, lef, folder / "bad.txt", "M8", "M9")
            if status == 0:
                failures.append(f"supply_pins.py accepts {label}")
            else:
                print(f"refused {label:38} {output.splitlines()[-1]}")

        # bad LEF or DEF against the check
        moved_def = def_text.replace("FIXED ( 42 2172 )", "FIXED ( 5042 2172 )")
        bad = [
            ("a pin moved by 0.1 um",
             good.replace("RECT  0.000 2.160 0.084 2.184 ;", "RECT  0.000 2.260 0.084 2.284 ;"), def_text,
             "clk: LEF shape on M4 at (0.000 2.260) (0.084 2.284) is not in the DEF"),
            ("a pin left out", remove_pin(good, "data_in"), def_text, "data_in: in the DEF, not in the LEF"),
            ("a supply strap left out", good.replace("        RECT  8.500 0.200 10.100 5.200 ;\n", ""), def_text,
             "VDD: DEF's straps shape on M9 at (8.500 0.200) (10.100 5.200) is not in the LEF"),
            ("a strap moved by 0.1 um",
             good.replace("RECT  0.000 0.500 10.800 2.100", "RECT  0.000 0.600 10.800 2.200"), def_text,
             "VSS: LEF shape on M8 at (0.000 0.600) (10.800 2.200) is not in the DEF's straps"),
            ("a flipped direction", good,
             def_text.replace("- scan_out + NET scan_out + DIRECTION OUTPUT",
                              "- scan_out + NET scan_out + DIRECTION INPUT"),
             "scan_out: direction OUTPUT in the LEF, INPUT in the DEF"),
            ("a pin off the west edge",
             good.replace("RECT  0.000 2.160 0.084 2.184", "RECT  5.000 2.160 5.084 2.184"), moved_def,
             "clk: shape on M4 at (5.000 2.160) (5.084 2.184) is off the west edge"),
            ("a SIZE other than the die", good.replace("SIZE 10.8 BY 5.4", "SIZE 10.8 BY 5.5"), def_text,
             "SIZE 10.8 BY 5.5 against the die's 10.8 x 5.4 um"),
            ("a pin under an obstruction",
             good.replace("     RECT  0.084 2.160 2.000 2.184 ;", "     RECT  0.000 2.160 2.000 2.184 ;"), def_text,
             "clk: shape on M4 at (0.000 2.160) (0.084 2.184) lies under 1 obstruction shape"),
            ("a pin grown past the band",
             good.replace("RECT  0.000 1.200 0.500 1.224 ;", "RECT  0.000 1.200 2.500 1.224 ;"), def_text,
             "data_out: LEF shape on M4 at (0.000 1.200) (2.500 1.224) is not in the DEF"),
            ("a pin grown past its own wire",
             good.replace("RECT  0.000 1.200 0.500 1.224 ;", "RECT  0.000 1.200 0.520 1.224 ;"), def_text,
             "data_out: LEF shape on M4 at (0.000 1.200) (0.520 1.224) reaches past the DEF pin"),
            ("an unknown via on a grown pin's wire", good, def_text.replace("VIA45", "VIA46"),
             "via VIA46 not known"),
            ("the abstract's supply pins", lef_text, def_text, "VDD: LEF shape on M1 at"),
            ("a polygon in a pin",
             good.replace("RECT  0.000 2.160 0.084 2.184 ;", "POLYGON  0 2.16 0.084 2.16 0.084 2.184 0 2.184 ;"),
             def_text, "POLYGON in the geometry of clk"),
            ("an unknown pin statement", good.replace("    USE POWER ;", "    USE POWER ;\n    MUSTJOIN VSS ;"),
             def_text, "MUSTJOIN in pin VDD"),
            ("a via in a pin", good,
             def_text.replace("+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED",
                              "+ VIA via8_9_1600 ( 0 0 )\n        + FIXED"),
             "+ VIA in pin clk"),
            ("a strap wire going on past a via", good,
             def_text.replace("( 3900 3900 ) via8_9_1600", "( 3900 3900 ) via8_9_1600 ( 3900 4500 )"),
             "a wire of VDD goes on after a via"),
            ("no END SPECIALNETS", good, def_text.replace("END SPECIALNETS\n", ""), "no END SPECIALNETS"),
            ("a wrong pin count", good, def_text.replace("PINS 6 ;", "PINS 7 ;"), "6 entries read, but PINS 7"),
            ("an unplaced pin", good, def_text.replace("        + PLACED ( 42 1212 ) N ;", "        ;"),
             "pin data_out has shapes but no placement"),
            ("another design", good, def_text.replace("DESIGN small ;", "DESIGN large ;"),
             "macro small against design large"),
        ]
        for label, lef_content, def_content, reason in bad:
            if (lef_content, def_content) == (good, def_text):
                failures.append(f"the edit for {label} changed nothing")
                continue
            lef.write_text(lef_content)
            (folder / "bad.def").write_text(def_content)
            status, output = run(CHECK, lef, folder / "bad.def", *OPTIONS)
            if status == 0 or "FAIL" not in output:
                failures.append(f"the check passes on {label}: {output}")
            elif reason not in output:
                failures.append(f"the check fails on {label} for another reason: {output}")
            else:
                print(f"refused {label:38} {output.splitlines()[0].strip()}")

        # grown pins need the option, and inputs must exist
        lef.write_text(good)
        for label, arguments in {
            "a grown pin without --grown": [lef, DEF, "--supply-layers", "M8", "M9"],
            "--grown without the technology LEF": [lef, DEF, "--supply-layers", "M8", "M9", "--grown", "2"],
            "a missing DEF": [lef, folder / "missing.def", *OPTIONS],
            "no supply layers": [lef, DEF],
        }.items():
            status, output = run(CHECK, *arguments)
            if status == 0:
                failures.append(f"the check passes on {label}")
            else:
                print(f"refused {label:38} {output.splitlines()[0].strip()}")

    return finish("LEF pin bench", failures)


if __name__ == "__main__":
    sys.exit(main())
