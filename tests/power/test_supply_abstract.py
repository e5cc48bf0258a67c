#!/usr/bin/env python3
"""Bench of scripts/power/supply_abstract.py on a small block, and on bad inputs it must refuse.

The block is 10.8 um square with two VDD and two VSS straps on M5 and an M2 rail of each
rail. A cell in its south-west quarter draws 1 mW and an SRAM-like macro in its north-east
quarter 2 mW by its instance power plus 1 mW by --macro-mw, so with 5.4 um windows the
south-west window draws 1 mW, the north-east one 3 mW and the other two nothing.
"""

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power" / "supply_abstract.py"

BLOCK_LEF = """VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 1.000 0.100 1.024 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  0.432 -0.009 0.552 10.809 ;
        RECT  5.832 -0.009 5.952 10.809 ;
      LAYER M2 ;
        RECT  0.000 -0.009 10.800 0.009 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  3.132 -0.009 3.252 10.809 ;
        RECT  8.532 -0.009 8.652 10.809 ;
      LAYER M2 ;
        RECT  0.000 0.261 10.800 0.279 ;
    END
  END VSS
  OBS
    LAYER M4 ;
      RECT  0.000 0.000 10.800 10.800 ;
  END
END blk

END LIBRARY
"""

CELLS_LEF = """VERSION 5.8 ;
MACRO CELL
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END CELL
MACRO RAM
  CLASS BLOCK ;
  SIZE 5.4 BY 5.4 ;
END RAM
END LIBRARY
"""

BLOCK_DEF = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 2 ;
    - u0 CELL + PLACED ( 1000 1000 ) N ;
    - u1 RAM + FIXED ( 5400 5400 ) N ;
END COMPONENTS
END DESIGN
"""

POWER_TSV = "instance\tcell\ttotal_w\nu0\tCELL\t0.001\nu1\tRAM\t0.002\n"


def run(folder, lef=BLOCK_LEF, tsv=POWER_TSV, total="4.0", macro="RAM=1.0"):
    files = {"blk.lef": lef, "cells.lef": CELLS_LEF, "blk.def": BLOCK_DEF, "power.tsv": tsv}
    for name, text in files.items():
        (folder / name).write_text(text)
    command = [sys.executable, str(SCRIPT), str(folder / "blk.lef"), str(folder / "out.lef"),
               str(folder / "out.tsv"), "--segment", "1.08", "--window", "5.4",
               "--map", str(folder / "blk.def"), str(folder / "power.tsv"),
               "--lef", str(folder / "cells.lef"), "--macro-mw", macro, "--total-mw", total]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        result = run(folder)
        expect(result.returncode == 0, f"good block refused: {result.stderr.strip()}")
        if result.returncode == 0:
            layer, straps, dropped, windows, pieces, peak = result.stdout.split()
            expect((layer, straps, dropped, windows) == ("M5", "4", "2", "4"),
                   f"summary {result.stdout.strip()}, expected M5 4 2 4 ...")
            # each strap runs 5.409 um in each of two windows, so six pieces of at most 1.08 um
            expect(pieces == "48", f"{pieces} pieces, expected 48")
            rows = [line.split("\t") for line in (folder / "out.tsv").read_text().splitlines()[1:]]
            power = {row[0]: float(row[5]) for row in rows}
            expected = {"blk_ir_0_0": 1.0, "blk_ir_0_1": 0.0, "blk_ir_1_0": 0.0, "blk_ir_1_1": 3.0}
            expect(set(power) == set(expected), f"windows {sorted(power)}")
            for window, mw in expected.items():
                expect(abs(power.get(window, -1) - mw) < 1e-6, f"{window}: {power.get(window)} mW, expected {mw}")
            expect(abs(float(peak) - 3.0) < 1e-6, f"peak {peak}, expected 3.00")
            text = (folder / "out.lef").read_text()
            expect("LAYER M2" not in text.split("MACRO blk_ir_")[0].split("PIN VDD")[1],
                   "the block's M2 rails were kept")
            expect("PIN a" in text and "OBS" in text, "the block lost its signal pin or obstruction")
            expect(text.count("MACRO blk_ir_") == 4, "not four window macros")
            expect("RECT  0.000 0.000 0.100 0.024" not in text, "a window took a signal shape")

        bad_inputs = {
            "a total that the map does not hold": {"total": "5.0"},
            "an instance with power that the DEF lacks": {"tsv": POWER_TSV + "u9\tCELL\t0.001\n"},
            "a macro power for a master that is not placed": {"macro": "ROM=1.0"},
            "a horizontal strap": {"lef": BLOCK_LEF.replace("RECT  8.532 -0.009 8.652 10.809",
                                                            "RECT  0.000 8.532 10.800 8.652")},
            "a window without a VSS strap": {"lef": BLOCK_LEF.replace("        RECT  8.532 -0.009 8.652 10.809 ;\n", "")},
            "no supply pins": {"lef": BLOCK_LEF.replace("USE POWER", "USE SIGNAL").replace("USE GROUND", "USE SIGNAL")},
        }
        for case, changes in bad_inputs.items():
            result = run(folder, **changes)
            expect(result.returncode != 0, f"{case}: accepted")
            if "-v" in sys.argv:
                print(f"{case}: {result.stderr.strip()}")
            expect(result.returncode == 0 or "supply_abstract:" in result.stderr,
                   f"{case}: no message of its own ({result.stderr.strip()[-200:]})")

    for message in failures:
        print(f"FAIL {message}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
