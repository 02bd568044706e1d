#!/usr/bin/env bash
# Four-state reset check of ssu_top in Icarus
# Usage: check_reset_x.sh [--out DIR] [RTL files]; with no files, every file under rtl/
set -uo pipefail

out=build/checks/reset_x
if [[ ${1:-} == --out ]]; then
    out=$2
    shift 2
fi

if [[ $# -gt 0 ]]; then
    rtl=("$@")
else
    rtl=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
fi
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# Compile
# Icarus warns at length about constant selects in always_comb and the kit's ifnone paths.
# Those lines are kept in the log and only errors are shown.
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s ssu_xcheck_tb tests/xcheck/ssu_xcheck_tb.sv \
        "${rtl[@]}" model/macros/*.sv "$cell_models" > "$out/compile.log" 2>&1; then
    grep -v -e 'ifnone' -e 'constant selects' "$out/compile.log" | head -20
    echo "check_reset_x: FAIL (compile, see $out/compile.log)"
    exit 1
fi

# Simulate
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
grep '^XCHECK' "$out/sim.log" | head -12
if grep -q '^XCHECK FAIL' "$out/sim.log" || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
    echo "check_reset_x: FAIL (see $out/sim.log)"
    exit 1
fi
echo "check_reset_x: pass (${#rtl[@]} RTL files)"
