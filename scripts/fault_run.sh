#!/usr/bin/env bash
# Runs bench entries on a copy of the RTL with one fault patched in, and passes only when a run fails.
# Usage: scripts/fault_run.sh FAULT OUT_DIR 'ENTRY' [SEED ...]
# FAULT names tests/faults/FAULT.patch, a unified diff against the checkout (patch -p1).
# ENTRY holds the plusargs of one run, for example '+test=flush'.
set -u
cd "$(dirname "$0")/.."

FAULT=${1:?fault name}
OUT=$(realpath -m "${2:?output folder}")
ENTRY=${3:?plusargs of the run}
shift 3
SEEDS=${*:-1}
PATCH=tests/faults/$FAULT.patch
[ -f "$PATCH" ] || { echo "FAULT ERROR: no $PATCH"; exit 2; }

# PATCHED COPY
rm -rf "$OUT/src"
mkdir -p "$OUT/src"
cp -r rtl tb tests design.json "$OUT/src/"
patch -d "$OUT/src" -p1 --quiet --forward < "$PATCH" || { echo "FAULT ERROR: $PATCH does not apply"; exit 2; }
if diff -rq rtl "$OUT/src/rtl" > /dev/null && diff -rq tb "$OUT/src/tb" > /dev/null; then
  echo "FAULT ERROR: $PATCH changes nothing"
  exit 2
fi

# BUILD
scripts/bench_build.sh "$OUT/obj" "$OUT/src" 4 || { echo "FAULT ERROR: build"; exit 2; }

# RUNS
caught=0
for seed in $SEEDS; do
  log=$OUT/seed_$seed.log
  (cd "$OUT/src" && timeout 300 "$OUT/obj/bench" +verilator+seed+"$seed" $ENTRY +seed="$seed" +period_ns=1) > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "seed $seed: passes"
  else
    caught=$((caught + 1))
    echo "seed $seed: fails (exit $status): $(grep -m1 -i 'fail\|error' "$log" | cut -c1-160)"
  fi
done

if [ $caught -gt 0 ]; then
  echo "FAULT CAUGHT: $FAULT by '$ENTRY' at $caught of $(echo $SEEDS | wc -w) seeds"
else
  echo "FAULT MISSED: $FAULT by '$ENTRY'"
  exit 1
fi
