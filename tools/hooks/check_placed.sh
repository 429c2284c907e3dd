#!/bin/bash
# CI checks on a placed layout, in every mode

set -u

# Take the level, the placed DEF and each mode's SDC
# BLOCK_LEFS and BLOCK_LIBS name the views of hardened blocks, if any.
level=$1
def=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
logs=$(dirname "$def")/reports
mkdir -p "$logs"
[ -f "$def" ] || { echo "check: FAIL, no layout $def"; exit 1; }

status=0
for sdc in "$@"; do
  mode=$(basename "$sdc" .sdc)
  log=$logs/check_$mode.log
  echo "check: $level, $mode"
  DEF=$def SDC=$sdc BLOCK_LEFS="${BLOCK_LEFS:-}" BLOCK_LIBS="${BLOCK_LIBS:-}" \
    laypnr -exit -no_init -threads 4 "$here/check_placed.tcl" > "$log" 2>&1
  result=$?
  # Warnings of the reader that the query wrappers can't see
  if grep -E '\[(WARNING|ERROR) (STA|ORD|ODB)-[0-9]+\]' "$log" | grep -Ei 'not found|no .* match|unknown' ; then
    echo "check: FAIL, constraints name objects that are missing"
    result=1
  fi
  grep '^check\|^CHECK' "$log"
  if [ $result -ne 0 ]; then
    echo "check: $mode FAIL, see $log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "check: $level PASS" || echo "check: $level FAIL"
exit $status
