#!/usr/bin/env bash
# Landing checks: function and coverage at both levels, the lane through placement, early sign-off and our own checks
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step: its name, then the command. The log keeps everything, the console the last lines,
# and a status file the verdict, so that steps can run side by side.
step() {
  local name=$1
  shift
  local log="$LOGS/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo pass > "$LOGS/$name.status"
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    echo fail > "$LOGS/$name.status"
    echo "ci: FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|figures:|SIGNOFF)' "$log" | sed "s/^/    $name: /" || true
}

# signoff exits 0 for PASS, OPEN and PARTIAL, 1 for FAIL and 2 for a configuration it cannot read
step kit make kit

step function_top signoff run signoff/ssu_top.toml --only lock,design,bench,mutants -j 5 --out build/signoff/ci_top &
step function_lane signoff run signoff/ssu_lane.toml --only lock,design,bench,mutants -j 5 --out build/signoff/ci_lane &
step place_lane make place-lane NUM_CORES=4 &
step synth_top make synth-top NUM_CORES=1
wait

step coverage_top signoff run signoff/ssu_top.toml --only lock,coverage -j 8 --out build/signoff/ci_top_coverage
step coverage_lane signoff run signoff/ssu_lane.toml --only lock,coverage -j 8 --out build/signoff/ci_lane_coverage
step early_lane signoff run signoff/ssu_lane.toml --early build/ssu_lane/5_place.odb -j 8 --out build/signoff/ci_lane_early
step lane_views make lane-views LANE_VIEW_DB=build/ssu_lane/5_place.odb LANE_VIEW_SPEF= NUM_CORES=4
step early_top signoff run signoff/ssu_top.toml --early build/ssu_top/1_synth.v -j 8 --out build/signoff/ci_top_early
step floorplan_lane make check-floorplan-lane
step floorplan_lane_bad make check-floorplan-lane-bad
step no_256x128 make check-256x128
step no_256x128_bad make check-256x128-bad
step reset_x make check-reset-x
step reset_x_bad make check-reset-x-bad
step scan_lane make check-scan-lane
step scan_lane_bad make check-scan-lane-bad
step slvt_bad make check-slvt-bad
step ir_sum_bad make check-ir-sum-bad

passed=$(grep -l pass "$LOGS"/*.status | wc -l)
failed=$(grep -l fail "$LOGS"/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
