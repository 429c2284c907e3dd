#!/bin/bash
# Equivalence of the enable-gated modules with release 1.1

set -u

# Take the release 1.1 and release 1.2 trees, the work folder and any modules to run
base=$(realpath "$1")
new=$(realpath "$2")
work=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")

# Modules with enable gates: name, clocks, resets, idle gates held open on both sides
# The partition's configuration and frequency gates sit in acq_channel beside its
# idle gates, so it is proved with the buffer, FFT and grid gates open.
table=(
  "core_regs|clk|rst_n link_rst_n|"
  "ahb_regs|hclk|rst_n link_rst_n|"
  "bias_ctrl|clk|rst_n|"
  "snapshot_ctrl|clk|rst_n link_rst_n|"
  "handoff_if|clk_core clk_trk|core_rst_n core_link_rst_n trk_rst_n trk_link_rst_n|"
  "acq_channel|clk_core|rst_core_n|u_gate_buffer u_gate_fft u_gate_grid"
)

mkdir -p "$work" || { echo "prove_gated: cannot make $work"; exit 1; }
work=$(realpath "$work")
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")

# Read the RTL list of a tree
rtl_files() {
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$1/design.json"
}

# Ports of a flat netlist's top, one a line
ports() {
  python3 "$here/drop_port.py" --ports "$1" "$2" | sort
}

# Prove one module, leaving its verdict in $module_dir/verdict
prove() {
  local name=$1 clocks=$2 resets=$3 idle=$4
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/in" "$dir/base" "$dir/new"
  echo "prove_gated: $name, clocks {$clocks}, resets {$resets}"

  # Copy both trees, holding the idle gates open
  local tree file opened=""
  for tree in base new; do
    local root=$base
    [ $tree = new ] && root=$new
    cp "$root/design.json" "$dir/$tree/" || return 1
    for file in $(rtl_files "$root"); do
      mkdir -p "$dir/$tree/$(dirname "$file")"
      if [ -n "$idle" ]; then
        opened="$opened $(python3 "$here/open_gates.py" "$root/$file" "$dir/$tree/$file" $idle)" || return 1
      else
        cp "$root/$file" "$dir/$tree/$file" || return 1
      fi
    done
  done
  for gate in $idle; do
    grep -qw "$gate" <<< "$opened" || { echo "prove_gated: $name has no gate $gate"; return 1; }
  done
  if [ -n "$idle" ]; then
    echo "prove_gated: $name, held open:" $(tr ' ' '\n' <<< "$opened" | sort -u)
  fi

  # Write the release 1.1 reference
  local base_files=() new_files=()
  for file in $(rtl_files "$dir/base"); do base_files+=("$dir/base/$file"); done
  for file in $(rtl_files "$dir/new"); do new_files+=("$dir/new/$file"); done
  gatesyn ref --top "$name" "${lib_words[@]}" --names flat -o "$dir/in/ref.v" \
    --findings "$dir/in/findings.txt" "${base_files[@]}" > "$dir/ref.log" 2>&1 \
    || { echo "prove_gated: reference failed, see $dir/ref.log"; return 1; }

  # Synthesize release 1.2 as the flow does
  local sdc=$dir/clocks.sdc
  : > "$sdc"
  for clock in $clocks; do
    echo "create_clock -name $clock -period 8.695 [get_ports $clock]" >> "$sdc"
  done
  local reset_words=()
  for reset in $resets; do reset_words+=(-reset "$reset"); done
  gatesyn "$here/../synth.tcl" -top "$name" -out "$dir/synth" -sdc "$sdc" "${reset_words[@]}" \
    -- "${new_files[@]}" > "$dir/synth.log" 2>&1 \
    || { echo "prove_gated: synthesis failed, see $dir/synth.log"; return 1; }
  cp "$dir/synth/synth.v" "$dir/in/net.v"
  cp -r "$dir/synth/stages" "$dir/in/stages"

  # Tie scan_en low where release 1.1 has no such port
  ports "$dir/in/ref.v" "$name" > "$dir/ref_ports.txt"
  ports "$dir/in/net.v" "$name" > "$dir/net_ports.txt"
  local extra
  extra=$(comm -13 "$dir/ref_ports.txt" "$dir/net_ports.txt" | tr '\n' ' ')
  if [ "$extra" = "scan_en " ]; then
    python3 "$here/tie_input.py" "$dir/in/net.v" "$name" scan_en "$dir/in/net_tied.v" || return 1
    mv "$dir/in/net_tied.v" "$dir/in/net.v"
    ports "$dir/in/net.v" "$name" > "$dir/net_ports.txt"
    echo "prove_gated: $name, scan_en tied low, since release 1.1 has no such port"
  fi
  diff "$dir/ref_ports.txt" "$dir/net_ports.txt" > "$dir/ports.diff" \
    || { echo "prove_gated: ports differ, see $dir/ports.diff"; return 1; }

  # Fill in the job
  local constants=""
  grep -qx scan_en "$dir/net_ports.txt" && constants="scan_en: 0"
  local golden_x=free
  grep -Eq '^(x|undriven|full_case|parallel_case) ' "$dir/in/findings.txt" && golden_x=dont_care
  local control_rule=on
  [ "$(wc -w <<< "$clocks")" -gt 1 ] && control_rule=off
  cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$name'
verilog_design2_top: '$name'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
reset: {$(printf "%s: 0, " $resets | sed 's/, $//')}
reset_cycles: 4
constants: {$constants}
control_rule: $control_rule
hints: ['in/stages']
budget_wall_s: 1500
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF

  # Prove
  local start=$SECONDS
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  local status=$?
  grep -h 'Verdict' "$dir/run.log" | tail -1 | sed 's/^.*Verdict/prove_gated: verdict/' | cut -c1-300
  echo "prove_gated: $name, exit $status after $((SECONDS - start)) s"
  return $status
}

# Run every module, or those named
failed=()
passed=()
for row in "${table[@]}"; do
  IFS='|' read -r name clocks resets idle <<< "$row"
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  if prove "$name" "$clocks" "$resets" "$idle"; then
    passed+=("$name")
  else
    failed+=("$name")
  fi
done

# Report
echo "prove_gated: ${#passed[@]} proved: ${passed[*]:-none}"
if [ ${#failed[@]} -gt 0 ] || [ ${#passed[@]} -eq 0 ]; then
  echo "prove_gated: FAIL, not proved: ${failed[*]:-no module run}"
  exit 1
fi
echo "prove_gated: PASS"
