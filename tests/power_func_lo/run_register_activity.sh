#!/usr/bin/env bash
# Register group activity on the workload's RTL

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: run_register_activity.sh SOURCE_TREE TOP_NETLIST CHANNEL_NETLIST WORK TABLE RELEASE"
source_tree=$(realpath "${1:?$usage}")
top_netlist=$(realpath "${2:?$usage}")
channel_netlist=$(realpath "${3:?$usage}")
mkdir -p "${4:?$usage}"
work=$(realpath "$4")
table=$(realpath "${5:?$usage}")
release=${6:?$usage}
threads=${POWER_THREADS:-4}

# Write the counting top from the netlists' registers
python3 "$root/tests/power_func_lo/register_activity.py" monitor --top-netlist "$top_netlist" \
  --channel-netlist "$channel_netlist" --out "$work/register_activity_tb.sv" --groups "$work/groups.json"

# Build the RTL with the bench, the func_lo wrapper and the counting top
envsubst < "$root/tests/models/kit_cells.f" > "$work/kit_cells.f"
cd "$source_tree"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
echo "register_activity: building in $work/obj (log $work/build.log)"
if ! verilator --binary --timing -j "$threads" --top-module register_activity_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-assign unique --x-initial unique -Itb \
    --Mdir "$work/obj" -o register_activity_tb \
    -f "$work/kit_cells.f" "${rtl[@]}" tb/wareham_acq_tb.sv "$root/tests/power_func_lo/power_func_lo_tb.sv" \
    "$work/register_activity_tb.sv" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "register_activity: FAIL, build"
  exit 1
fi

# Run the workload and count
log=$work/workload.log
echo "register_activity: running the workload, log $log"
set +e
"$work/obj/register_activity_tb" +test=workload +verilator+rand+reset+2 +verilator+seed+7 +watchdog_us=10000 > "$log" 2>&1
status=$?
set -e
grep -e '^power_func_lo' -e 'BENCH' "$log" || true
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
  echo "register_activity: FAIL, the workload did not pass (exit $status, log $log)"
  exit 1
fi

python3 "$root/tests/power_func_lo/register_activity.py" table --groups "$work/groups.json" --log "$log" --out "$table" \
  --source "the workload run of $release on its RTL, under tests/power_func_lo/power_func_lo_tb.sv, with the register names of its final netlists"
