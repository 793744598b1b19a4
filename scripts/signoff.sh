#!/usr/bin/env bash
# Builds both levels from the checkout to GDS, signs each off and runs the project's own checks.
set -u
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
mkdir -p "$LOGS"
LANE_THREADS=${SIGNOFF_THREADS:-4}
# The top is read flat with its four lanes, so its sign-off runs on fewer threads to stay within memory.
TOP_THREADS=${SIGNOFF_TOP_THREADS:-3}
passed=()
failed=()

# STEP RUNNER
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

background=()
background_step() {
  local name=$1
  shift
  ( step "$name" "$@" > "$LOGS/$name.step" ) &
  background+=("$name:$!")
}

collect() {
  local entry
  for entry in "${background[@]}"; do
    local name=${entry%%:*}
    wait "${entry##*:}"
    cat "$LOGS/$name.step"
    if grep -q "^PASS $name" "$LOGS/$name.step"; then
      passed+=("$name")
    else
      failed+=("$name")
    fi
  done
  background=()
}

# LANE
# The views are read from the stage that exists when make starts, so they
# come in a call of their own after routing.
step lane_layout make lane-route
# The final lane's abstract must be that of the lane as routed before its
# functional ECO, whose pins the top was planned with.
step lane_views make lane-views lane-views-same-pins lane-abstract-check

# The top's layout needs only the lane's views, so it runs beside the lane's sign-off.
background_step lane_signoff signoff run signoff/rlc_lane.toml -j "$LANE_THREADS" --record --out build/signoff/rlc_lane
step top_layout make top-route
collect

# TOP
# Checks that read only the routed layouts, the lane's sign-off or the RTL run beside the top's sign-off.
background_step top_signoff signoff run signoff/rlc_array.toml -j "$TOP_THREADS" --record --out build/signoff/rlc_array

# PROJECT CHECKS
step scan_lane make scan-lane
step scan_top make scan-top
step reset_x make reset-x
step exceptions make exceptions
step lane_equivalence make lane-equivalence
step top_equivalence make top-rtl-equivalence
step top_routed_equivalence make top-routed-equivalence
step views make views-check
step model make model
collect

# The IR split and flat timing read the top's sign-off outputs (drop maps, netlist and parasitics).
step targets make targets
step flat_timing make flat-timing
step flat_clocks make flat-clocks

echo "${#passed[@]} passed, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
