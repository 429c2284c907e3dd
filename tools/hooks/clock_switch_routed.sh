#!/usr/bin/env bash
# Clock switch on the routed netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}

# Take the source tree of the package and the case folder, the checkout's by default
source_tree=.
cases=
while [[ $# -gt 0 && $1 == --* ]]; do
  if [[ $# -lt 2 || ! $1 =~ ^--(source|cases)$ ]]; then
    echo "clock_switch_routed: FAIL, give --source DIR or --cases DIR before the netlists, not $1"
    exit 1
  fi
  if [[ $1 == --source ]]; then
    source_tree=$2
  else
    cases=$2
  fi
  shift 2
done
package=$source_tree/rtl/acq_pkg.sv
cases=${cases:-$source_tree/tests/cases}

# Netlists and slow parasitics that sign-off exported, unless given
top=$build/signoff/wareham_acq
channel=$build/signoff/acq_channel
export SWITCH_TOP_NETLIST=${1:-$top/layout/final.v}
export SWITCH_CHANNEL_NETLIST=${2:-$channel/layout/final.v}
export SWITCH_TOP_SPEF=${3:-$top/parasitics/slow_1p08V_125C.spef}
export SWITCH_CHANNEL_SPEF=${4:-$channel/parasitics/slow_1p08V_125C.spef}
work=${5:-$build/clock_switch_routed}
for input in "$SWITCH_TOP_NETLIST" "$SWITCH_CHANNEL_NETLIST" "$SWITCH_TOP_SPEF" "$SWITCH_CHANNEL_SPEF" ${6:+"$6"}; do
  if [[ ! -f $input ]]; then
    echo "clock_switch_routed: FAIL, $input is missing"
    exit 1
  fi
done
mkdir -p "$work"
log=$work/clock_switch_routed.log

# The package, the partition netlist and the cases must have one delay count
# The top netlist holds no correlator, so its partition's count stands for it.
echo "clock_switch_routed: package $package, cases $cases"
if ! python3 tests/num_delays.py --label clock_switch_routed --package "$package" \
    --netlist "$SWITCH_CHANNEL_NETLIST" --cases "$cases"; then
  echo "clock_switch_routed: FAIL, the delay counts differ, nothing simulated"
  exit 1
fi

# ID that the bench expects, given by the make target of each release as
# SWITCH_EXPECTED_ID (hex digits, underscores allowed)
expected_id=${SWITCH_EXPECTED_ID:-5741_0100}
expected_id=${expected_id#0x}
expected_id=${expected_id//_/}
if [[ ! $expected_id =~ ^[0-9a-fA-F]{8}$ ]]; then
  echo "clock_switch_routed: FAIL, SWITCH_EXPECTED_ID=${SWITCH_EXPECTED_ID:-} is not a 32-bit hex value"
  exit 1
fi
echo "clock_switch_routed: expecting ID 0x$expected_id"

# Write the slow-corner SDF in the router's timer, unless one is given
if [[ -n ${6:-} ]]; then
  export SWITCH_SDF=$6
  echo "clock_switch_routed: delays from $SWITCH_SDF"
else
  export SWITCH_SDF=$work/wareham_acq_slow.sdf
  echo "clock_switch_routed: writing $SWITCH_SDF"
  if ! laypnr -no_init -no_splash -threads 4 -exit tests/clock_switch_routed/write_sdf.tcl > "$work/write_sdf.log" 2>&1; then
    tail -n 20 "$work/write_sdf.log"
    echo "clock_switch_routed: FAIL, SDF not written (log $work/write_sdf.log)"
    exit 1
  fi
  grep -e '^write_sdf:' -e 'WARNING STA' -e ERROR "$work/write_sdf.log" || true
fi

# Find the netlist names that the bench reaches
python3 tests/clock_switch_routed/make_paths.py "$SWITCH_TOP_NETLIST" "$work/switch_paths.svh"

# Sources: kit models with their timing checks, netlists, bench
{
  grep -v FUNCTIONAL tests/models/kit_cells.f | sed -e "s|\${PDK_ROOT}|$PDK_ROOT|g"
  echo "$package"
  echo "$SWITCH_CHANNEL_NETLIST"
  echo "$SWITCH_TOP_NETLIST"
  echo tests/clock_switch_routed/clock_switch_routed_tb.sv
} > "$work/sources.f"

# Simulate with the slow delays
# Notifiers are left at rest, so a crossing into a synchronizer is listed
# in the check report instead of turning the flop unknown.
echo "clock_switch_routed: simulating, log $log"
set +e
poppy sim -f "$work/sources.f" -I "$work" --top clock_switch_routed_tb \
  --timescale-override 1ns/1ps -sdf "max:clock_switch_routed_tb.dut=$SWITCH_SDF" \
  -sdf_macro RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_1P_64x64_c2_bm_bist \
  +no_notifier -tchk_report "$work/timing_checks.txt" \
  --threads 4 --build-threads 4 "+expected_id=$expected_id" "+cases=$cases" ${SWITCH_PLUSARGS:-} 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

# Every SDF entry must find its place in the netlists
if grep -q 'entries were not applied' "$log"; then
  echo "clock_switch_routed: FAIL, the SDF does not match the netlists"
  exit 1
fi

# Sort the timing check violations
# The bench releases the resets at 1 us. After that only the first stage of
# a synchronizer may see its data move near its clock.
checks=$work/timing_checks.txt
if ! head -n 1 "$checks" 2>/dev/null | grep -q $'^t\tinstance\t' || ! grep -q 'timing checks (report-only, unit 1ps)' "$log"; then
  echo "clock_switch_routed: FAIL, no timing check report in picoseconds at $checks"
  exit 1
fi
read -r synchronizer other < <(awk -F'\t' '
  NR > 1 && $1 >= 1000000 { if ($2 ~ /_sync\.meta/) synchronizer++; else other++ }
  END { print synchronizer + 0, other + 0 }' "$checks")
echo "clock_switch_routed: timing check violations after reset: $synchronizer at synchronizer first stages, $other elsewhere"
if [[ $other -gt 0 ]]; then
  awk -F'\t' 'NR > 1 && $1 >= 1000000 && $2 !~ /_sync\.meta/' "$checks" | head -n 10
fi

if [[ $status -eq 0 && $other -eq 0 ]] && grep -q '^clock_switch_routed: PASS' "$log"; then
  echo "clock_switch_routed: PASS (log $log)"
  exit 0
fi
echo "clock_switch_routed: FAIL, simulator exit $status (log $log)"
exit 1
