#!/usr/bin/env bash
# Replaced flag unit test
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# options
mutant=0
if [ "${1:-}" = "--mutant" ]; then
  mutant=1
  shift
fi
default_root=$repo/build/replaced_flags/src
if ! source_root=$(cd "${1:-$default_root}" 2>/dev/null && pwd); then
  echo "replaced_flags: FAIL, no source root ${1:-$default_root}"
  exit 1
fi
build=${BUILD_DIR:-$repo/build/replaced_flags/flag_unit}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p "$build"

# the queue module and the wrappers that it uses
handoff=$source_root/rtl/top/handoff_if.sv
for file in "$handoff" "$source_root/rtl/lib/clock_gate.sv" "$source_root/rtl/lib/sync_2ff.sv" \
    "$repo/tests/models/kit_cells.f"; do
  if [ ! -f "$file" ]; then
    echo "replaced_flags: FAIL, $file is missing"
    exit 1
  fi
done

# The mutant takes the flag as (set | flag) & !restart, so that a restart
# beats a set in the same cycle.
if [ $mutant -eq 1 ]; then
  cp "$handoff" "$build/handoff_if.sv"
  if ! patch -F0 -s --no-backup-if-mismatch "$build/handoff_if.sv" < "$here/restart_wins.patch"; then
    echo "replaced_flags: FAIL, restart_wins.patch does not apply to $handoff"
    exit 1
  fi
  echo "replaced_flags: mutant from restart_wins.patch:"
  diff "$handoff" "$build/handoff_if.sv"
  handoff=$build/handoff_if.sv
fi

# kit cell models with the PDK path, the RTL and the bench
{
  sed -e "s|\${PDK_ROOT}|$PDK_ROOT|g" -e "s|\$PDK_ROOT|$PDK_ROOT|g" "$repo/tests/models/kit_cells.f"
  echo "$source_root/rtl/lib/clock_gate.sv"
  echo "$source_root/rtl/lib/sync_2ff.sv"
  echo "$handoff"
  echo "$here/replaced_flags_tb.sv"
} > "$build/sources.f"

echo "replaced_flags: simulating $handoff"
log=$build/replaced_flags.log
"$repo/tools/hooks/simulate.sh" replaced_flags_tb "$build/sources.f" "$log"
status=$?
grep '^replaced_flags:' "$log" | grep -v -e ': PASS$' -e ': FAIL' | head -n 40
if [ $status -eq 0 ] && grep -q '^replaced_flags: PASS$' "$log" && ! grep -q '^replaced_flags: ERROR' "$log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
