#!/usr/bin/env python3
"""Bench runs on faulty copies of the replaced-flag RTL"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

FLAG_LINE = "replaced <= (detection & waiting) | (replaced & ~restart);"
RESTART_LINE = "assign sweep_restart = sweep_start | (reconfig & running);"
READ_LINE = "3'd7: read_value = {24'd0, handoff_replaced, handoff_waiting};"

# name, file, text, faulty text, bench runs that must fail
MUTANTS = [
    ("restart_wins", "rtl/top/handoff_if.sv", FLAG_LINE,
     "replaced <= ((detection & waiting) | replaced) & ~restart;", ["replaced_flags"]),
    ("start_only", "rtl/top/wareham_acq.sv", RESTART_LINE,
     "assign sweep_restart = sweep_start;", ["replaced_flags"]),
    ("any_reconfig", "rtl/top/wareham_acq.sv", RESTART_LINE,
     "assign sweep_restart = sweep_start | reconfig;", ["replaced_flags"]),
    ("set_without_waiting", "rtl/top/handoff_if.sv", FLAG_LINE,
     "replaced <= detection | (replaced & ~restart);", ["replaced_flags", "flag_resets"]),
    ("tracking_clear", "rtl/top/handoff_if.sv", FLAG_LINE,
     "replaced <= ((detection & waiting) | (replaced & ~restart)) & ~{4{core_clear}};", ["flag_resets"]),
    ("core_reset_keeps", "rtl/top/handoff_if.sv", "    if (!core_rst_n) begin\n      replaced <= 4'd0;",
     "    if (!core_rst_n) begin\n      replaced <= replaced;", ["flag_resets", "replaced_flags"]),
    ("bits_swapped", "rtl/top/core_regs.sv", READ_LINE,
     "3'd7: read_value = {24'd0, handoff_replaced[2], handoff_replaced[3], handoff_replaced[1:0], handoff_waiting};",
     ["replaced_flags"]),
    ("not_read", "rtl/top/core_regs.sv", READ_LINE,
     "3'd7: read_value = {28'd0, handoff_waiting};", ["collisions"]),
]

# An equivalent rewrite, which no run can catch: the bad input on which this check must fail
CONTROL = ("operands_swapped", "rtl/top/handoff_if.sv", FLAG_LINE,
           "replaced <= (waiting & detection) | (replaced & ~restart);", ["replaced_flags"])


def run_mutant(source, work, cases, mutant):
    name, path, text, faulty, runs = mutant
    copy = os.path.abspath(os.path.join(work, name))
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy, symlinks=True)
    target = os.path.join(copy, path)
    with open(target) as handle:
        content = handle.read()
    if content.count(text) != 1:
        return name, "not applied", f"{path} holds the text {content.count(text)} times"
    with open(target, "w") as handle:
        handle.write(content.replace(text, faulty))
    log = os.path.abspath(os.path.join(work, name + ".log"))
    env = dict(os.environ, BENCH_BUILD=os.path.abspath(os.path.join(work, name + "_build")))
    with open(log, "w") as handle:
        case_options = ["--cases", cases] if cases else []
        result = subprocess.run([os.path.join(copy, "tests", "run_bench.sh"), *case_options, *runs], cwd=copy, env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        failures = [line.strip() for line in handle if "BENCH FAIL" in line]
    if result.returncode != 0 and failures:
        return name, "caught", failures[0]
    if result.returncode != 0:
        return name, "not run", f"the bench stopped without a BENCH FAIL line (log {log})"
    return name, "survived", f"runs {' '.join(runs)} passed (log {log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="patched copy of the release 1.4 sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--control", action="store_true", help="add the equivalent rewrite, which must survive")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--cases", help="case folder of the bench runs, inside the copy unless absolute")
    args = parser.parse_args()

    mutants = list(MUTANTS) + ([CONTROL] if args.control else [])
    os.makedirs(args.work, exist_ok=True)
    print(f"bench_mutants: {len(mutants)} faulty copies of {args.source}, {args.jobs} at a time")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, verdict, detail in pool.map(lambda m: run_mutant(args.source, args.work, args.cases, m), mutants):
            print(f"bench_mutants: {name}: {verdict}: {detail}", flush=True)
            results.append(verdict)
    caught = results.count("caught")
    if caught == len(results):
        print(f"bench_mutants: PASS, {caught} of {len(results)} caught")
        return 0
    print(f"bench_mutants: FAIL, {caught} of {len(results)} caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
