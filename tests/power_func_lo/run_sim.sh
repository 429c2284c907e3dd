#!/usr/bin/env bash
# Workload activity at func_lo rates on the final netlists

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: run_sim.sh [--cases DIR] SOURCE_TREE TOP_NETLIST CHANNEL_NETLIST WORK"
cases=
if [[ ${1:-} == --cases ]]; then
  cases=$(realpath "${2:?$usage}")
  shift 2
fi
source_tree=$(realpath "${1:?$usage}")
top_netlist=$(realpath "${2:?$usage}")
channel_netlist=$(realpath "${3:?$usage}")
work=${4:?$usage}
threads=${POWER_THREADS:-4}
cases=${cases:-$source_tree/tests/cases}
for input in "$source_tree/tb/wareham_acq_tb.sv" "$source_tree/rtl/acq_pkg.sv" "$cases/sweeps.hex" \
    "$top_netlist" "$channel_netlist"; do
  if [[ ! -f $input ]]; then
    echo "power_func_lo: FAIL, $input is missing"
    exit 1
  fi
done
mkdir -p "$work"
work=$(realpath "$work")

# The package, the partition netlist and the cases must have one delay count
if ! python3 "$root/tests/num_delays.py" --label power_func_lo --package "$source_tree/rtl/acq_pkg.sv" \
    --netlist "$channel_netlist" --cases "$cases"; then
  echo "power_func_lo: FAIL, the delay counts differ, nothing simulated"
  exit 1
fi

# A bench that cannot move its case folder reads the tree's own
case_plusargs=()
if [[ $cases != "$source_tree/tests/cases" ]]; then
  if ! grep -q '"cases=%s"' "$source_tree/tb/wareham_acq_tb.sv"; then
    echo "power_func_lo: FAIL, the bench of $source_tree reads only its own tests/cases, not $cases"
    exit 1
  fi
  case_plusargs=("+cases=$cases")
fi

# Take the SRAM models from the kit's list, and write the standard cells' from their Liberty
grep -v sg13g2_stdcell "$root/tests/models/kit_cells.f" | envsubst > "$work/kit_cells.f"
if ! python3 "$root/tests/power_func_lo/cell_models.py" --out "$work/cells.v" \
    --liberty "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$top_netlist" "$channel_netlist"; then
  echo "power_func_lo: FAIL, no cell models"
  exit 1
fi

# Build the netlists under the bench and the wrapper, with SAIF tracing
echo "power_func_lo: building in $work/obj (log $work/build.log)"
cd "$source_tree"
if ! verilator --binary --timing -j "$threads" --top-module power_func_lo_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -Itb \
    --trace-saif --trace-underscore \
    --Mdir "$work/obj" -o power_func_lo_tb \
    -f "$work/kit_cells.f" "$work/cells.v" rtl/acq_pkg.sv "$channel_netlist" "$top_netlist" \
    tb/wareham_acq_tb.sv "$root/tests/power_func_lo/power_func_lo_tb.sv" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "power_func_lo: FAIL, build"
  exit 1
fi

# Run the workload from the source tree, which holds the bench's cases
log=$work/workload.log
saif=$work/workload_func_lo_run.saif
window_saif=$work/workload_func_lo.saif
rm -f "$saif" "$window_saif"
echo "power_func_lo: running the workload, log $log"
set +e
"$work/obj/power_func_lo_tb" +test=workload +verilator+rand+reset+2 +verilator+seed+7 \
  +watchdog_us=10000 +activity="$saif" "${case_plusargs[@]}" > "$log" 2>&1
status=$?
set -e
grep -e '^power_func_lo' -e '^FIGURE' -e 'BENCH' "$log" || true

if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
  echo "power_func_lo: FAIL, the workload did not pass (exit $status, log $log)"
  exit 1
fi
if [[ ! -s $saif ]] || ! grep -q 'DURATION' "$saif"; then
  echo "power_func_lo: FAIL, no activity in $saif"
  exit 1
fi

# Take the time before the window out of the SAIF
start_us=$(sed -n 's/^power_func_lo: activity of dut into .* from \([0-9.]*\) us$/\1/p' "$log")
if [[ -z $start_us ]] || ! python3 "$root/tests/power_func_lo/saif_window.py" "$saif" --printed-us "$start_us" --out "$window_saif"; then
  echo "power_func_lo: FAIL, the SAIF could not be cut to its window"
  exit 1
fi
echo "power_func_lo: PASS, activity in $window_saif"
