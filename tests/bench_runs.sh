#!/usr/bin/env bash
# Own runs of the top bench outside the sign-off list, and the unit benches.
# Builds with Verilator as sign-off does and runs every line of
# tests/bench_runs.txt, four at a time. Run from anywhere; RUNS=file takes
# another list, ONLY=pattern keeps the lines whose name matches.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/bench-runs
list=${RUNS:-tests/bench_runs.txt}
only=${ONLY:-}
jobs=4

for tool in verilator python3 make; do
  command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# the design's files, timescale and bench top, as the design's JSON gives them
read -r timescale bench_top design_files bench_files < <(python3 - << 'PY'
import json
design = json.load(open("designs/rxmd_top.json"))
bench = design["bench"]
print(bench.get("timescale", "1ns/1ps"), bench["top"], ",".join(design["files"]), ",".join(bench["files"]))
PY
) || { echo "FAIL designs/rxmd_top.json unreadable"; exit 1; }

# optimization as sign-off builds it
optimize=(--output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
warnings="-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY"
models="rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/NAND2x1_ASAP7_75t_R.v"

# top bench
echo "build $bench_top"
if ! verilator --binary --timing --timescale "$timescale" $warnings -DFUNCTIONAL \
    --x-initial unique --x-assign unique -j 4 "${optimize[@]}" --Mdir "$work/top" --top-module "$bench_top" -o bench \
    -Irtl $models ${design_files//,/ } ${bench_files//,/ } > "$work/top_build.log" 2>&1; then
  tail -n 20 "$work/top_build.log"
  echo "FAIL build of $bench_top"
  exit 1
fi

# unit benches, each a folder with bench.f (its files) and a top module named after the folder
for unit in $(sed -n 's/^unit \([a-z_]*\).*/\1/p' "$list" | sort -u); do
  echo "build unit $unit"
  if ! verilator --binary --timing --timescale "$timescale" $warnings -DFUNCTIONAL \
      --x-initial unique --x-assign unique -j 4 "${optimize[@]}" --Mdir "$work/unit_$unit" --top-module "$unit" -o bench \
      -Irtl $models $(cat "tests/$unit/bench.f") > "$work/unit_${unit}_build.log" 2>&1; then
    tail -n 20 "$work/unit_${unit}_build.log"
    echo "FAIL build of unit $unit"
    exit 1
  fi
done

# one line per run: "top NAME PLUSARGS" or "unit BENCH NAME PLUSARGS"
grep -E '^(top|unit) ' "$list" | grep -E -- "${only:-.}" > "$work/runs.txt"
if [ ! -s "$work/runs.txt" ]; then
  echo "FAIL no run in $list"
  exit 1
fi

run_one() {
  local kind=$1 name binary
  shift
  if [ "$kind" = unit ]; then
    binary="$work/unit_$1/bench"
    shift
  else
    binary="$work/top/bench"
  fi
  name=$1
  shift
  local start=$SECONDS
  timeout 1200 "$binary" +verilator+quiet "$@" > "$work/$name.log" 2>&1
  echo "exit $? after $((SECONDS - start)) s" > "$work/$name.exit"
}
export -f run_one
export work

start=$SECONDS
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$work/runs.txt"

# a run passes when its last line is BENCH PASS, with no BENCH FAIL or error;
# Verilator's own notice of the $finish that ends the run is not the bench's
status=0
passed=0
failed=0
while read -r kind first second _; do
  name=$first
  [ "$kind" = unit ] && name=$second
  log="$work/$name.log"
  last=$(grep -v -e '^$' -e '^- [^ ]*:[0-9]*: Verilog \$finish$' "$log" 2> /dev/null | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
    echo "pass  $name ($(cat "$work/$name.exit"))"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($(cat "$work/$name.exit" 2> /dev/null || echo 'no exit')): $(grep -m1 -E 'BENCH FAIL|%Error|Assertion' "$log" || echo "last line: $last")"
    failed=$((failed + 1))
    status=1
  fi
done < "$work/runs.txt"
echo "runs took $((SECONDS - start)) s at $jobs at a time"
echo "$passed passed, $failed failed"
exit $status
