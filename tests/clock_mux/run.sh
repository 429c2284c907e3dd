#!/usr/bin/env bash
# Clock mux switch test

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/clock_mux}
seeds=${SEEDS:-"1 2 3"}
status=0

fail() {
  echo "run.sh: $1"
  status=1
}

# check the environment
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "run.sh: PDK_ROOT does not point at a kit with ihp-sg13g2"
  echo "FAIL"
  exit 1
fi
if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator not found"
  echo "FAIL"
  exit 1
fi
mkdir -p "$build"

rtl="$root/rtl/lib/sync_2ff.sv $root/rtl/lib/test_clock_mux.sv $root/rtl/lib/clock_mux.sv"
bad="$here/and_or_clock_mux.sv"
options="--binary --timing --assert --timescale 1ns/1ps -Wno-SPECIFYIGN --no-sched-zero-delay -j 4 --top-module tb"

# build the mux and the plain AND-OR mux
echo "run.sh: building clock_mux"
# shellcheck disable=SC2086
if ! verilator $options -Mdir "$build/good" -f "$root/tests/models/kit_cells.f" \
    $rtl "$here/clock_mux_tb.sv" > "$build/good.build.log" 2>&1; then
  tail -20 "$build/good.build.log"
  echo "FAIL"
  exit 1
fi

echo "run.sh: building the plain AND-OR mux"
# shellcheck disable=SC2086
if ! verilator $options -Mdir "$build/bad" +define+AND_OR_MUX "$bad" \
    "$here/clock_mux_tb.sv" > "$build/bad.build.log" 2>&1; then
  tail -20 "$build/bad.build.log"
  echo "FAIL"
  exit 1
fi

# switch test on the mux
for seed in $seeds; do
  log="$build/good.seed$seed.log"
  echo "run.sh: clock_mux, seed $seed"
  timeout 300 "$build/good/Vtb" "+verilator+seed+$seed" > "$log" 2>&1
  code=$?
  grep -E "^tb: (switch|reset|test|shortest|PASS|FAIL|ERROR)" "$log" | grep -v "^tb: switch [0-9]* to" || true
  if [ "$code" -ne 0 ] || ! grep -q "^tb: PASS" "$log"; then
    fail "clock_mux failed with seed $seed (exit $code), see $log"
  fi
done

# The runs below must fail. Each one shows that one check catches its fault.
expect_failure() {
  local name=$1
  local pattern=$2
  local binary=$3
  shift 3
  local log="$build/$name.log"
  echo "run.sh: $name, must fail"
  timeout 300 "$binary" "+verilator+seed+1" "$@" > "$log" 2>&1
  local code=$?
  grep -E "ERROR|Assertion failed" "$log" | head -2
  if [ "$code" -eq 0 ] || ! grep -q "$pattern" "$log"; then
    fail "$name was not caught (exit $code), see $log"
  fi
}

expect_failure "and_or_mux" "phase of .* is under 4.3 ns" "$build/bad/Vtb"
expect_failure "short_sys_phase" "Assertion failed in tb.dut.min_phase" "$build/good/Vtb" "+sys_half_ps=4200"
expect_failure "uso_stopped" "uso_active is 0" "$build/good/Vtb" "+uso_stopped"
expect_failure "early_window" "clk_core does not follow" "$build/good/Vtb" "+settle_ns=20"

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
