#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
SIM=${SIM:-$root/tools/sim.sh}
RTL=${RTL:-$root/rtl/arith}
SEED=${SEED:-1}
COUNT=${COUNT:-20000}
runner=${1:-sim}
out=$root/build/arith
mkdir -p "$out"

cd "$root" || exit 1
if ! python3 -m model.vectors "$out/vectors" --count "$COUNT" --seed "$SEED"; then
  echo "vector generation failed"
  exit 1
fi

passed=0
failed=0
if python3 tests/arith/exp_table.py "$RTL/atb_fp32_exp.sv" > "$out/exp_table.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS $(tail -n 1 "$out/exp_table.log")"
else
  failed=$((failed + 1))
  echo "FAIL exp_table, log $out/exp_table.log"
  tail -n 5 "$out/exp_table.log"
fi

for name in fp32_add fp32_mul fp32_mul_fp8 fp32_exp fp8_dot8 fix_to_fp32; do
  log=$out/$name.log
  # the benches share tests/arith/arith_tb.svh
  printf '%s\n' "+incdir+$root/tests/arith" "$RTL/atb_$name.sv" "$root/tests/arith/tb_$name.sv" > "$out/$name.f"

  if [ "$runner" = verilator ]; then
    verilator --binary --timing -j 2 --Mdir "$out/obj_$name" --top-module tb \
      -f "$out/$name.f" -o tb > "$log" 2>&1 &&
      "$out/obj_$name/tb" +verilator+seed+"$SEED" +vectors="$out/vectors/$name.hex" >> "$log" 2>&1
  else
    "$SIM" -f "$out/$name.f" --top tb --seed "$SEED" +vectors="$out/vectors/$name.hex" > "$log" 2>&1
  fi
  status=$?

  # a bench that ends without its summary line has not run
  if [ $status -eq 0 ] && grep -q "^$name: [0-9]* passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $(grep "^$name: " "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name, exit $status, log $log"
    tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
