#!/usr/bin/env bash
# Scan shift simulation of a placed lane or top netlist in Icarus
# Usage: check_scan_shift.sh [--swap CHAIN] ODB OUT
set -uo pipefail

swap=""
if [[ ${1:-} == --swap ]]; then
    swap=$2
    shift 2
fi
odb=$1
out=$2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
mkdir -p "$out"

if [[ ! -f $odb ]]; then
    echo "check_scan_shift: FAIL ($odb does not exist)"
    exit 1
fi

# Netlist and chain trace
if ! SCAN_ODB=$odb SCAN_OUT=$out SCAN_SWAP=$swap openroad -exit -no_init -threads 1 \
        scripts/check_scan_shift.tcl > "$out/trace.log" 2>&1 \
        || ! grep -q '^check_scan_shift: .* scan flops on the chains' "$out/trace.log"; then
    grep -E 'check_scan_shift|ERROR|Error' "$out/trace.log" | head -20
    echo "check_scan_shift: FAIL (trace, see $out/trace.log)"
    exit 1
fi
grep '^check_scan_shift' "$out/trace.log"

# Bench and macro models by level
# At the top the lanes are black boxes, so only the top's own chains shift.
design=$(sed -n 's/^check_scan_shift: design //p' "$out/trace.log")
case $design in
    ssu_lane)
        bench=ssu_lane_scan_tb
        sources=(tests/xcheck/ssu_lane_scan_tb.sv model/macros/fakeram_256x64.sv model/macros/fakeram7_64x256.sv)
        ;;
    ssu_top)
        bench=ssu_top_scan_tb
        sources=(tests/xcheck/ssu_top_scan_tb.sv model/macros/fakeregfile_128x64.sv "$out/blackboxes.v")
        ;;
    *)
        echo "check_scan_shift: FAIL (no bench for design '$design')"
        exit 1
        ;;
esac

# Cell models
# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have the same
# function, so their models are the RVT ones under the other suffix.
# The models have no delays, so a flop behind more clock buffers than its neighbour on the chain
# took the neighbour's new value in the same edge, and two chains of the top lost a bit (record
# r17). Every flop and latch output therefore gets 50 ps, and the clock tree stays at zero delay.
rvt_models=("$kit_models"/asap7sc7p5t_*_RVT_TT_*.v "$kit_models/empty.v")
models=()
for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
        -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' \
        "${rvt_models[@]}" > "$out/cells_$flavour.v"
    if ! grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$out/cells_$flavour.v"; then
        echo "check_scan_shift: FAIL (no flop output delay set in the $flavour models)"
        exit 1
    fi
    models+=("$out/cells_$flavour.v")
done

# Chain lengths, and the inversion of each chain, since every SDFH hop inverts (QN only)
parameters=()
while read -r chain flops inverters; do
    parameters+=(-P "$bench.Length$chain=$flops" -P "$bench.Invert$chain=$(((flops + inverters) % 2))")
done < "$out/chains.txt"

# Compile and shift
if ! iverilog -g2012 -o "$out/scan.vvp" -s "$bench" "${parameters[@]}" "${sources[@]}" "$out/netlist.v" "${models[@]}" \
        > "$out/compile.log" 2>&1; then
    grep -v -e 'ifnone' -e 'constant selects' "$out/compile.log" | head -20
    echo "check_scan_shift: FAIL (compile, see $out/compile.log)"
    exit 1
fi
timeout 1200 vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1
grep '^SCAN' "$out/sim.log"
if grep -q '^SCAN FAIL' "$out/sim.log" || ! grep -q '^SCAN PASS' "$out/sim.log"; then
    echo "check_scan_shift: FAIL (see $out/sim.log)"
    exit 1
fi
echo "check_scan_shift: pass ($odb)"
