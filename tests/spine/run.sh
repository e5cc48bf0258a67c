#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1

out=build/spine_rtl/tests
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources="-y rtl -y rtl/common -y rtl/arith -y rtl/engine -y rtl/spine -y sim +libext+.sv
  -v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
simulators=${1:-"verilator four-state"}
passed=0
failed=0
mkdir -p $out

build() {
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal $sources \
    --top-module $1 --Mdir $out/$1 tests/spine/$1.sv > $out/$1.build.log 2>&1
}

simulate() {
  simulator=$1
  bench=$2
  log=$3
  shift 3
  if [ $simulator = verilator ]; then
    $out/$bench/V$bench "$@" > $log 2>&1
  else
    tools/sim.sh --threads 1 --build-threads 2 --timescale 1ns/1ps $sources \
      --top $bench tests/spine/$bench.sv "$@" > $log 2>&1
  fi
}

# a run passes on a zero exit and a summary line with no failure
expect_pass() {
  simulator=$1
  bench=$2
  name=$3
  shift 3
  log=$out/$simulator.$name.log
  simulate $simulator $bench $log "$@"
  status=$?
  grep -Eq "^$bench_name: [0-9]+ passed, 0 failed$" $log || status=1
  grep -q "ERROR\|%Error" $log && status=1
  if [ $status = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $simulator $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $simulator $name (see $log)"
  fi
}

for simulator in $simulators; do
  if [ $simulator = verilator ]; then
    for bench in reg_port_tb tile_smoke_tb; do
      build $bench || echo "build of $bench failed, see $out/$bench.build.log"
    done
  fi

  bench_name=reg_port
  for phase in 0 13 37 50 76 99; do
    expect_pass $simulator reg_port_tb reg_port_$phase +reg_phase=$phase
  done

  bench_name=tile_smoke
  expect_pass $simulator tile_smoke_tb tile_smoke +stall=0
  expect_pass $simulator tile_smoke_tb tile_smoke_stall +stall=30
done

echo "$passed passed, $failed failed"
[ $failed = 0 ]
