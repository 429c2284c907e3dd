#!/usr/bin/env bash
# Scan shift through every chain

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}

# Take the source tree that the netlists were built from, the checkout by default
source_tree=.
if [[ ${1:-} == --source ]]; then
  source_tree=${2:?give the source tree after --source}
  shift 2
fi

# Pick the netlists: a level name alone, or the top and its netlists
top=${1:?give acq_channel, wareham_acq, or TOP NETLIST...}
shift
if [[ $# -gt 0 ]]; then
  netlists=("$@")
elif [[ $top == wareham_acq ]]; then
  netlists=("$build/wareham_acq/final.v" "$build/acq_channel/final.v")
else
  netlists=("$build/$top/final.v")
fi
work=$build/scan_shift/$top
mkdir -p "$work"
log=$work/scan_shift.log

# The partition netlist must have the source tree's delay count
netlist_options=()
for netlist in "${netlists[@]}"; do
  netlist_options+=(--netlist "$netlist")
done
if ! python3 tests/num_delays.py --label scan_shift --package "$source_tree/rtl/acq_pkg.sv" "${netlist_options[@]}"; then
  echo "scan_shift: FAIL, $top: the netlists do not have the delay count of $source_tree"
  exit 1
fi

# Trace the chains and write the bench
# SCAN_USED_SPARES names the list of spare cells that a metal-only change uses, if there is one.
spare_options=()
if [[ -n ${SCAN_USED_SPARES:-} ]]; then
  spare_options=(--used-spares "$SCAN_USED_SPARES")
fi
if ! python3 tests/scan_shift/make_bench.py --top "$top" "${netlist_options[@]}" "${spare_options[@]}" --out "$(realpath "$work")" | tee "$work/chains.txt"; then
  echo "scan_shift: FAIL, the chains of $top do not pass the generator's checks"
  exit 1
fi

# Shift in the simulator
set +e
poppy sim -f "$work/sources.f" --top scan_shift_tb --timescale 1ns/1ps \
  --threads 4 --build-threads 4 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

if [[ $status -eq 0 ]] && grep -q '^scan_shift: PASS' "$log"; then
  echo "scan_shift: PASS, $top (log $log)"
  exit 0
fi
echo "scan_shift: FAIL, $top, simulator exit $status (log $log)"
exit 1
