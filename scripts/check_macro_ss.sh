#!/usr/bin/env bash
# Paths into and out of the SRAM macros at SS, the macros timed at the kit's own slow-to-typical range
# Usage: check_macro_ss.sh [--derate EARLY LATE] LANE_RUN TOP_RUN MODE OUT
#   LANE_RUN and TOP_RUN are whole signoff runs, as for check_flat_timing.sh.
set -uo pipefail

early=""
late=""
if [[ ${1:-} == --derate ]]; then
    early=$2
    late=$3
    shift 3
fi
if [[ $# -ne 4 ]]; then
    echo "usage: check_macro_ss.sh [--derate EARLY LATE] LANE_RUN TOP_RUN MODE OUT"
    exit 2
fi
mode=$3
out=$4
kit=${FLAT_KIT:-build/kit/asap7}
mkdir -p "$out"
log=$out/${mode}_slow.log
rm -f "$out/${mode}_slow.rpt"

# The macros' typical views scaled by the lowest and highest ratio of the kit's RVT buffers and
# flip-flops, with the 5% on-chip variation of the constraints on top
if [[ -z $early ]]; then
    libs=$kit/lib/NLDM
    ratios=$(python3 scripts/kit_corner_ratio.py \
        --typical "$libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" "$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" \
        --slow "$libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
    status=$?
    echo "$ratios" | grep '^kit_corner_ratio' | tee "$out/ratio.txt"
    low=$(echo "$ratios" | sed -n 's/^KIT_RATIO_LOW=//p')
    high=$(echo "$ratios" | sed -n 's/^KIT_RATIO_HIGH=//p')
    if [[ $status -ne 0 || -z $low || -z $high ]]; then
        echo "check_macro_ss: FAIL $mode/slow (no kit ratio)"
        exit 1
    fi
    early=$(awk -v r="$low" 'BEGIN { printf "%.3f", r * 0.95 }')
    late=$(awk -v r="$high" 'BEGIN { printf "%.3f", r * 1.05 }')
fi

FLAT_LANE_RUN=$1 FLAT_TOP_RUN=$2 FLAT_MODE=$mode FLAT_CORNER=slow FLAT_SDC=constraints/ssu_top.$mode.sdc \
    FLAT_KIT=$kit FLAT_REPORT=$out/${mode}_slow.rpt FLAT_MACRO_EARLY=$early FLAT_MACRO_LATE=$late \
    timeout 3600 sta -no_splash -exit scripts/check_flat_timing.tcl > "$log" 2>&1
status=$?

if ! grep '^check_macro_ss: ' "$log"; then
    grep -E '^Error' "$log" | head -5
    echo "check_macro_ss: FAIL $mode/slow (no verdict, exit $status, see $log)"
    exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q '^check_macro_ss: pass' "$log"; then
    exit 1
fi
