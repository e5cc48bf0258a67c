#!/bin/sh
# usage: tests/spacing/run.sh [FOLDER]
# Files in FOLDER replace the RTL files of the same name, so a changed copy can be run.
# SPACING_OUT moves the build and the logs.
cd "$(dirname "$0")/../.." || exit 1

out=${SPACING_OUT:-build/spacing}
replace=${1:+$(realpath "$1")}
mkdir -p $out
rm -f $out/*.log

# sources of the tile bench, with the spacing checker bound into every bank
sources=$(python3 -B -c '
import json, os, sys
design = json.load(open("designs/tile.json"))
replace = sys.argv[1]
for name in design["files"]:
    copy = os.path.join(replace, os.path.basename(name)) if replace else ""
    print(copy if copy and os.path.exists(copy) else name)
' "$replace") || exit 1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  --top-module atb_tile_tb --Mdir $out/obj -o bench sim/*.sv $sources \
  tests/spacing/atb_dq_spacing.sv tb/atb_tile_tb.sv > $out/build.log 2>&1 || {
  echo "FAIL  build (see $out/build.log)"
  exit 1
}

runs=$(python3 -B -c '
import json
for plusargs in json.load(open("designs/tile.json"))["bench"]["plusargs"]:
    print(plusargs)
')
period=$(python3 -B -c 'import json; print(json.load(open("designs/tile.json"))["clocks"][0]["period_ns"])')

# a run passes on BENCH PASS, no error and one spacing line from each of the four banks
failed=0
index=0
printf '%s\n' "$runs" > $out/runs.txt
while read -r plusargs; do
  index=$((index + 1))
  log=$out/run$index.log
  $out/obj/bench $plusargs +period_ns=$period > $log 2>&1
  status=$?
  [ "$(grep 'BENCH' $log | tail -n 1)" = "BENCH PASS" ] || status=1
  grep -q '%Error' $log && status=1
  banks=$(grep -c '^SPACING' $log)
  [ "$banks" = 4 ] || status=1
  closest=$(sed -n 's/^SPACING .* closest \([0-9]*\) cycles.*/\1/p' $log | sort -n | head -n 1)
  messages=$(sed -n 's/^SPACING .*: \([0-9]*\) messages.*/\1/p' $log | awk '{ n += $1 } END { print n + 0 }')
  summary="$plusargs: $banks banks, $messages messages, closest ${closest:-none}"
  if [ $status = 0 ]; then
    echo "pass  $summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $summary (see $log)"
    grep -m 1 '%Error' $log | cut -c 1-200
  fi
done < $out/runs.txt

echo "$index runs, $failed failed"
[ $failed = 0 ]
