#!/usr/bin/env bash
# Repair tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# options
faults=0
expect_fail=0
cases=
while [ $# -gt 0 ]; do
  case $1 in
    --faults) faults=1; shift ;;
    --expect-fail) expect_fail=1; shift ;;
    --cases)
      if [ $# -lt 2 ]; then
        echo "repairs: FAIL, --cases needs a folder"
        exit 1
      fi
      cases=$2
      shift 2
      ;;
    --*) echo "repairs: FAIL, unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
if ! source_root=$(cd "${1:-$repo}" 2>/dev/null && pwd); then
  echo "repairs: FAIL, no source root ${1:-}"
  exit 1
fi
cases=${cases:-$source_root/tests/cases}
build=${BUILD_DIR:-$repo/build/repairs}
seed=${SEED:-7}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
failures=0
started=$SECONDS

fail() {
  echo "repairs: FAIL: $*"
  failures=$((failures + 1))
}

# RTL of the source root, in the order of its design.json
if [ -f "$source_root/design.json" ]; then
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/design.json")
else
  mapfile -t sources < <(cd "$source_root" && echo rtl/acq_pkg.sv && find rtl -name '*.sv' ! -name acq_pkg.sv | sort)
fi
rtl=()
for file in "${sources[@]}"; do
  if [ ! -f "$source_root/$file" ]; then
    echo "repairs: FAIL, $source_root/$file is missing"
    exit 1
  fi
  rtl+=("$source_root/$file")
done
if [ ${#rtl[@]} -eq 0 ]; then
  echo "repairs: FAIL, no RTL in $source_root"
  exit 1
fi
echo "repairs: ${#rtl[@]} RTL files from $source_root, build in $build"
if [ $expect_fail -eq 1 ]; then
  echo "repairs: every case must fail with the fault that it was written for"
fi

# The package must have the delay count of the cases that the run is for
package=
channel_file=
top_file=
for file in "${rtl[@]}"; do
  case $(basename "$file") in
    acq_pkg.sv) package=$file ;;
    acq_channel.sv) channel_file=$file ;;
    wareham_acq.sv) top_file=$file ;;
  esac
done
if [ -z "$package" ] || ! python3 "$repo/tests/num_delays.py" --label repairs --package "$package" --cases "$cases"; then
  echo "repairs: FAIL, the package ${package:-acq_pkg.sv} does not match the cases in $cases"
  exit 1
fi

# Lines of the channel assertions that the cases reach, and of a bias loop
# check in the top, which only the repaired sources have
if [ -z "$channel_file" ] \
    || ! loop_lines=$(python3 "$here/faults.py" lines "$channel_file" "bias loop") \
    || ! gate_lines=$(python3 "$here/faults.py" lines "$channel_file" "open buffer gate"); then
  echo "repairs: FAIL, the bias loop or buffer gate assertion is not found in ${channel_file:-acq_channel.sv}"
  exit 1
fi
loop_checks="acq_channel.sv $loop_lines"
gate_checks="acq_channel.sv $gate_lines"
echo "repairs: bias loop assertion at acq_channel.sv lines ${loop_lines/ /-}, buffer gate assertion at lines ${gate_lines/ /-}"
if [ -n "$top_file" ] && top_lines=$(python3 "$here/faults.py" lines "$top_file" "bias loop" 2> /dev/null); then
  loop_checks+=" wareham_acq.sv $top_lines"
  echo "repairs: bias loop assertion at wareham_acq.sv lines ${top_lines/ /-}"
fi

# kit cell and SRAM models, with the PDK path expanded
mkdir -p "$build"
if [ ! -f "$repo/tests/models/kit_cells.f" ]; then
  echo "repairs: FAIL, tests/models/kit_cells.f is missing"
  exit 1
fi
envsubst < "$repo/tests/models/kit_cells.f" > "$build/kit_cells.f"

