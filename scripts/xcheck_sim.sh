#!/usr/bin/env bash
# Four-state simulation of a rasterizer netlist after reset, in Icarus Verilog
set -euo pipefail

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}
trap 'fail "command at line $LINENO of xcheck_sim.sh stopped"' ERR

netlist=${1:-build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v}
work=${XCHECK_WORK:-build/xcheck}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [[ ! -f $netlist ]]; then
  fail "no netlist at $netlist"
fi
mkdir -p "$work"

# Functional cell models, with gates at no delay and flops and latches at 1 ns, so that every flop samples before
# any output changes, also behind a clock tree
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$work/xcheck.vvp" \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
  tb/rasterizer_tb_pkg.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tests/xcheck/xcheck_tb.sv "$netlist"

echo "netlist: $netlist"
status=0
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log" || status=$?
verdict=$(grep '^XCHECK PASS' "$work/xcheck.log" | tail -1 || true)
if [[ $status -ne 0 || -z $verdict ]]; then
  fail "the bench ended with status $status and no pass ($work/xcheck.log)"
fi
echo "$verdict"
