#!/usr/bin/env bash
# Scan shift simulation of a stitched rasterizer netlist through every chain, in Icarus Verilog
set -euo pipefail

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}
trap 'fail "command at line $LINENO of scan_shift_sim.sh stopped"' ERR

design=${1:-build/flow/results/sky130hd/rasterizer/base/3_place.odb}
chains=${2:-$(dirname "$design")/scan_chains.txt}
work=${SCAN_WORK:-build/scan/sim}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in "$design" "$chains"; do
  if [[ ! -f $file ]]; then
    fail "no file at $file"
  fi
done
mkdir -p "$work"

# Longest chain against the specification's 1,600 flops, open while its key stands in the pending list
limit=${SCAN_CHAIN_LIMIT:-1600}
pending=${SCAN_PENDING:-signoff/pending}
open=
longest=$(awk '!/^#/ && NF >= 3 && $3 > max {max = $3} END {print max + 0}' "$chains")
if (( longest > limit )); then
  if grep -q '^scan_chain_length[[:space:]]' "$pending" 2>/dev/null; then
    echo "OPEN  longest chain $longest flops against $limit (scan_chain_length is pending)"
    open=scan_chain_length
  else
    fail "longest chain $longest flops against $limit"
  fi
fi

# A database is written out as a netlist first
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$work/$(basename "$design" .odb).v
  echo "read_db $design
write_verilog $netlist" | openroad -no_init -no_splash -threads 2 -exit >"$work/write_verilog.log" 2>&1 ||
    fail "cannot write a netlist from $design"
fi

# Functional cell models, with gates at no delay and flops and latches at 1 ns, so that every flop samples before
# any output changes, also behind a clock tree
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  tb/rasterizer_tb_pkg.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tests/scan/scan_shift_tb.sv "$netlist"

echo "netlist: $netlist"
echo "chains: $chains"
status=0
vvp -n "$work/scan_shift.vvp" "+chains=$chains" | tee "$work/scan_shift.log" || status=$?
verdict=$(grep '^SCAN PASS' "$work/scan_shift.log" | tail -1 || true)
if [[ $status -ne 0 || -z $verdict ]]; then
  fail "the bench ended with status $status and no pass ($work/scan_shift.log)"
fi
if [[ -n $open ]]; then
  echo "SCAN OPEN: $open"
else
  echo "$verdict"
fi
