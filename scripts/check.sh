#!/usr/bin/env bash
# Runs every check that CI holds the project to, and counts them.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# STEP RUNNER
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# FUNCTION
# The function checks of both levels, mutants included, take most of the
# run, so they go on in the background beside the layout steps.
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
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

background=()
background_step lane_function signoff run signoff/rlc_lane.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_lane_function
background_step top_function signoff run signoff/rlc_array.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_top_function

# PROTOCOL MODELS
# The models and their negative runs, each a verifier that rumur writes in C.
background_step protocol_models make model THREADS=3 WORK="$PWD/build/ci/murphi_work"

# SURVIVOR PROOFS
background_step survivor_proofs make survivor-proofs

# LANE THROUGH PLACEMENT
step lane_place make lane-place
step lane_floorplan_check make lane-check
step lane_floorplan_check_bad_input make lane-check-bad
step lane_equivalence make lane-equivalence
step lane_equivalence_bad_input make lane-equivalence-bad
step lane_early make lane-early

# TOP
step lane_views make lane-views
step top_early make top-early
step top_equivalence make top-rtl-equivalence
step top_equivalence_bad_input make top-rtl-equivalence-bad

# PROJECT CHECKS
# The target measurements need the routed levels, which CI does not build, so
# only their failure on bad inputs runs here. The reset check runs on the RTL.
step targets_bad_input make targets-bad

# The lane is signed off in the top's testbench, so both run the same entries.
bench_lists_bad() {
  python3 -c "import json, sys; design = json.load(open('designs/rlc_lane.json')); \
design['bench']['plusargs'] = design['bench']['plusargs'][:-1]; json.dump(design, sys.stdout)" > "$LOGS/bench_lists_bad.json"
  if python3 scripts/bench_lists.py design.json "$LOGS/bench_lists_bad.json"; then
    echo "bench lists: passed a lane list with one entry dropped"
    return 1
  fi
  echo "bench lists: failed on a lane list with one entry dropped, as it must"
}
step bench_lists python3 scripts/bench_lists.py design.json designs/rlc_lane.json
step bench_lists_bad_input bench_lists_bad
step reset_x make reset-x
step reset_x_bad_input make reset-x-broken

collect

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
