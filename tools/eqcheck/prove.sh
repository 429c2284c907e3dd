#!/bin/bash
# Equivalence of a layout netlist with the RTL

set -u

# Take the level, netlist or placed DEF, stages, work folder, clocks, resets and RTL
top=$1
netlist=$2
stages=$3
work=$4
clocks=$5
resets=$6
shift 6
sources=("$@")
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")

fail() {
  echo "equivalence: FAIL ($*)"
  exit 1
}

for input in "$netlist" "$stages" "${sources[@]}"; do
  [ -e "$input" ] || fail "missing $input"
done

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equivalence: $top, $netlist against the RTL, in $work"

# Write the netlist of a placed DEF
if [[ $netlist == *.def ]]; then
  echo "equivalence: writing the netlist of $netlist"
  DEF=$(realpath "$netlist") NETLIST=$work/in/layout.v BLOCK_LEFS="${BLOCK_LEFS:-}" \
    laypnr -exit -no_init "$here/netlist.tcl" > "$work/netlist.log" 2>&1 || fail "netlist of $netlist, see $work/netlist.log"
  netlist=$work/in/layout.v
fi

# Take the scan outputs off both sides, since the RTL ties them low
echo "equivalence: writing the reference"
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --names flat \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || fail "reference, see $work/ref.log"
python3 "$here/drop_port.py" "$netlist" "$top" scan_out "$work/in/net.v" || fail "netlist copy"
cp -r "$stages" "$work/in/stages"

# Fill in the job
ports=$(python3 "$here/drop_port.py" --ports "$work/in/net.v" "$top")
constants="scan_en: 0"
if grep -qx test_mode <<< "$ports"; then
  constants="$constants, test_mode: 0"
fi
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
control_rule=on
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  control_rule=off
fi
reset_list=$(printf "%s: 0, " $resets)
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@RESETS@|${reset_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONTROL_RULE@|$control_rule|" \
    "$here/job.yaml.in" > "$work/job.yaml"

# Prove
echo "equivalence: running, golden_x $golden_x, constants {$constants}"
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h 'Verdict' run.log | tail -1
cd "$root"
if [ $status -eq 0 ]; then
  echo "equivalence: PASS"
else
  echo "equivalence: FAIL (exit $status, see $work/run.log)"
fi
exit $status
