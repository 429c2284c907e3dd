#!/usr/bin/env bash
# Top-level testbench runner
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
BUILD=${BENCH_BUILD:-$ROOT/build/bench}

# Case folder, tests/cases unless given
CASES=tests/cases
if [ "${1:-}" = "--cases" ]; then
  if [ $# -lt 2 ]; then
    echo "run_bench: FAIL, --cases needs a folder"
    exit 1
  fi
  CASES=$2
  shift 2
fi

# Runs named in design.json, unless given
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(a.split("=", 1)[1].split()[0] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# RTL file list, from design.json where it exists
if [ -f design.json ]; then
  mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  mapfile -t RTL < <(echo rtl/acq_pkg.sv; find rtl -name '*.sv' ! -name acq_pkg.sv | sort)
fi

# The package must have the delay count of the cases, and a bench that
# cannot move its case folder reads only tests/cases
PACKAGE=$(printf '%s\n' "${RTL[@]}" | grep -m 1 '\(^\|/\)acq_pkg\.sv$')
if ! python3 tests/num_delays.py --label run_bench --package "${PACKAGE:-rtl/acq_pkg.sv}" --cases "$CASES"; then
  echo "run_bench: FAIL, the package and the cases in $CASES differ in their delay count"
  exit 1
fi
CASE_PLUSARGS=()
if [ "$(realpath "$CASES")" != "$(realpath tests/cases)" ]; then
  if ! grep -q '"cases=%s"' tb/wareham_acq_tb.sv; then
    echo "run_bench: FAIL, the bench reads only tests/cases, not $CASES"
    exit 1
  fi
  CASE_PLUSARGS=("+cases=$CASES")
fi

# kit cell and SRAM models, with the PDK path expanded
mkdir -p "$BUILD"
if [ ! -f tests/models/kit_cells.f ]; then
  echo "run_bench: tests/models/kit_cells.f is missing"
  exit 1
fi
envsubst < tests/models/kit_cells.f > "$BUILD/kit_cells.f"

echo "run_bench: building the testbench in $BUILD"
if ! verilator --binary --timing -j 4 --top-module wareham_acq_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -Itb \
    --Mdir "$BUILD/obj" -o wareham_acq_tb \
    -f "$BUILD/kit_cells.f" "${RTL[@]}" tb/wareham_acq_tb.sv > "$BUILD/build.log" 2>&1; then
  tail -n 30 "$BUILD/build.log"
  echo "run_bench: build failed"
  exit 1
fi

# every run from the project root, as sign-off runs them
passed=0
failed=0
for run in "${RUNS[@]}"; do
  log="$BUILD/$run.log"
  start=$(date +%s.%N)
  "$BUILD/obj/wareham_acq_tb" +test="$run" "${CASE_PLUSARGS[@]}" +verilator+rand+reset+2 +verilator+seed+7 \
    +period_ns=8.6957 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    printf "%-14s PASS  %6.1f s\n" "$run" "$seconds"
    passed=$((passed + 1))
  else
    printf "%-14s FAIL  %6.1f s  %s\n" "$run" "$seconds" "$(grep -m 1 -e "BENCH FAIL" -e "%Error" "$log")"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" || true
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
