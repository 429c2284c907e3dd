#!/bin/bash
# Registers whose next state differs between two netlists

set -u

# Take the top, the release and patched netlists, work folder, output, clocks and libraries
top=$1
release=$2
patched=$3
work=$4
out=$5
clocks=$6
shift 6
libs=("$@")
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "changed_registers: FAIL ($*)"
  exit 1
}

for input in "$release" "$patched" "${libs[@]}"; do
  [ -e "$input" ] || fail "missing $input"
done
[ ${#libs[@]} -gt 0 ] || fail "no library given"

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -rf "$work/pair" "$work/cut"
mkdir -p "$work/pair/in" "$work/cut/in"
cp "$release" "$work/pair/in/release.v" || fail "copy of $release"
cp "$patched" "$work/pair/in/patched.v" || fail "copy of $patched"
lib_words=()
lib_list=""
for lib in "${libs[@]}"; do
  lib=$(realpath "$lib")
  lib_words+=(--liberty "$lib")
  lib_list="$lib_list'$lib', "
done
clock_list=$(printf "'%s', " $clocks)
echo "changed_registers: $top, $patched against $release, in $work"

# Write a job that pairs every register by name and compares its pins
write_job() {
  cat > "$1/job.yaml" <<EOF
input_paths: ['in/release.v', 'in/patched.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: [${clock_list%, }]
control_rule: off
max_reported_differences: 10000
budget_wall_s: 1500
threads: 4
report_json: report.json
log_file: eqcheck.log
EOF
}

# Run one pass and keep its exit code
run_pass() {
  write_job "$1"
  (cd "$1" && eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  grep -h 'Verdict' "$1/run.log" | tail -1
  [ -s "$1/report.json" ] || fail "no report from $1, see $1/run.log"
}

# Pair the registers
echo "changed_registers: pairing registers"
run_pass "$work/pair"
final=$work/pair
case $status in
  0|1)
    echo "changed_registers: every register is paired"
    ;;
  2)
    python3 "$here/register_report.py" unpaired "$work/pair/report.json" > "$work/unpaired.txt" || fail "unpaired registers, see $work/pair/run.log"

    # Check the checker's unpaired registers against the names in the netlists
    python3 "$here/cut_registers.py" "${lib_words[@]}" --top "$top" --list "$work/pair/in/release.v" | sort > "$work/release_registers.txt" || fail "registers of $release"
    python3 "$here/cut_registers.py" "${lib_words[@]}" --top "$top" --list "$work/pair/in/patched.v" | sort > "$work/patched_registers.txt" || fail "registers of $patched"
    comm -23 "$work/release_registers.txt" "$work/patched_registers.txt" | sed 's/^/golden /' > "$work/by_name.txt"
    comm -13 "$work/release_registers.txt" "$work/patched_registers.txt" | sed 's/^/candidate /' >> "$work/by_name.txt"
    diff <(sort "$work/unpaired.txt") <(sort "$work/by_name.txt") > "$work/unpaired.diff" || fail "unpaired registers differ from the names, see $work/unpaired.diff"
    removed=$(grep -c '^golden ' "$work/unpaired.txt")
    added=$(grep -c '^candidate ' "$work/unpaired.txt")
    echo "changed_registers: $added registers added and $removed removed"
    sed 's/^candidate /  added /; s/^golden /  removed /' "$work/unpaired.txt"

    # Cut the unpaired registers on both sides, so that each data input is compared in full
    cut -d' ' -f2 "$work/unpaired.txt" > "$work/cut_list.txt"
    python3 "$here/cut_registers.py" "${lib_words[@]}" --top "$top" --cut "$work/cut_list.txt" \
      "$work/pair/in/release.v" "$work/cut/in/release.v" "$work/pair/in/patched.v" "$work/cut/in/patched.v" || fail "register cuts"
    echo "changed_registers: comparing with the unpaired registers cut"
    run_pass "$work/cut"
    final=$work/cut
    [ $status -le 1 ] || fail "exit $status after the cuts, see $work/cut/run.log"
    ;;
  *)
    fail "exit $status, see $work/pair/run.log"
    ;;
esac

# List each register with a differing data input
python3 "$here/register_report.py" changed "$final/report.json" > "$work/changed.txt" || fail "differences, see $final/run.log"
compared=$(sed -n 's/^compared //p' "$work/changed.txt")
sed -n 's/^changed //p' "$work/changed.txt" > "$out" || fail "cannot write $out"
echo "changed_registers: $compared points compared, $(wc -l < "$out") registers changed, listed in $out"