# Build one bench; later arguments replace the RTL file of the same name
build_bench() {
  local name=$1
  shift
  local files=("${rtl[@]}")
  local replacement index
  local start=$SECONDS
  for replacement in "$@"; do
    for index in "${!files[@]}"; do
      if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
        files[$index]=$replacement
      fi
    done
  done
  echo "repairs: building $name"
  if ! verilator --binary --timing --assert -j 2 --top-module repairs_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --x-assign unique --x-initial unique \
      --Mdir "$build/$name" -o repairs_tb \
      -f "$build/kit_cells.f" "${files[@]}" "$here/repairs_tb.sv" > "$build/$name.build.log" 2>&1; then
    tail -n 30 "$build/$name.build.log"
    echo "repairs: $name build FAIL"
    return 1
  fi
  echo "repairs: $name built ($((SECONDS - start)) s)"
}

# Print the assertion failures of a log that lie in the given line ranges,
# each a file name and its first and last line
assertion_in() {
  awk -v ranges="${*:2}" '
    BEGIN { count = split(ranges, range, " ") }
    match($0, /%Error: [A-Za-z0-9_.]+:[0-9]+: Assertion failed/) {
      split(substr($0, RSTART, RLENGTH), part, ":")
      sub(/^ /, "", part[2])
      for (k = 1; k + 2 <= count; k += 3) {
        if (part[2] == range[k] && part[3] + 0 >= range[k + 1] + 0 && part[3] + 0 <= range[k + 2] + 0) {
          print
          found = 1
        }
      }
    }
    END { exit !found }' "$1"
}

# Print the lines that show the fault of a case, and fail if there are none
symptom() {
  local case_name=$1
  local log=$2
  case $case_name in
    capture_after_fe_reset) grep -m 3 "still capturing" "$log" ;;
    bias_step_write) grep -m 3 "wrong bias word" "$log" ;;
    replay_stop_sweep) assertion_in "$log" acq_channel.sv $loop_lines | head -n 3 | grep . ;;
    abort_during_read) assertion_in "$log" $gate_checks | head -n 3 | grep . ;;
    *) return 1 ;;
  esac
}

# Run one case; further arguments go to the bench. The verdict goes to a
# result file, and a case that must fail passes only with its own symptom.
run_case() {
  local name=$1
  local label=$2
  local case_name=$3
  shift 3
  local log=$build/$name.$label.log
  local result=$build/$name.$label.result
  local start=$SECONDS
  local status lines
  echo "repairs: $name $label started"
  "$build/$name/repairs_tb" +case="$case_name" "$@" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^repairs: PASS" "$log"; then
    if [ $expect_fail -eq 1 ]; then
      lines="repairs: $name $label FAIL, passed on sources that it must fail on ($((SECONDS - start)) s, log $log)"
      echo "FAIL" > "$result"
    else
      lines=$(grep "^FIGURE" "$log" | head -n 20)
      lines+=$'\n'"repairs: $name $label PASS ($((SECONDS - start)) s, log $log)"
      echo "PASS" > "$result"
    fi
  elif [ $expect_fail -eq 1 ] && found=$(symptom "$case_name" "$log"); then
    lines=$found$'\n'"repairs: $name $label failed as it must ($((SECONDS - start)) s, log $log)"
    echo "PASS" > "$result"
  else
    lines=$(grep -e "ERROR" -e "%Error" -e "%Fatal" "$log" | head -n 20)
    lines+=$'\n'"repairs: $name $label FAIL ($((SECONDS - start)) s, log $log)"
    echo "FAIL" > "$result"
  fi
  echo "$lines" | grep .
}

