#!/usr/bin/env bash
# proves that writing the read buffer's low memory on the falling edge changes no
# output of rxmd_rbuf; "run.sh address" proves a change that must fail instead.
# Run from anywhere, JOBS sets the number of proofs run at once.
set -euo pipefail
cd "$(dirname "$0")/../.."

change=${1:-edge}
jobs=${JOBS:-1}
here=tests/rbuf_write_edge
work=build/tests/rbuf_write_edge/$change
rm -rf "$work"
mkdir -p "$work"

for tool in sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done

# the changed copy, its modules renamed so that both copies stand in one design
sed -e 's/\brxmd_rbuf_ram\b/rxmd_rbuf_ram_gate/' rtl/rxmd_rbuf_ram.v > "$work/gate_ram.v"
sed -e 's/\brxmd_rbuf_ram\b/rxmd_rbuf_ram_gate/; s/^module rxmd_rbuf\b/module rxmd_rbuf_gate/' \
  rtl/rxmd_rbuf.v > "$work/gate_rbuf.v"
case "$change" in
  edge)
    # wclk of u_rbuf_lo, the first wclk in the file
    sed -i '0,/\.wclk      (clk),/s//.wclk      (~clk),/' "$work/gate_ram.v" ;;
  address)
    sed -i '0,/\.waddr_in  (write_address),/s//.waddr_in  (write_address ^ 7'"'"'d1),/' "$work/gate_ram.v" ;;
  *)
    echo "FAIL unknown change $change"; exit 1 ;;
esac
if cmp -s rtl/rxmd_rbuf_ram.v <(sed -e 's/rxmd_rbuf_ram_gate/rxmd_rbuf_ram/' "$work/gate_ram.v"); then
  echo "FAIL the change $change did not apply to rtl/rxmd_rbuf_ram.v"
  exit 1
fi
grep -q "rxmd_rbuf_ram_gate u_ram" "$work/gate_rbuf.v" || { echo "FAIL gate_rbuf.v does not use the changed memory"; exit 1; }

# one proof for each eight bits of {ll_flag, ll_data}, so that each keeps
# only its own memory columns
root=$(pwd)
for first in $(seq 0 8 96); do
  cat > "$work/bits$first.sby" << SBY
[options]
mode prove
depth 1
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top rbuf_write_edge --single-unit --ignore-timing -G FIRST=$first rtl/macros/fakeregfile_128x64.v rtl/rxmd_rbuf_ram.v rtl/rxmd_rbuf.v gate_ram.v gate_rbuf.v rbuf_write_edge.sv
read_verilog -formal environment.sv
prep -top environment
flatten
zinit -all
memory_map
opt -fast
splitcells
opt_clean

[files]
rtl/macros/fakeregfile_128x64.v $root/rtl/macros/fakeregfile_128x64.v
rtl/rxmd_rbuf_ram.v $root/rtl/rxmd_rbuf_ram.v
rtl/rxmd_rbuf.v $root/rtl/rxmd_rbuf.v
$root/$work/gate_ram.v
$root/$work/gate_rbuf.v
$root/$here/rbuf_write_edge.sv
$root/$here/environment.sv
SBY
done

status=0
seq 0 8 96 | xargs -P "$jobs" -I{} sh -c "timeout 1800 sby -f $work/bits{}.sby > $work/bits{}.log 2>&1 || true"
for first in $(seq 0 8 96); do
  if grep -q "DONE (PASS" "$work/bits$first.log" && grep -q "successful proof by k-induction" "$work/bits$first.log"; then
    echo "bits $first to $((first + 7)): proved"
  else
    echo "bits $first to $((first + 7)): FAIL, $(grep -m1 -E 'DONE|ERROR|failed assertion' "$work/bits$first.log" || echo 'no result')"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "PASS change $change: every output of rxmd_rbuf equals the design's"
else
  echo "FAIL change $change: the proof does not close"
fi
exit $status
