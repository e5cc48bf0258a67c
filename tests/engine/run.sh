#!/bin/sh
# usage: tests/engine/run.sh [verilator]
# SIM names the simulator command and SEED its seed.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
SIM=${SIM:-$root/tools/sim.sh}
SEED=${SEED:-1}
runner=${1:-sim}
out=$root/build/engine_rtl/tests
mkdir -p "$out"
cd "$root" || exit 1

if ! python3 tests/engine/gen_engine.py "$out/case1" --engine 3 --rows 40 --rows 6 --seed "$SEED"; then
  echo "stimulus generation failed"
  exit 1
fi

{
  printf '%s\n' rtl/common/atb_clock_gate.sv rtl/common/atb_bist_ctrl.sv \
    rtl/common/atb_sram_128x64.sv rtl/common/atb_sram_pair_64x256.sv \
    sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv
  ls rtl/arith/*.sv rtl/engine/*.sv
  echo tests/engine/atb_engine_tb.sv
} > "$out/sources.f"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
library="-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [ "$runner" = verilator ]; then
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
      $library --Mdir "$out/obj" --top-module atb_engine_tb -f "$out/sources.f" -o tb > "$out/build.log" 2>&1; then
    echo "FAIL build, log $out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0

# name, expected outcome (pass or fail), then plusargs
run() {
  name=$1
  expect=$2
  shift 2
  log=$out/$name.log
  if [ "$runner" = verilator ]; then
    "$out/obj/tb" +verilator+seed+"$SEED" +seed="$SEED" "$@" > "$log" 2>&1
  else
    "$SIM" --threads 1 --build-threads 2 --timescale 1ns/1ps -nospecify $library -f "$out/sources.f" \
      --top atb_engine_tb --seed "$SEED" +seed="$SEED" "$@" > "$log" 2>&1
  fi
  status=$?
  summary=$(grep "^engine: " "$log")
  if [ $status -eq 0 ] && echo "$summary" | grep -q " 0 failed$"; then
    outcome=pass
  else
    outcome=fail
  fi
  if [ $outcome = "$expect" ]; then
    passed=$((passed + 1))
    echo "PASS $name ($outcome as expected) $(grep -h '^row interval' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($outcome, expected $expect), exit $status, log $log"
    tail -n 5 "$log"
  fi
}

case=+case=$out/case1
run steady pass "$case"
run stops pass "$case" +stops=60
run hold pass "$case" +hold_tile=0 +hold_slot=3 +hold=8000
run sparse pass "$case" +credit_gap=3 +grant_phase=40
run bist pass "$case" +bist=1
run bist_fault fail "$case" +bist=1 +bist_expect=2 +sram_fault=u_value
run inner_stop fail "$case" +inner_stop=2

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
