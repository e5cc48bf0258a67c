#!/bin/sh
# usage: tests/dq/run.sh [verilator|four-state]
cd "$(dirname "$0")/../.." || exit 1

out=build/dq_rtl/tests
bench=atb_dq_accum_tb
sources="-y rtl/spine -y rtl/common -y rtl/arith -y sim +libext+.sv tests/dq/dq_fp32.sv"
simulators=${1:-"verilator four-state"}
passed=0
failed=0
mkdir -p $out

build() {
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal $sources \
    --top-module $bench --Mdir $out/$bench tests/dq/$bench.sv > $out/$bench.build.log 2>&1
}

# extra sources and options come before the bench, so a changed copy of a module wins over -y
simulate() {
  simulator=$1
  log=$2
  shift 2
  if [ $simulator = verilator ]; then
    $out/$bench/V$bench "$@" > $log 2>&1
  else
    tools/sim.sh --threads 1 --build-threads 2 --timescale 1ns/1ps $sources \
      "$@" tests/dq/$bench.sv --top $bench > $log 2>&1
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
  name=$2
  shift 2
  log=$out/$simulator.$name.log
  simulate $simulator $log "$@"
  status=$?
  grep -q "BENCH FAIL" $log && status=1
  [ "$(grep 'BENCH' $log | tail -n 1)" = "BENCH PASS" ] || status=1
  grep -E "latency|forwarded|bist finished" $log | sed "s/^/      /"
  record $status "$simulator $name" $log
}

# a faulty run must stop with the given message and without BENCH PASS
expect_failure() {
  simulator=$1
  name=$2
  message=$3
  shift 3
  log=$out/$simulator.$name.log
  simulate $simulator $log "$@"
  status=$?
  if [ $status != 0 ] && grep -q "$message" $log && ! grep -q "BENCH PASS" $log; then
    status=0
  elif [ $status = 0 ] && grep -q "BENCH FAIL: .*$message" $log; then
    status=0
  else
    status=1
  fi
  record $status "$simulator $name" $log
}

# a copy of one source file with one change, which must take
mutant() {
  name=$1
  file=$2
  change=$3
  message=$4
  shift 4
  mkdir -p $out/mutants/$name
  copy=$out/mutants/$name/$(basename $file)
  sed "$change" $file > $copy
  if cmp -s $file $copy; then
    record 1 "four-state $name (the change did not apply)" $copy
    return
  fi
  expect_failure four-state $name "$message" $copy "$@"
}

# reference arithmetic against the model
python3 -B tests/dq/fp32_vectors.py $out/fp32_vectors.hex
tools/sim.sh --threads 1 --build-threads 2 tests/dq/dq_fp32.sv tests/dq/dq_fp32_tb.sv --top dq_fp32_tb \
  +vectors=$out/fp32_vectors.hex > $out/fp32.log 2>&1
status=$?
[ "$(grep 'BENCH' $out/fp32.log | tail -n 1)" = "BENCH PASS" ] || status=1
record $status "four-state fp32 reference" $out/fp32.log
python3 -c 'import sys; lines = open(sys.argv[1]).read().split(); lines[99] = lines[99][:31] + "%x" % (int(lines[99][31], 16) ^ 1); print("\n".join(lines))' \
  $out/fp32_vectors.hex > $out/fp32_vectors_bad.hex
tools/sim.sh --threads 1 --build-threads 2 tests/dq/dq_fp32.sv tests/dq/dq_fp32_tb.sv --top dq_fp32_tb \
  +vectors=$out/fp32_vectors_bad.hex > $out/fp32_bad.log 2>&1
grep -q "BENCH FAIL" $out/fp32_bad.log
record $? "four-state fp32 reference, one wrong product" $out/fp32_bad.log

for simulator in $simulators; do
  if [ $simulator = verilator ]; then
    build || { record 1 "build $bench" $out/$bench.build.log; continue; }
  fi

  expect_pass $simulator step +test=step
  expect_pass $simulator step_quiet +test=step +stall=none +flush_delay=0
  expect_pass $simulator skew +test=skew
  expect_pass $simulator jitter_boundary +test=jitter +stall=boundary
  expect_pass $simulator reset +test=reset
  expect_pass $simulator bist +test=bist
  expect_pass $simulator bist_fault_bank2 +test=bist +sram_fault=g_bank[2] +expect_bist=4

  expect_failure $simulator free_ignored "before the flush passed it" +test=step +bad_free
  expect_failure $simulator late_partial "off its slot" +test=step +bad_slot
  expect_failure $simulator four_starts "while two are still queued" +test=step +bad_start
done

case "$simulators" in
  *four-state*)
    mutant forward_removed rtl/spine/atb_dq_bank.sv \
      's/assign word = forward_q ? back_data_q : read_data;/assign word = read_data;/' \
      "data .* expected" +test=skew
    mutant interlock_removed rtl/spine/atb_dq_flush.sv \
      's/free_phase \&\& row_complete\[slot_q\]/free_phase/' \
      "before its commits are complete" +test=step +stall=none +flush_delay=0
    mutant flush_on_write_phase rtl/spine/atb_dq_table.sv \
      's/(step_q != 3.d0) \&\& (step_q != WRITE_STEP)/(step_q != 3'"'"'d0)/' \
      "two accesses to the bank port" +test=step
    mutant table_of_three rtl/spine/atb_dq_table.sv \
      's/step_q == 3.d5/step_q == 3'"'"'d2/; s/% 48/% 24/; s/% 6)/% 3)/; s/\/ 6)/\/ 3)/' \
      "hit again" +test=skew
    mutant zero_starved rtl/spine/atb_dq_flush.sv \
      's/free_phase \&\& !bank_read\[b\]/free_phase \&\& bank_read == '"'"'0/' \
      "bank read again before its zero" +test=step
    mutant credit_overrun rtl/spine/atb_dq_flush.sv \
      's/reserved_q < COUNT_WIDTH.(DEPTH)/reserved_q < COUNT_WIDTH'"'"'(DEPTH + 4)/' \
      "push into a full buffer" +test=jitter +stall=boundary
    mutant short_clear rtl/spine/atb_dq_accum.sv \
      's/clear_addr_q == 8.d255/clear_addr_q == 8'"'"'d127/' \
      "bank clear took" +test=step
    mutant no_row_pulse rtl/spine/atb_dq_rows.sv \
      's/committed_q <= |completing;/committed_q <= 1'"'"'b0;/' \
      "row commits, expected" +test=bist
    expect_failure four-state long_links "committed 15 cycles after" -G LINK_STAGES=6 +test=step
    ;;
esac

echo "$passed passed, $failed failed"
[ $failed = 0 ]
