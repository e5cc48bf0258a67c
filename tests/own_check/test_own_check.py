#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "own_check")

CASES = [
    # name, pending rows, command status, expected exit, expected word
    ("pass, no row", "", 0, 0, "PASS"),
    ("miss, no row", "", 1, 1, "FAIL"),
    ("miss, row", "own-x  54.6 % against 54 %\n", 1, 0, "OPEN"),
    ("pass, stale row", "own-x  54.6 % against 54 %\n", 0, 1, "FAIL"),
    ("miss, row of another key", "own-y  other\nown-x-more  other\n", 1, 1, "FAIL"),
    ("miss, row without reason", "own-x\n", 1, 1, "FAIL"),
    ("miss, command's row beside", "atb_engine:record  stale\n", 1, 1, "FAIL"),
]


def run(pending_text, status, missing=False):
    with tempfile.TemporaryDirectory() as folder:
        pending = os.path.join(folder, "pending")
        if not missing:
            with open(pending, "w") as handle:
                handle.write(pending_text)
        result = subprocess.run([sys.executable, SCRIPT, "own-x", "--pending", pending, "--",
                                 sys.executable, "-c", f"raise SystemExit({status})"],
                                capture_output=True, text=True)
        return result.returncode, result.stdout


failures = 0
for name, rows, status, expected, word in CASES:
    code, output = run(rows, status)
    ok = code == expected and output.startswith(word)
    failures += not ok
    print(f"{'ok  ' if ok else 'MISS'}  {name}: exit {code}, {output.strip()}")

code, output = run("", 0, missing=True)
ok = code == 1 and output.startswith("FAIL")
failures += not ok
print(f"{'ok  ' if ok else 'MISS'}  missing pending list: exit {code}, {output.strip()}")

print(f"{failures} of {len(CASES) + 1} cases wrong")
sys.exit(1 if failures else 0)
