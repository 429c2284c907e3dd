#!/usr/bin/env bash
# Top-level smoke test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-$root/build/top_smoke}
mkdir -p "$build"

# collect the sources
# CHANNEL_SOURCES can replace the partition sources, for example with a
# behavioural model, and BUILD_DIR moves the build folder.
channel=${CHANNEL_SOURCES:-$(ls rtl/channel/*.sv 2>/dev/null | tr '\n' ' ')}
if [ -z "$channel" ]; then
  echo "FAIL: no acq_channel sources in rtl/channel"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi

# build
echo "building the bench in $build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_smoke_tb --Mdir "$build" -o top_smoke \
    -f tests/models/kit_cells.f \
    rtl/acq_pkg.sv rtl/lib/*.sv $channel rtl/top/*.sv tests/top/top_smoke_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

# run
echo "running"
"$build/top_smoke" "$@" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -qx "PASS" "$build/run.log"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
