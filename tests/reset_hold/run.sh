#!/usr/bin/env bash
# Reset hold tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# options
mutants=0
cases=
while [ $# -gt 0 ]; do
  case $1 in
    --mutants) mutants=1; shift ;;
    --cases)
      if [ $# -lt 2 ]; then
        echo "reset_hold: FAIL, --cases needs a folder"
        exit 1
      fi
      cases=$2
      shift 2
      ;;
    --*) echo "reset_hold: FAIL, unknown option $1"; exit 1 ;;
    *) break ;;
  esac
done
if ! source_root=$(cd "${1:-$repo}" 2>/dev/null && pwd); then
  echo "reset_hold: FAIL, no source root ${1:-}"
  exit 1
fi
cases=${cases:-$source_root/tests/cases}
build=${BUILD_DIR:-$repo/build/reset_hold}
seed=${SEED:-7}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
failures=0

fail() {
  echo "reset_hold: FAIL: $*"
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
    echo "reset_hold: FAIL, $source_root/$file is missing"
    exit 1
  fi
  rtl+=("$source_root/$file")
done
if [ ${#rtl[@]} -eq 0 ]; then
  echo "reset_hold: FAIL, no RTL in $source_root"
  exit 1
fi
echo "reset_hold: ${#rtl[@]} RTL files from $source_root, build in $build"

# The package must have the delay count of the cases that the run is for
package=
for file in "${rtl[@]}"; do
  if [ "$(basename "$file")" = acq_pkg.sv ]; then
    package=$file
  fi
done
if [ -z "$package" ] || ! python3 "$repo/tests/num_delays.py" --label reset_hold --package "$package" --cases "$cases"; then
  echo "reset_hold: FAIL, the package ${package:-acq_pkg.sv} does not match the cases in $cases"
  exit 1
fi

# kit cell and SRAM models, with the PDK path expanded
mkdir -p "$build"
if [ ! -f "$repo/tests/models/kit_cells.f" ]; then
  echo "reset_hold: FAIL, tests/models/kit_cells.f is missing"
  exit 1
fi
envsubst < "$repo/tests/models/kit_cells.f" > "$build/kit_cells.f"

# Build one bench; later arguments replace the RTL file of the same name
build_bench() {
  local name=$1
  shift
  local files=("${rtl[@]}")
  local replacement index
  for replacement in "$@"; do
    for index in "${!files[@]}"; do
      if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
        files[$index]=$replacement
      fi
    done
  done
  echo "reset_hold: building $name"
  if ! verilator --binary --timing --assert -j 2 --top-module reset_hold_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      --timescale 1ns/1ps --x-assign unique --x-initial unique \
      --Mdir "$build/$name" -o reset_hold_tb \
      -f "$build/kit_cells.f" "${files[@]}" "$here/reset_hold_tb.sv" > "$build/$name.build.log" 2>&1; then
    tail -n 30 "$build/$name.build.log"
    return 1
  fi
}

# Run one case; further arguments go to the bench, and the log keeps the run
run_case() {
  local name=$1
  local case_name=$2
  shift 2
  local label=$case_name${1:+.${1#+}}
  local log=$build/$name.$label.log
  local start=$SECONDS
  "$build/$name/reset_hold_tb" +case="$case_name" "$@" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$log" 2>&1
  local status=$?
  grep -e "^FIGURE" -e "ERROR" "$log" | head -n 20
  if [ $status -eq 0 ] && grep -q "^reset_hold: PASS" "$log"; then
    echo "reset_hold: $name $label PASS ($((SECONDS - start)) s, log $log)"
    return 0
  fi
  echo "reset_hold: $name $label FAIL ($((SECONDS - start)) s, log $log)"
  return 1
}

# both cases on the given RTL, the write also with the core on clk_uso
if build_bench bench; then
  run_case bench write_hold || fail "write_hold"
  run_case bench write_hold +core_uso || fail "write_hold with the core on clk_uso"
  run_case bench handoff_hold || fail "handoff_hold"
else
  fail "build"
fi

# Each case must fail on RTL that loads its crossing register in reset.
# The mutants add the domain's reset to the load condition of the held AHB
# write data, and load detection_word[0] into every handoff entry while the
# core is in reset. Both also clock that register from the free clock, as a
# gate forced open in reset would.
if [ $mutants -eq 1 ]; then
  mkdir -p "$build/mutants"
  if ! python3 - "$source_root/rtl/top/ahb_regs.sv" "$build/mutants/ahb_regs.sv" \
      "$source_root/rtl/top/handoff_if.sv" "$build/mutants/handoff_if.sv" <<'END'
import re
import sys

def mutate(source, target, marker, clock, change):
    lines = open(source).read().split("\n")
    at = next((i for i, line in enumerate(lines) if marker in line), None)
    if at is None:
        sys.exit(f"no line with '{marker}' in {source}")
    condition = next((i for i in range(at, -1, -1) if re.match(r"^\s*if \(.*\) begin\s*$", lines[i])), None)
    block = next((i for i in range(at, -1, -1) if re.match(r"^\s*always_ff @\(posedge \w+\) begin\s*$", lines[i])), None)
    if condition is None or block is None or block > condition:
        sys.exit(f"no clocked block with a load condition above '{marker}' in {source}")
    found = re.match(r"^(\s*)if \((.*)\) begin\s*$", lines[condition])
    lines[condition] = change(found.group(1), found.group(2))
    lines[block] = re.sub(r"@\(posedge \w+\)", f"@(posedge {clock})", lines[block])
    open(target, "w").write("\n".join(lines))

mutate(sys.argv[1], sys.argv[2], "request_wdata <= hwdata;", "hclk",
       lambda indent, condition: f"{indent}if (({condition}) || !rst_n) begin")
mutate(sys.argv[3], sys.argv[4], "<= detection_word[", "clk_core",
       lambda indent, condition: f"{indent}if (!core_rst_n) begin\n"
                                 f"{indent}  for (int e = 0; e < 4; e++) entry[e] <= detection_word[0];\n"
                                 f"{indent}end else if ({condition}) begin")
END
  then
    fail "mutants could not be made"
  else
    diff "$source_root/rtl/top/ahb_regs.sv" "$build/mutants/ahb_regs.sv"
    diff "$source_root/rtl/top/handoff_if.sv" "$build/mutants/handoff_if.sv"
    if build_bench wdata_mutant "$build/mutants/ahb_regs.sv"; then
      if run_case wdata_mutant write_hold > /dev/null; then
        fail "write_hold passed with request_wdata loading during hresetn"
      elif grep -m 3 "the hwdata driven during hresetn" "$build/wdata_mutant.write_hold.log"; then
        echo "reset_hold: request_wdata loading during hresetn: write_hold failed as it should"
      else
        fail "write_hold failed on request_wdata loading during hresetn, but no register read back that data"
      fi
    else
      fail "wdata_mutant build"
    fi
    if build_bench entry_mutant "$build/mutants/handoff_if.sv"; then
      if run_case entry_mutant handoff_hold > /dev/null; then
        fail "handoff_hold passed with the handoff entries loading during the core reset"
      elif grep -m 3 "not a queued word in order" "$build/entry_mutant.handoff_hold.log"; then
        echo "reset_hold: entries loading during the core reset: handoff_hold failed as it should"
      else
        fail "handoff_hold failed on entries loading during the core reset, but tracking took no wrong word"
      fi
    else
      fail "entry_mutant build"
    fi
  fi
fi

if [ $failures -eq 0 ]; then
  echo "reset_hold: PASS"
  exit 0
fi
echo "reset_hold: FAIL ($failures)"
exit 1
