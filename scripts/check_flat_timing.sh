#!/usr/bin/env bash
# Flat timing of ssu_top with its lanes in OpenSTA, one mode and one corner
# Usage: check_flat_timing.sh [--sdc FILE] LANE_RUN TOP_RUN MODE CORNER OUT
#   LANE_RUN and TOP_RUN are whole signoff runs (layout/final.v, parasitics/SS.spef and FF.spef).
set -uo pipefail

sdc=""
if [[ ${1:-} == --sdc ]]; then
    sdc=$2
    shift 2
fi
if [[ $# -ne 5 ]]; then
    echo "usage: check_flat_timing.sh [--sdc FILE] LANE_RUN TOP_RUN MODE CORNER OUT"
    exit 2
fi
mode=$3
corner=$4
out=$5
sdc=${sdc:-constraints/ssu_top.$mode.sdc}
log=$out/${mode}_$corner.log
mkdir -p "$out"
rm -f "$out/${mode}_$corner.rpt"

FLAT_LANE_RUN=$1 FLAT_TOP_RUN=$2 FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc \
    FLAT_KIT=${FLAT_KIT:-build/kit/asap7} FLAT_REPORT=$out/${mode}_$corner.rpt \
    timeout 3600 sta -no_splash -exit scripts/check_flat_timing.tcl > "$log" 2>&1
status=$?

# sta stops on a Tcl error without a verdict line
if ! grep '^check_flat_timing: ' "$log"; then
    grep -E '^Error' "$log" | head -5
    echo "check_flat_timing: FAIL $mode/$corner (no verdict, exit $status, see $log)"
    exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q '^check_flat_timing: pass' "$log"; then
    exit 1
fi