# Run one case on a faulty copy, which must stop on the given assertion
run_fault() {
  local name=$1
  local case_name=$2
  local checks=$3
  local check=$4
  local fault=$5
  shift 5
  local log=$build/$name.$case_name.log
  local start=$SECONDS
  echo "repairs: $name $case_name started"
  "$build/$name/repairs_tb" +case="$case_name" "$@" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
  if assertion_in "$log" $checks | head -n 5 | grep .; then
    echo "repairs: $name $case_name: $check fired with $fault, as it must ($((SECONDS - start)) s, log $log)"
  elif grep -q "^repairs: PASS" "$log"; then
    fail "$name $case_name passed with $fault (log $log)"
  else
    grep -m 5 -e "Assertion failed" -e "ERROR" -e "%Fatal" "$log"
    fail "$name $case_name: $check did not fire with $fault (log $log)"
  fi
}

# Run the given cases of one bench, two at a time
run_cases() {
  local name=$1
  shift
  local job label
  for job in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
      wait -n
    done
    read -r label case_name arguments <<< "$job"
    rm -f "$build/$name.$label.result"
    # shellcheck disable=SC2086
    run_case "$name" "$label" "$case_name" $arguments &
  done
  wait
  for job in "$@"; do
    read -r label case_name arguments <<< "$job"
    if [ "$(cat "$build/$name.$label.result" 2>/dev/null)" != "PASS" ]; then
      fail "$name $label"
    fi
  done
}

# the four items, longest run first
if build_bench bench; then
  run_cases bench \
    "capture_after_fe_reset.func_lo capture_after_fe_reset +func_lo" \
    "capture_after_fe_reset.func_hi capture_after_fe_reset" \
    "abort_during_read abort_during_read" \
    "bias_step_write bias_step_write" \
    "replay_stop_sweep replay_stop_sweep"
else
  fail "build"
fi

# Each check that the repair narrows must still catch the fault it is for.
# The gate fault closes the ping-pong buffer gate for one cycle in the
# middle of every block read. The late pass fault lengthens the replay's
# pass period by two cycles, so every pass that follows a load in a running
# replay starts two cycles late, one beyond the loop's spare cycle. Both
# must fail before and after the repair, so they are run the same way in
# both modes.
if [ $faults -eq 1 ]; then
  mkdir -p "$build/faults"
  if ! python3 "$here/faults.py" make gate "$source_root/rtl/channel/channel_ctrl.sv" "$build/faults/channel_ctrl.sv" \
      || ! python3 "$here/faults.py" make late_pass "$source_root/rtl/top/snapshot_ctrl.sv" "$build/faults/snapshot_ctrl.sv"; then
    fail "faults could not be made"
  else
    diff "$source_root/rtl/channel/channel_ctrl.sv" "$build/faults/channel_ctrl.sv"
    diff "$source_root/rtl/top/snapshot_ctrl.sv" "$build/faults/snapshot_ctrl.sv"
    build_bench gate_fault "$build/faults/channel_ctrl.sv" > "$build/gate_fault.progress" 2>&1 &
    gate_build=$!
    build_bench late_pass_fault "$build/faults/snapshot_ctrl.sv" > "$build/late_pass_fault.progress" 2>&1 &
    late_build=$!
    wait $gate_build
    gate_built=$?
    wait $late_build
    late_built=$?
    cat "$build/gate_fault.progress" "$build/late_pass_fault.progress"

    # The first assertion to fire is often another one, so the error limit
    # lets each run go on to the check that the fault is for.
    if [ $gate_built -eq 0 ]; then
      run_fault gate_fault abort_during_read "$gate_checks" "the buffer gate assertion" \
        "the ping-pong buffer gate closed during a block read" +verilator+error+limit+10
    else
      fail "gate_fault build"
    fi
    if [ $late_built -eq 0 ]; then
      run_fault late_pass_fault bias_step_write "$loop_checks" "a bias loop assertion" \
        "each pass after a load two cycles late" +verilator+error+limit+10
    else
      fail "late_pass_fault build"
    fi
  fi
fi

echo "repairs: $((SECONDS - started)) s in all"
if [ $failures -eq 0 ]; then
  echo "repairs: PASS"
  exit 0
fi
echo "repairs: FAIL ($failures)"
exit 1
