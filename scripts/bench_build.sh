#!/usr/bin/env bash
# Builds the testbench with Verilator and the sign-off's options into OBJ_DIR/bench.
# The generated code is compiled without optimization: at -O1 the compiler spends more than ten
# minutes on the testbench's largest file, and unoptimized runs are short enough (workload 2.0 s).
# Usage: scripts/bench_build.sh OBJ_DIR [SOURCE_ROOT [JOBS]]
# SOURCE_ROOT is a copy of the repository (a fault's patched copy, for example); default the checkout.
set -u
OBJ=$(realpath -m "${1:?object folder}")
ROOT=$(realpath "${2:-$(dirname "$0")/..}")
JOBS=${3:-4}
mkdir -p "$OBJ"
cd "$ROOT"

verilator --binary -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --output-groups 3 --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j "$JOBS" \
  --Mdir "$OBJ" --top-module rlc_array_tb -o bench -Itb -Irtl \
  -f tb/rlc_array_tb.f > "$OBJ/build.log" 2>&1 || { tail -20 "$OBJ/build.log"; echo "BUILD FAIL"; exit 1; }
test -x "$OBJ/bench" || { echo "BUILD FAIL: no bench binary"; exit 1; }
