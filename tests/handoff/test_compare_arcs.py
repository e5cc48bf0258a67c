#!/usr/bin/env python3
"""Bench of scripts/handoff/compare_arcs.py on a small block's Liberty and flat arcs, and on bad inputs."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "common"))
from bench_summary import finish  # noqa: E402
COMPARE = ROOT / "scripts" / "handoff" / "compare_arcs.py"
LIBERTY = HERE / "small_timing.lib"
ARCS = HERE / "small_arcs.txt"


def run(liberty, arcs, *options):
    result = subprocess.run([sys.executable, str(COMPARE), "--liberty", str(liberty), "--measured", str(arcs),
                             "--cell", "small", "--optimism", "5", "--pessimism", "20", "--title", "small", *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, (result.stdout + result.stderr).strip()


# values of one table of a pin, shifted by a number of ps
def shift_table(text, pin, timing_type, table, shift, early=False):
    start = text.index('pin("%s")' % pin)
    position = start
    while True:
        position = text.index("timing() {", position + 1)
        group = text[position:text.index("\n      }\n", position)]
        if "timing_type : %s;" % timing_type in group and ("sdf_cond" in group) == early:
            break
    values = text.index("values(", text.index(table, position))
    end = text.index(");", values)
    shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda match: "%g" % (float(match.group(0)) + shift), text[values:end])
    return text[:values] + shifted + text[end:]


def remove_timing(text, pin, timing_type):
    start = text.index("timing() {", text.index('pin("%s")' % pin))
    end = text.index("\n      }\n", start) + len("\n      }\n")
    if "timing_type : %s;" % timing_type not in text[start:end]:
        raise ValueError("the first timing group of %s is not %s" % (pin, timing_type))
    return text[:start] + text[end:]


def main():
    failures = []
    liberty_text = LIBERTY.read_text()
    arcs_text = ARCS.read_text()

    status, output = run(LIBERTY, ARCS)
    if status != 0 or "FAIL" in output:
        failures.append("the check fails on the good views: " + output)
    else:
        print("passed  good views                        " + output.splitlines()[-1])

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        liberty = folder / "small.lib"
        arcs = folder / "small_arcs.txt"

        # a pessimistic table within the bound passes
        liberty.write_text(shift_table(liberty_text, "dout", "rising_edge", "cell_rise", 10))
        arcs.write_text(arcs_text)
        status, output = run(liberty, arcs)
        if status != 0:
            failures.append("the check fails on a late arc 10 ps pessimistic: " + output)
        else:
            print("passed  late arc 10 ps pessimistic        " + output.splitlines()[-1])

        # an output that the mode holds has no flat path, and --held lists its arcs
        held_arcs = "".join(line + "\n" for line in arcs_text.splitlines() if not line.startswith("arc") or " dout " not in line)
        arcs.write_text(held_arcs)
        liberty.write_text(liberty_text)
        status, output = run(liberty, arcs, "--held")
        if status != 0 or "held in this mode, model arcs not compared: dout" not in output:
            failures.append("the check with --held fails on an output without flat paths: " + output)
        else:
            print("passed  output held, with --held          " + output.splitlines()[-1])

        bad = [
            ("setup table raised 50 ps", shift_table(liberty_text, "din", "setup_rising", "rise_constraint", 50),
             arcs_text, "din setup to clk rise"),
            ("late table lowered 10 ps", shift_table(liberty_text, "dout", "rising_edge", "cell_fall", -10),
             arcs_text, "dout late to clk fall"),
            ("early table raised 10 ps", shift_table(liberty_text, "dout", "rising_edge", "cell_rise", 10, early=True),
             arcs_text, "dout early to clk rise"),
            ("hold arc removed", remove_timing(liberty_text, "din", "hold_rising"), arcs_text,
             "no arc in the model"),
            ("Liberty cut off halfway", liberty_text[:len(liberty_text) // 2], arcs_text, "ends inside a group"),
            ("combinational arc", liberty_text.replace('timing_type : rising_edge;\n        cell_rise(delay_table) {\n values("400',
                                                       'timing_type : combinational;\n        cell_rise(delay_table) {\n values("400'),
             arcs_text, "combinational arc"),
            ("another cell", liberty_text.replace("cell (small)", "cell (large)"), arcs_text, "no cell small"),
            ("output pin capacitance left out", liberty_text.replace("capacitance : 4;", "capacitance : 0;"), arcs_text,
             "dout late to clk"),
            ("flat path from input to output", liberty_text, arcs_text.replace("end\n", "through din dout\nend\n"),
             "path from input to output"),
            ("flat arcs cut off", liberty_text, arcs_text.replace("end\n", ""), "incomplete"),
            ("unreadable arc line", liberty_text, arcs_text.replace("arc 0 din hold clk rise 120.00", "arc 0 din hold"),
             "cannot be read"),
            ("a connected port without arcs", liberty_text, arcs_text.replace("spare input 0 unconnected", "spare input 0 -"),
             "spare has no arc"),
            ("a flat arc the model lacks", liberty_text,
             arcs_text.replace("end\n", "arc 0 din setup clk2 rise 10.00\nend\n"), "no arc in the model"),
        ]
        partly_held = "".join(line + "\n" for line in arcs_text.splitlines() if not line.startswith("arc 0 dout early"))
        bad += [
            ("output held, without --held", liberty_text, held_arcs, "dout late to clk rise at 0 ps: model", ()),
            ("part of a held output, --held", liberty_text, partly_held,
             "dout early to clk rise at 0 ps: model", ("--held",)),
        ]
        for label, liberty_content, arcs_content, reason, *options in bad:
            if (liberty_content, arcs_content) == (liberty_text, arcs_text):
                failures.append(f"the edit for {label} changed nothing")
                continue
            liberty.write_text(liberty_content)
            arcs.write_text(arcs_content)
            status, output = run(liberty, arcs, *(options[0] if options else ()))
            problems = [line for line in output.splitlines() if line.startswith("FAIL")]
            if status == 0 or not problems:
                failures.append(f"the check passes on {label}: {output}")
            elif not any(reason in line for line in problems):
                failures.append(f"the check fails on {label} for another reason: {problems}")
            else:
                print(f"refused {label:34} {problems[0]}")

    return finish("Liberty arc bench", failures)


if __name__ == "__main__":
    sys.exit(main())
