#!/usr/bin/env bash
# Runs every bench entry of design.json at seeds FIRST to LAST in a Verilator build of the testbench.
# Usage: scripts/bench_sweep.sh OUT_DIR [FIRST LAST [JOBS]]
# BENCH_EXTRA adds plusargs to every run, for example +watchdog=100 as a bad input that every run must fail.
# SWEEP_LONG=0 leaves out the long runs of tb/sweep_entries.txt.
set -u
cd "$(dirname "$0")/.."

OUT=${1:?output folder}
FIRST=${2:-1}
LAST=${3:-16}
JOBS=${4:-4}
mkdir -p "$OUT"

# BUILD
if [ ! -x "$OUT/obj/bench" ]; then
  scripts/bench_build.sh "$OUT/obj" . "$JOBS" || { echo "SWEEP FAIL: build"; exit 1; }
fi

# ENTRIES
# Each entry of the sign-off list, with the random start seed set to the run's seed where the entry names one.
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$OUT/entries.txt"
# Runs too long for the sign-off's time budget are listed in tb/sweep_entries.txt and run here only,
# unless SWEEP_LONG=0.
if [ -f tb/sweep_entries.txt ] && [ "${SWEEP_LONG:-1}" != 0 ]; then
  grep -v '^#' tb/sweep_entries.txt | grep . >> "$OUT/entries.txt"
fi
count=$(grep -c . "$OUT/entries.txt")
[ "$count" -gt 0 ] || { echo "SWEEP FAIL: no bench entries in design.json"; exit 1; }

run_one() {
  local index=$1 seed=$2
  local entry args name status last
  entry=$(sed -n "${index}p" "$OUT/entries.txt")
  args=${entry//+verilator+seed+7/+verilator+seed+$seed}
  name=$(echo "${entry%% *}" | sed 's/^+test=//')_$seed
  timeout "${SWEEP_TIMEOUT:-600}" "$OUT/obj/bench" +verilator+seed+"$seed" $args +seed="$seed" +period_ns=1 ${BENCH_EXTRA:-} \
    > "$OUT/$name.log" 2>&1
  status=$?
  # Verilator's own report lines start with "- " and follow the bench's last line.
  last=$(grep -v '^- ' "$OUT/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$OUT/$name.log"; then
    echo "pass $name"
  else
    echo "FAIL $name (exit $status): $last"
  fi
}
export -f run_one
export OUT BENCH_EXTRA

# RUNS
for seed in $(seq "$FIRST" "$LAST"); do
  for index in $(seq 1 "$count"); do
    echo "$index $seed"
  done
done | xargs -P "$JOBS" -L 1 bash -c 'run_one "$0" "$1"' > "$OUT/results.txt"

passed=$(grep -c '^pass ' "$OUT/results.txt")
failed=$(grep -c '^FAIL ' "$OUT/results.txt")
expected=$(( count * (LAST - FIRST + 1) ))
grep '^FAIL ' "$OUT/results.txt"
echo "$passed passed, $failed failed, of $expected runs"
if [ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]; then
  echo "SWEEP PASS"
else
  echo "SWEEP FAIL"
  exit 1
fi
