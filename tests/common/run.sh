#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1

out=build/mem/tests
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources="-y rtl/common -y sim +libext+.sv -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
simulators=${1:-"verilator four-state"}
passed=0
failed=0
mkdir -p $out

build() {
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal $sources \
    --top-module $1 --Mdir $out/$1 tests/common/$1.sv > $out/$1.build.log 2>&1
}

simulate() {
  simulator=$1
  bench=$2
  log=$3
  shift 3
  if [ $simulator = verilator ]; then
    $out/$bench/V$bench "$@" > $log 2>&1
  else
    tools/sim.sh --threads 1 --build-threads 2 --timescale 1ns/1ps -nospecify $sources \
      --top $bench tests/common/$bench.sv "$@" > $log 2>&1
  fi
}

record() {
  if [ $1 = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2 (see $3)"
  fi
}

# a run passes with BENCH PASS as its last bench line and a zero exit
expect_pass() {
  simulator=$1
  bench=$2
  name=$3
  shift 3
  log=$out/$simulator.$name.log
  simulate $simulator $bench $log "$@"
  status=$?
  grep -q "BENCH FAIL" $log && status=1
  [ "$(grep 'BENCH' $log | tail -n 1)" = "BENCH PASS" ] || status=1
  grep -E "cycles|latency" $log | sed "s/^/      /"
  record $status "$simulator $name" $log
}

# an assertion run must stop with the assertion's message
expect_assertion() {
  simulator=$1
  bench=$2
  name=$3
  message=$4
  shift 4
  log=$out/$simulator.$name.log
  simulate $simulator $bench $log "$@"
  status=$?
  if [ $status != 0 ] && grep -q "$message" $log && ! grep -q "BENCH PASS" $log; then
    status=0
  else
    status=1
  fi
  record $status "$simulator $name" $log
}

for simulator in $simulators; do
  if [ $simulator = verilator ]; then
    for bench in atb_sram_tb atb_bist_tb atb_cells_tb; do
      build $bench || { record 1 "build $bench" $out/$bench.build.log; continue; }
    done
  fi

  expect_pass $simulator atb_sram_tb sram
  expect_assertion $simulator atb_sram_tb sram_conflict "read and write requested in one cycle" +conflict=single
  expect_assertion $simulator atb_sram_tb pair_conflict "odd macro read and written in one cycle" +conflict=pair_read_write
  expect_assertion $simulator atb_sram_tb pair_writes "both macros written in one cycle" +conflict=pair_writes

  expect_pass $simulator atb_bist_tb bist_good
  expect_pass $simulator atb_bist_tb bist_fault_dv_odd +sram_fault=u_dv.u_odd +expect_engine=40
  expect_pass $simulator atb_bist_tb bist_fault_staging +sram_fault=u_staging +expect_engine=04
  expect_pass $simulator atb_bist_tb bist_fault_bank1 +sram_fault=g_bank[1] +expect_spine=2

  expect_pass $simulator atb_cells_tb cells
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
