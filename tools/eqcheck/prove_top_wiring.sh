#!/bin/bash
# Equivalence of the release 1.2 top's own logic with release 1.1

set -u -o pipefail

# Take the release 1.1 and release 1.2 trees and the work folder
if [ $# -ne 3 ]; then
  echo "usage: prove_top_wiring.sh BASE_TREE NEW_TREE WORK"
  echo "prove_top_wiring: FAIL, wrong arguments"
  exit 1
fi
base=$(realpath "$1")
new=$(realpath "$2")
work=$3
here=$(cd "$(dirname "$0")" && pwd)
top=wareham_acq
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")

# Hold the gated modules and the partition as boxes
# prove_gated.sh proves the gated modules one by one and the partition has its
# own proof, so here only their pins are compared.
boxes=(core_regs ahb_regs bias_ctrl snapshot_ctrl handoff_if acq_channel)
clocks=(clk_sys clk_uso clk_fe clk_trk hclk scan_clk)
resets=(rst_n hresetn trk_rst_n)

fail() {
  echo "prove_top_wiring: FAIL, $*"
  exit 1
}

for tree in "$base" "$new"; do
  [ -f "$tree/design.json" ] || fail "no design.json in $tree"
done
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/base" "$work/new" "$work/tied" "$work/intended" "$work/in" "$work"/run_*
mkdir -p "$work/in"
echo "prove_top_wiring: $top of $new against $base, in $work"

rtl_files() {
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$1/design.json"
}

# Copy the RTL of both trees
for tree in base new; do
  root=$base
  [ $tree = new ] && root=$new
  mkdir -p "$work/$tree"
  cp "$root/design.json" "$work/$tree/" || fail "cannot copy $root/design.json"
  for file in $(rtl_files "$root"); do
    mkdir -p "$work/$tree/$(dirname "$file")"
    cp "$root/$file" "$work/$tree/$file" || fail "cannot copy $root/$file"
  done
done

# Compare the boxes' ports
box_words=()
for box in "${boxes[@]}"; do
  box_words+=(--top "$box")
done
for tree in base new; do
  (cd "$work/$tree" && gatesyn ports "${box_words[@]}" --top $top -o "$work/${tree}_ports.json" $(rtl_files .)) \
    > "$work/${tree}_ports.log" 2>&1 || fail "ports of the $tree tree, see $work/${tree}_ports.log"
done
python3 - "$work/base_ports.json" "$work/new_ports.json" "$top" "${boxes[@]}" > "$work/new_pins.txt" <<'EOF' || fail "box ports differ beyond new inputs, see $work/new_pins.txt"
import json, sys
base = json.load(open(sys.argv[1]))["modules"]
new = json.load(open(sys.argv[2]))["modules"]
top = sys.argv[3]
wrong = []
for module in sys.argv[4:]:
    old_ports = {name: (port["direction"], len(port["bits"])) for name, port in base[module]["ports"].items()}
    new_ports = {name: (port["direction"], len(port["bits"])) for name, port in new[module]["ports"].items()}
    for name, shape in old_ports.items():
        if new_ports.get(name) != shape:
            wrong.append(f"{module}.{name} {shape} becomes {new_ports.get(name)}")
    for name, shape in new_ports.items():
        if name in old_ports:
            continue
        if shape != ("input", 1):
            wrong.append(f"{module}.{name} is a new {shape[0]} of {shape[1]} bits")
        elif name not in base[top]["ports"]:
            wrong.append(f"{module}.{name} has no top port of that name in release 1.1")
        else:
            print(module, name)
for line in wrong:
    print("wrong:", line)
sys.exit(1 if wrong else 0)
EOF
new_pins=()
while read -r module pin; do
  new_pins+=("$module.$pin")
done < "$work/new_pins.txt"
[ ${#new_pins[@]} -gt 0 ] || echo "prove_top_wiring: no box has a new pin"
echo "prove_top_wiring: new box pins in release 1.2: ${new_pins[*]:-none}"

# Write two release 1.1 references, whose boxes take the release 1.2 ports
# The tied one holds each new pin low, as release 1.1 behaves without the pin.
# The intended one puts each new pin on the top port of its name, the wiring
# that release 1.2 is meant to add and nothing else.
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
blackbox_words=()
for box in "${boxes[@]}"; do
  blackbox_words+=(--blackbox "$box")
done
top_file=$(cd "$work/base" && grep -lE "^\s*module\s+$top\b" $(rtl_files .)) || fail "no module $top in the base tree"
for golden in tied intended; do
  cp -r "$work/base" "$work/$golden"
  connects=()
  for item in "${new_pins[@]}"; do
    module=${item%.*}
    pin=${item#*.}
    box_file=$(cd "$work/new" && grep -lE "^\s*module\s+$module\b" $(rtl_files .)) || fail "no module $module in the new tree"
    old_file=$(cd "$work/base" && grep -lE "^\s*module\s+$module\b" $(rtl_files .)) || fail "no module $module in the base tree"
    cp "$work/new/$box_file" "$work/$golden/$old_file"
    if [ $golden = tied ]; then
      connects+=(--connect "$module.$pin=1'b0")
    else
      connects+=(--connect "$module.$pin=$pin")
    fi
  done
  if [ ${#connects[@]} -gt 0 ]; then
    python3 "$here/connect_box_pins.py" "$work/base/$top_file" "$work/$golden/$top_file" "${connects[@]}" \
      | sed "s/^connect_box_pins:/prove_top_wiring: $golden reference,/" || fail "cannot connect the new pins"
  fi
  (cd "$work/$golden" && gatesyn ref --top $top "${lib_words[@]}" "${blackbox_words[@]}" --names flat \
    -o "$work/in/$golden.v" --findings "$work/$golden/findings.txt" $(rtl_files .)) > "$work/ref_$golden.log" 2>&1 \
    || fail "reference $golden, see $work/ref_$golden.log"
done
cmp -s "$work/in/tied.v.boxes" "$work/in/intended.v.boxes" || fail "the two references have different boxes"
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/tied/findings.txt"; then
  golden_x=dont_care
fi

# Synthesize the release 1.2 top with the same boxes, as the flow does
sdc=$work/clocks.sdc
: > "$sdc"
for clock in "${clocks[@]}"; do
  echo "create_clock -name $clock -period 8.695 [get_ports $clock]" >> "$sdc"
done
synth_words=()
for box in "${boxes[@]}"; do
  synth_words+=(-blackbox "$box")
done
for reset in "${resets[@]}"; do
  synth_words+=(-reset "$reset")
done
echo "prove_top_wiring: synthesizing the release 1.2 top"
(cd "$work/new" && gatesyn "$here/../synth.tcl" -top $top -out "$work/synth" -sdc "$sdc" "${synth_words[@]}" \
  -- $(rtl_files .)) > "$work/synth.log" 2>&1 || fail "synthesis, see $work/synth.log"
cp "$work/synth/synth.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"
echo "prove_top_wiring: $(head -n 1 "$work/synth/synth_count.txt") in the top's own logic"

# Run one job in a folder of its own, with the inputs one folder below it
prove() {
  local name=$1 golden=$2 constants=$3
  local dir=$work/run_$name
  mkdir -p "$dir"
  cp -r "$work/in" "$dir/in"
  cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/net.v', 'in/$golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]
reset: {$(printf "%s: 0, " "${resets[@]}" | sed 's/, $//')}
reset_cycles: 4
constants: {$constants}
control_rule: off
hints: ['in/stages']
budget_wall_s: 1500
threads: 4
report_json: report.json
log_file: eqcheck.log
JOB
  local start=$SECONDS
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  local status=$?
  echo "prove_top_wiring: $name, golden $golden, constants {$constants}, exit $status after $((SECONDS - start)) s"
  grep -h 'Verdict' "$dir/run.log" | tail -n 1 | sed 's/^.*Verdict/prove_top_wiring:   verdict/' | cut -c1-400
  grep -h 'points that differ' "$dir/run.log" | sed 's/^.*diagnosis: /prove_top_wiring:   /' | cut -c1-400
  return $status
}

failures=()

# Compare the functional modes, which hold test_mode and scan_en low
prove functional tied "scan_en: 0, test_mode: 0"
[ $? -eq 0 ] || failures+=("functional comparison not proved")

# Free the test inputs against release 1.1 as it is, where only the new pins may differ
prove free tied ""
status=$?
if [ ${#new_pins[@]} -eq 0 ]; then
  [ $status -eq 0 ] || failures+=("free comparison not proved, and no box has a new pin")
elif [ $status -ne 1 ]; then
  failures+=("free comparison gave exit $status where the new pins should differ")
else
  differing=$(grep -h 'points that differ' "$work/run_free/run.log" | tail -n 1 | sed -e 's/^.*): //' -e 's/ and \([0-9]*\) more/, (\1 more)/' | tr -d ' ' | tr ',' '\n' | sort)
  instances=$(for item in "${new_pins[@]}"; do
    module=${item%.*}
    pin=${item#*.}
    grep -oE "^\s*$module\s+\w+\s*\(" "$work/new/$top_file" | awk '{print $2}' | sed "s/(\$//; s/\$/.$pin/"
  done | sort)
  if [ "$differing" != "$instances" ]; then
    failures+=("free comparison differs at {$(echo $differing)}, not exactly at the new pins {$(echo $instances)}")
  else
    echo "prove_top_wiring: free comparison differs exactly at the new pins, as expected"
  fi
fi

# Free the test inputs against release 1.1 with the new pins on their top ports
prove intended intended ""
[ $? -eq 0 ] || failures+=("comparison with the new pins on their ports not proved")

# Report the verdict
if [ ${#failures[@]} -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "prove_top_wiring: $failure"
  done
  echo "prove_top_wiring: FAIL"
  exit 1
fi
echo "prove_top_wiring: PASS"
