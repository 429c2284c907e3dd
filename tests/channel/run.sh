#!/usr/bin/env bash
# Channel partition tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-/var/cache/wareham/chan}
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# Kit cell and SRAM models
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
models=$root/tests/models/kit_cells.f
if [ ! -f "$models" ]; then
  echo "FAIL: no kit model list $models"
  exit 1
fi

rtl=("$root"/rtl/acq_pkg.sv "$root"/rtl/lib/sram_512x64.sv "$root"/rtl/lib/clock_gate.sv
     "$root"/rtl/channel/*.sv -f "$models")
options=(--binary --timing -j 4 --assert --timescale 1ns/1ps
         -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD)

# Build a bench; the log stays in the work folder
build() {
  local name=$1
  shift
  echo "building $name"
  if ! verilator "${options[@]}" -Mdir "$work/build/$name" "$@" > "$work/build/$name.log" 2>&1; then
    tail -20 "$work/build/$name.log"
    return 1
  fi
}

# Run a bench and look for its PASS line
run_bench() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  grep -v "^- " "$log" | grep -v "^$"
  [ $status -eq 0 ] && grep -q "^PASS" "$log"
}

mkdir -p "$work/build"

# FFT against the reference transform
echo "== fft32"
python3 "$here/make_vectors.py" fft "$work/fft" --sequences 64 || fail "FFT vectors"
if build fft32 --top-module fft32_tb "$root"/rtl/channel/fft32.sv "$here"/fft32_tb.sv; then
  run_bench "$work/fft32.log" "$work/build/fft32/Vfft32_tb" +vectors="$work/fft" +sequences=64 || fail "fft32"
else
  fail "fft32 build"
fi

# Whole passes at the package's delay count, with the two code modes of each case
# The tail and the grid read schedule come from the package, so a bench
# built for another delay count cannot pass.
if ! delays=$(python3 "$root/tests/num_delays.py" --package "$root/rtl/acq_pkg.sv" --print-count); then
  echo "FAIL: no NUM_DELAYS in $root/rtl/acq_pkg.sv"
  exit 1
fi
first="channel${delays}_02"
cases=("0 2" "1 3" "3 1")
for case in "${cases[@]}"; do
  read -r mode_a mode_b <<< "$case"
  name="channel${delays}_${mode_a}${mode_b}"
  echo "== acq_channel, $delays delays, codes $mode_a and $mode_b"
  python3 "$here/make_vectors.py" channel "$work/$name" --delays "$delays" --modes "$mode_a" "$mode_b" \
    --seed "$delays$mode_a" || { fail "$name vectors"; continue; }
  if ! build "$name" --top-module acq_channel_tb -GNUM_DELAYS="$delays" "${rtl[@]}" "$here"/acq_channel_tb.sv; then
    fail "$name build"
    continue
  fi
  run_bench "$work/$name.log" "$work/build/$name/Vacq_channel_tb" +vectors="$work/$name" || fail "$name"
done

# The checks must catch a wrong grid and a late bias loop
echo "== acq_channel, negative checks"
bad="$work/channel_bad"
rm -rf "$bad"
cp -r "$work/$first" "$bad"
python3 - "$bad/grid3.hex" <<'END'
import sys
lines = open(sys.argv[1]).read().split()
lines[36] = "%08x" % ((int(lines[36], 16) + 1) & 0xFFFFFFFF)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
END
if run_bench "$work/channel_bad.log" "$work/build/$first/Vacq_channel_tb" +vectors="$bad" > /dev/null; then
  fail "a corrupted expected grid passed"
else
  echo "corrupted expected grid: failed as it should"
fi
if run_bench "$work/channel_late.log" "$work/build/$first/Vacq_channel_tb" +vectors="$work/$first" \
    +late_start > /dev/null; then
  fail "a late replay_start passed the bias loop assertion"
elif grep -q "Assertion failed" "$work/channel_late.log"; then
  echo "late replay_start: bias loop assertion fired as it should"
else
  fail "a late replay_start failed without the bias loop assertion"
fi

# A phase accumulator that skips a cycle must trip the one-cycle assertion
mutant="$work/mutant"
mkdir -p "$mutant"
sed 's/phase <= phase_base + frequency;/phase <= replaying \&\& phase_base[4] ? phase_base : phase_base + frequency;/' \
  "$root/rtl/channel/carrier_nco.sv" > "$mutant/carrier_nco.sv"
if cmp -s "$mutant/carrier_nco.sv" "$root/rtl/channel/carrier_nco.sv"; then
  fail "the phase accumulator mutant is unchanged"
else
  mutant_rtl=()
  for file in "${rtl[@]}"; do
    case $file in
      */carrier_nco.sv) mutant_rtl+=("$mutant/carrier_nco.sv") ;;
      *) mutant_rtl+=("$file") ;;
    esac
  done
  if build mutant --top-module acq_channel_tb "${mutant_rtl[@]}" "$here"/acq_channel_tb.sv; then
    run_bench "$work/mutant.log" "$work/build/mutant/Vacq_channel_tb" +vectors="$work/$first" > /dev/null
    if grep -q "Assertion failed in.*carrier_nco" "$work/mutant.log"; then
      echo "skipping phase accumulator: one-cycle assertion fired as it should"
    else
      fail "a phase accumulator that skips a cycle passed the one-cycle assertion"
    fi
  else
    fail "mutant build"
  fi
fi

if [ $failures -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL ($failures)"
exit 1
