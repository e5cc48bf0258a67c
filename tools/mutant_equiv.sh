#!/bin/sh
# usage: tools/mutant_equiv.sh LIST NUMBER TOP FOLDER
# LIST rows: number, RTL file, sed change (tab separated), one row for each file changed.
# LIBS names the libraries, macros last, and BUDGET_S the proof's wall-clock limit.
cd "$(dirname "$0")/.." || exit 1

list=$1
number=$2
top=$3
out=$4
threads=${THREADS:-4}
budget=${BUDGET_S:-600}

rows=$(awk -F '\t' -v n="$number" '$1 == n' "$list")
if [ -z "$rows" ]; then
  echo "mutant $number: no row in $list"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/rtl" "$out/in"
out=$(realpath "$out")

# mutated copy of the sources
sources=$(ls rtl/common/*.sv rtl/arith/*.sv rtl/engine/*.sv rtl/spine/*.sv rtl/*.sv)
cp $sources "$out/rtl"
tab=$(printf '\t')
printf '%s\n' "$rows" | while IFS="$tab" read -r row_number file change; do
  copy=$out/rtl/$(basename "$file")
  cp "$copy" "$copy.before"
  sed -i "$change" "$copy"
  if cmp -s "$copy.before" "$copy"; then
    echo "mutant $number: the change does not apply to $file"
    exit 1
  fi
  diff "$copy.before" "$copy" >> "$out/mutant.diff"
  rm "$copy.before"
done || exit 1
copies=$(for source in $sources; do printf '%s ' "$out/rtl/$(basename "$source")"; done)

lib_flags=""
for lib in $LIBS; do
  lib_flags="$lib_flags --lib $lib"
done

# mutant netlist
gatesyn --top "$top" $lib_flags --threads "$threads" --same-polarity --ignore-assertions \
  --stages "$out/in/stages" -o "$out/in/net.v" $copies > "$out/synth.log" 2>&1 || {
  echo "mutant $number: synthesis failed, see $out/synth.log"
  exit 1
}

# reference of the original
gatesyn ref --top "$top" $lib_flags --ignore-assertions --findings "$out/in/ref.findings" \
  -o "$out/in/ref.v" $sources > "$out/ref.log" 2>&1 || {
  echo "mutant $number: reference failed, see $out/ref.log"
  exit 1
}

libraries=$(printf '%s\n' $LIBS | paste -sd, - | sed 's/,/, /g')
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: reset
reset: {${RESET:-rst_n: 0}}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: [clk]
hints: ['in/stages']
report_json: 'equiv.json'
trace_vcd: 'diff.vcd'
budget_wall_s: $budget
threads: $threads
EOF

start=$(date +%s)
(cd "$out" && eqcheck --config job.yaml > equiv.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
case $status in
  0) echo "mutant $number at $top: proved equivalent in $seconds s" ;;
  1) echo "mutant $number at $top: not equivalent ($seconds s), see $out/equiv.log and the waves in $out/diff.vcd" ;;
  2) echo "mutant $number at $top: undecided after $seconds s, see $out/equiv.log" ;;
  *) echo "mutant $number at $top: no proof (exit $status), see $out/equiv.log" ;;
esac
tail -n 5 "$out/equiv.log"
[ $status = 0 ]
