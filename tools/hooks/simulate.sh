#!/usr/bin/env bash
# One testbench in the simulator

set -uo pipefail

if [[ $# -lt 3 ]]; then
  echo "simulate: FAIL, give the top, a source list and a log file"
  exit 1
fi
top=$1
list=$2
log=$3
shift 3
if [[ ! -f $list ]]; then
  echo "simulate: FAIL, $list is missing"
  exit 1
fi

# Four states from an unknown start, with the cells' timing left out
poppy sim -f "$list" --top "$top" --seed "${SIM_SEED:-1}" -nospecify --timescale 1ns/1ps \
  --threads 4 --build-threads 4 "$@" > "$log" 2>&1
status=$?
echo "simulate: $top ended with exit code $status (log $log)"
exit $status
