#!/usr/bin/env bash
# shift test of every scan chain of a final netlist; run from the repository root
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

level=${1:-}
results=build/orfs/results/asap7
case "$level" in
  lane)
    lane_netlist=${2:-$results/rxmd_lane/base/6_final.v}
    netlists=("$lane_netlist")
    top=rxmd_lane
    # in shift mode the top's clock mux drives scan_clk onto the lane's core_clk
    follow=(--follow core_clk)
    ;;
  top)
    top_netlist=${2:-$results/rxmd_top/base/6_final.v}
    lane_netlist=${3:-$results/rxmd_lane/base/6_final.v}
    netlists=("$lane_netlist" "$top_netlist" rtl/macros/*.v)
    top=rxmd_top
    follow=()
    ;;
  *)
    fail "usage: scripts/scan_shift.sh lane [lane netlist] | top [top netlist [lane netlist]]"
    ;;
esac

simulator=${SCAN_SHIFT_SIM:-verilator}
work=$(realpath -m "${SCAN_SHIFT_WORK:-build/tb/scan_shift/$level}")
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

case "$simulator" in
  verilator) tools=(python3 verilator) ;;
  icarus) tools=(python3 iverilog vvp) ;;
  *) fail "unknown simulator $simulator, verilator or icarus" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "no netlist $file"
done
mkdir -p "$work"
start=$SECONDS

# cell models from the slow Liberty files of the three threshold flavours
libraries=()
for group in AO OA SIMPLE INVBUF SEQ; do
  for flavour in RVT LVT SLVT; do
    found=$(ls "$library"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$found" ] || fail "no $group $flavour Liberty file in $library"
    libraries+=("$found")
  done
done
python3 tb/scan/liberty_models.py --output "$work/cells.v" \
  --empty TAPCELL_ASAP7_75t_R --empty TAPCELL_ASAP7_75t_L --empty TAPCELL_ASAP7_75t_SL \
  "${libraries[@]}" || fail "cell models"

# chains traced in the netlist, pattern and testbench
python3 tb/scan/scan_shift.py prepare --top "$top" --work "$work" "${follow[@]}" \
  "$work/cells.v" "${netlists[@]}" || exit 1

rm -f "$work/capture.txt"
case "$simulator" in
  verilator)
    # The lane is built once as its own block at the top. Its build races with the top's own build
    # under a parallel make, so the top is built one job at a time. The simulation is short, so the
    # C++ is compiled without optimization to save most of the build time.
    options=(-j 2)
    if [ "$level" = top ]; then
      printf '`verilator_config\nhier_block -module "rxmd_lane"\n' > "$work/lane_block.vlt"
      options=(-j 1 --hierarchical "$work/lane_block.vlt")
    fi
    rm -rf "$work/obj"
    verilator --binary --threads 1 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --Mdir "$work/obj" -o scan_shift \
      -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' "${options[@]}" \
      "$work/scan_shift_tb.v" "$work/cells.v" "${netlists[@]}" > "$work/build.log" 2>&1 \
      || fail "Verilator build, see $work/build.log"
    timeout 1800 "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 > "$work/simulation.log" 2>&1 \
      || fail "simulation, see $work/simulation.log"
    ;;
  icarus)
    iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb \
      "$work/scan_shift_tb.v" "$work/cells.v" "${netlists[@]}" > "$work/build.log" 2>&1 \
      || fail "Icarus build, see $work/build.log"
    timeout 7200 vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1 \
      || fail "simulation, see $work/simulation.log"
    ;;
esac

python3 tb/scan/scan_shift.py check --work "$work" || exit 1
echo "scan shift: $level netlist, $simulator, $((SECONDS - start)) s"
