#!/bin/sh
# usage: tests/xcheck/run.sh [SOURCE_ROOT]
# SOURCE_ROOT holds the rtl/ tree to check, the checkout by default
cd "$(dirname "$0")/../.." || exit 1

root=${1:-.}
out=build/tb/xcheck
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('designs/tile.json'))['files']))" "$root")
mkdir -p $out
log=$out/$(basename "$(cd "$root" && pwd)").log

tools/sim.sh --threads 1 --build-threads 3 --timescale 1ns/1ps \
  -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $files sim/*.sv tests/xcheck/atb_tile_xcheck_tb.sv --top atb_tile_xcheck_tb > $log 2>&1
status=$?

grep -E "XCHECK|resets released|read " $log
grep -iE "error" $log | head -10
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" $log; then
  echo "xcheck FAIL (exit $status, see $log)"
  exit 1
fi
echo "xcheck pass"
