#!/usr/bin/env bash
# proves that forcing the adaptation's clock gate open changes no output of
# rxmd_adapt while every reset lasts two edges with the shadow held over them;
# "run.sh before" proves a change that must fail instead. Run from anywhere.
set -euo pipefail
cd "$(dirname "$0")/../.."

change=${1:-gate}
here=tests/adapt_gate_open
work=build/tests/adapt_gate_open/$change
rm -rf "$work"
mkdir -p "$work"

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done

sed -e 's/^module rxmd_adapt\b/module rxmd_adapt_gate/' rtl/rxmd_adapt.v > "$work/gate_adapt.v"
case "$change" in
  gate)
    sed -i 's/    \.test_enable (scan_en),/    .test_enable (~scan_en),/' "$work/gate_adapt.v" ;;
  before)
    sed -i 's/      adapting_before <= adapting;/      adapting_before <= ~adapting;/' "$work/gate_adapt.v" ;;
  *)
    echo "FAIL unknown change $change"; exit 1 ;;
esac
if [ "$(diff rtl/rxmd_adapt.v "$work/gate_adapt.v" | grep -c '^>')" -ne 2 ]; then
  echo "FAIL the change $change did not apply to rtl/rxmd_adapt.v"
  exit 1
fi

root=$(pwd)
cat > "$work/proof.sby" << SBY
[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top adapt_gate_open --single-unit --ignore-timing ICGx1_ASAP7_75t_R.v rxmd_clock_gate.v rxmd_adapt.v gate_adapt.v adapt_gate_open.sv
read_verilog -formal environment.sv
prep -top environment

[files]
$root/tb/cells/ICGx1_ASAP7_75t_R.v
$root/rtl/rxmd_clock_gate.v
$root/rtl/rxmd_adapt.v
$root/$work/gate_adapt.v
$root/$here/adapt_gate_open.sv
$root/$here/environment.sv
SBY

timeout 3600 sby -f "$work/proof.sby" > "$work/proof.log" 2>&1 || true
if grep -q "DONE (PASS" "$work/proof.log" && grep -q "successful proof by k-induction" "$work/proof.log"; then
  echo "PASS change $change: matrix, taps, thresholds and live equal the design's"
else
  echo "FAIL change $change: the proof does not close, $(grep -m1 -E 'DONE|ERROR' "$work/proof.log" || echo 'no result')"
  grep -E "failed assertion|Assert failed" "$work/proof.log" | head -n 3
  exit 1
fi
