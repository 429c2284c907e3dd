#!/usr/bin/env bash
# Reset four-state check

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BUILD_DIR:-build}/reset_xcheck
mkdir -p "$work"
list=$work/sources.f
log=$work/reset_xcheck.log

# Take the source tree and the case folder, the checkout's by default
source_tree=.
cases=
while [[ $# -gt 0 && $1 == --* ]]; do
  if [[ $# -lt 2 || ! $1 =~ ^--(source|cases)$ ]]; then
    echo "reset_xcheck: FAIL, give --source DIR or --cases DIR before the replacement files, not $1"
    exit 1
  fi
  if [[ $1 == --source ]]; then
    source_tree=$2
  else
    cases=$2
  fi
  shift 2
done
if [[ ! -d $source_tree/rtl ]]; then
  echo "reset_xcheck: FAIL, no RTL in $source_tree"
  exit 1
fi
cases=${cases:-$source_tree/tests/cases}

# Collect the RTL in the order of design.json, else packages first
if [[ -f $source_tree/design.json ]]; then
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_tree/design.json")
else
  mapfile -t sources < <(cd "$source_tree" && ls rtl/*_pkg.sv rtl/*/*_pkg.sv 2>/dev/null; ls rtl/*/*.sv | grep -v '_pkg\.sv$')
fi
if [[ ${#sources[@]} -eq 0 ]]; then
  echo "reset_xcheck: FAIL, no RTL found"
  exit 1
fi
for file in "$source_tree"/rtl/*.sv "$source_tree"/rtl/*/*.sv; do
  if [[ " ${sources[*]} " != *" ${file#"$source_tree"/} "* ]]; then
    echo "reset_xcheck: note: $file is not in design.json"
  fi
done
if [[ $source_tree != . ]]; then
  sources=("${sources[@]/#/$source_tree/}")
fi

# Swap in replacement files
# A file given as an argument takes the place of the RTL file of the same
# name, which is how a faulty copy of a module is tried.
for replacement in "$@"; do
  found=0
  for index in "${!sources[@]}"; do
    if [[ $(basename "${sources[$index]}") == $(basename "$replacement") ]]; then
      echo "reset_xcheck: ${sources[$index]} replaced by $replacement"
      sources[$index]=$replacement
      found=1
    fi
  done
  if [[ $found -eq 0 ]]; then
    echo "reset_xcheck: FAIL, $replacement replaces no RTL file"
    exit 1
  fi
done

# The compiled package must have the delay count of the cases
package=
for file in "${sources[@]}"; do
  if [[ $(basename "$file") == acq_pkg.sv ]]; then
    package=$file
  fi
done
if [[ -z $package ]] || ! python3 tests/num_delays.py --label reset_xcheck --package "$package" --cases "$cases"; then
  echo "reset_xcheck: FAIL, the package ${package:-acq_pkg.sv} does not match the cases in $cases"
  exit 1
fi

# Kit models with the environment expanded, then the RTL and the bench
{
  sed -e "s|\${PDK_ROOT}|$PDK_ROOT|g" -e "s|\$PDK_ROOT|$PDK_ROOT|g" tests/models/kit_cells.f
  printf '%s\n' "${sources[@]}"
  echo tests/reset_xcheck/reset_xcheck_tb.sv
} > "$list"
echo "reset_xcheck: ${#sources[@]} RTL files, list in $list"

# Run in four states from an all-X start
# Leave out -initreg and --x-initial, so that every register starts unknown.
set +e
poppy sim -f "$list" --top reset_xcheck_tb --seed 1 -nospecify --timescale 1ns/1ps \
  --threads 4 --build-threads 4 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

if [[ $status -eq 0 ]] && grep -q '^reset_xcheck: PASS' "$log"; then
  echo "reset_xcheck: PASS (log $log)"
  exit 0
fi
echo "reset_xcheck: FAIL, simulator exit $status (log $log)"
exit 1
