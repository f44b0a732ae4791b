#!/usr/bin/env bash
# four-state check of rxmd_top from time zero; run from the repository root
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb/xprop
mkdir -p "$build"

iverilog -g2012 -o "$build/rxmd_xprop" -s rxmd_xprop_tb -I rtl \
  rtl/*.v rtl/macros/*.v tb/cells/*.v tb/rxmd_xprop_tb.v

status=0
for case in "" "+late_rclk5" "$@"; do
  name=${case:-all_clocks}
  vvp -n "$build/rxmd_xprop" $case > "$build/${name#+}.log" 2>&1 || true
  result=$(tail -n 5 "$build/${name#+}.log" | grep -E '^(PASS|FAIL)' || echo "FAIL no result")
  echo "xprop ${name#+}: $result"
  case "$result" in
    PASS*) ;;
    *) status=1 ;;
  esac
done
exit $status
