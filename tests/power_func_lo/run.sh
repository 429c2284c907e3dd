#!/usr/bin/env bash
# Workload power in func_lo

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
usage="usage: run.sh [--cases DIR] SOURCE_TREE TOP_LAYOUT CHANNEL_LAYOUT CHANNEL_VIEWS WORK"
case_options=()
if [[ ${1:-} == --cases ]]; then
  case_options=(--cases "${2:?$usage}")
  shift 2
fi
source_tree=${1:?$usage}
top_layout=${2:?$usage}
channel_layout=${3:?$usage}
channel_views=${4:?$usage}
work=${5:?$usage}
mkdir -p "$work"
work=$(realpath "$work")

# Netlists and typical parasitics as sign-off exported them
top_netlist=$top_layout/layout/final.v
channel_netlist=$channel_layout/layout/final.v
top_spef=$(ls "$top_layout"/parasitics/typ*.spef 2>/dev/null | head -n 1)
channel_spef=$(ls "$channel_layout"/parasitics/typ*.spef 2>/dev/null | head -n 1)
for input in "$top_netlist" "$channel_netlist" "$top_spef" "$channel_spef" "$channel_views/acq_channel.lef"; do
  if [[ ! -f $input ]]; then
    echo "power_func_lo: FAIL, ${input:-a typical parasitics file} is missing"
    exit 1
  fi
done

# Simulate the workload at func_lo rates, unless the SAIF is already there
saif=$work/sim/workload_func_lo.saif
if [[ ${POWER_REUSE_SAIF:-0} == 1 && -s $saif ]]; then
  echo "power_func_lo: reusing $saif"
else
  tests/power_func_lo/run_sim.sh "${case_options[@]}" "$source_tree" "$top_netlist" "$channel_netlist" "$work/sim"
fi

# Scope of the design in the SAIF
scope=power_func_lo_tb/wareham_acq_tb/dut
if ! grep -q -m 1 '(INSTANCE dut' "$saif"; then
  echo "power_func_lo: FAIL, no dut instance in $saif"
  exit 1
fi

# Power of the top, and of the partition under each of its four instances
run_level() {
  local level=$1 netlist=$2 spef=$3 scopes=$4
  mkdir -p "$work/$level"
  echo "power_func_lo: $level -> $work/$level/power.log"
  if ! LEVEL=$level BUILD_DIR=$work/$level NETLIST=$netlist SPEF=$spef ACTIVITY=$saif SCOPES="$scopes" \
      CHANNEL_VIEWS=$channel_views openroad -threads 4 -no_init -no_splash -exit flow/power_func_lo.tcl \
      > "$work/$level/power.log" 2>&1; then
    tail -n 20 "$work/$level/power.log"
    echo "power_func_lo: FAIL, power of $level"
    exit 1
  fi
  grep -e '^Power of' -e '^Wrote' "$work/$level/power.log"
}
run_level wareham_acq "$top_netlist" "$top_spef" "$scope"
run_level acq_channel "$channel_netlist" "$channel_spef" "$scope/u_channel0 $scope/u_channel1 $scope/u_channel2 $scope/u_channel3"

python3 tests/power_func_lo/summarize.py --top "$work/wareham_acq/wareham_acq_power_func_lo.txt" \
  --partition "$work/acq_channel/acq_channel_power_func_lo.txt" --out "$work/power_func_lo.rst"
