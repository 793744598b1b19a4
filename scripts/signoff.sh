#!/usr/bin/env bash
# Builds both levels from the checkout to GDS, signs each off and runs the project's own target checks.
set -u
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
mkdir -p "$LOGS"
LANE_THREADS=${SIGNOFF_THREADS:-4}
# The top is read flat with its four lanes, so its sign-off runs on fewer threads to stay within memory.
TOP_THREADS=${SIGNOFF_TOP_THREADS:-2}
passed=()
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed+=("$name")
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -8 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# LANE
step lane_layout make lane-route lane-views lane-handoff
step lane_signoff signoff run signoff/rlc_lane.toml -j "$LANE_THREADS" --out build/signoff/rlc_lane

# TOP
step top_layout make top-route top-handoff
step top_signoff signoff run signoff/rlc_array.toml -j "$TOP_THREADS" --out build/signoff/rlc_array

# PROJECT CHECKS
step targets make targets
step flat_timing make flat-timing
step flat_clocks make flat-clocks
step scan_lane make scan-lane
step scan_top make scan-top

echo "${#passed[@]} passed, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
