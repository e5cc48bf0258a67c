"""Compare the table in atb_fp32_exp.sv with the model's, entry by entry."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import arith  # noqa: E402


def main(path):
    pattern = re.compile(r"8'd(\d+): entry = \{27'h([0-9a-f]+), 20'h([0-9a-f]+)\};")
    found = {}
    for line in open(path):
        match = pattern.search(line)
        if match:
            found[int(match.group(1))] = (int(match.group(2), 16), int(match.group(3), 16))

    misses = 0
    for index in range(256):
        want = (arith.EXP2_BASE[index] - (1 << 27), arith.EXP2_SLOPE[index])
        if found.get(index) != want:
            misses += 1
            print(f"entry {index}: {found.get(index)}, expected {want}")
    print(f"exp_table: {256 - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
