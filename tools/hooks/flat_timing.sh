#!/usr/bin/env bash
# Flat timing across the hierarchy

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}

# Time each session in the router's timer, on four threads
export FLAT_TIMER="laypnr -no_init -no_splash -threads 4 -exit"

# Netlists and parasitics that sign-off extracted, unless options are given
if [[ $# -gt 0 ]]; then
  exec tclsh tests/flat_timing/run_flat_timing.tcl "$@"
fi
top=$build/signoff/wareham_acq
block=$build/signoff/acq_channel
exec tclsh tests/flat_timing/run_flat_timing.tcl \
  -top wareham_acq \
  -top_netlist "$top/layout/final.v" \
  -block_netlist "$block/layout/final.v" \
  -top_spef "slow=$top/parasitics/slow_1p08V_125C.spef" \
  -top_spef "fast=$top/parasitics/fast_1p32V_m40C.spef" \
  -block_spef "slow=$block/parasitics/slow_1p08V_125C.spef" \
  -block_spef "fast=$block/parasitics/fast_1p32V_m40C.spef" \
  -sdc func_hi=constraints/wareham_acq_func_hi.sdc \
  -sdc func_lo=constraints/wareham_acq_func_lo.sdc \
  -sdc scan_shift=constraints/wareham_acq_scan_shift.sdc \
  -sdc scan_capture=constraints/wareham_acq_scan_capture.sdc \
  -work "$build/flat_timing"
