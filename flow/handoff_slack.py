#!/usr/bin/env python3
"""Slack of the hand-off constraints"""

import argparse
import json
import pathlib
import sys

TOLERANCE_PS = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--work", required=True, help="folder of the timing sessions' figures")
parser.add_argument("--signoff", required=True, help="report.json of the level's sign-off run")
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
args = parser.parse_args()

work = pathlib.Path(args.work)
signoff_figures = {}
signoff_file = pathlib.Path(args.signoff)
if signoff_file.exists():
    signoff_figures = json.loads(signoff_file.read_text())["figures"]


def session(mode, corner, constraints):
    path = work / f"slack_{mode}_{corner}_{constraints}.txt"
    if not path.exists():
        return None
    fields = path.read_text().split()
    return float(fields[3]), float(fields[4])


def signoff_slack(side, mode, corner):
    prefix = f"{side}_slack_{mode}_{corner}_"
    for name, value in signoff_figures.items():
        if name.startswith(prefix) and name.endswith("_ns"):
            return value
    return None


def ns(value):
    return "-" if value is None else f"{value:.4f}"


# Compare each mode and corner, and print the table as it fills
rows = []
faults = []
header = f"{'mode':<13} {'corner':<6} {'check':<5} {'working':>9} {'hand-off':>9} {'diff ps':>8} {'sign-off':>9}"
print(f"Worst slack of {args.level} (ns), working against hand-off constraints")
print(header)
for mode in args.modes:
    for corner in args.corners:
        working = session(mode, corner, "working")
        handoff = session(mode, corner, "handoff")
        if working is None or handoff is None:
            faults.append(f"{mode} {corner}: no figure from the {'working' if working is None else 'hand-off'} session")
            continue
        for index, side in enumerate(["setup", "hold"]):
            difference = (handoff[index] - working[index]) * 1e3
            row = (f"{mode:<13} {corner:<6} {side:<5} {working[index]:>9.4f} {handoff[index]:>9.4f} "
                   f"{difference:>8.2f} {ns(signoff_slack(side, mode, corner)):>9}")
            print(row)
            rows.append(row)
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{mode} {corner} {side}: hand-off {handoff[index]:.4f} ns against working "
                              f"{working[index]:.4f} ns, {difference:+.2f} ps")

# Keep the table beside the timing reports
lines = [f"Worst slack of {args.level} (ns): working constraints read on the routed database against the",
         f"hand-off constraints, in the router's timer with the hand-off parasitics. They may differ by {TOLERANCE_PS:g} ps at most.",
         "The sign-off column is the figure of sign-off's own run, for reference.",
         "", header] + rows
lines += [""] + [f"FAIL: {fault}" for fault in faults] if faults else ["", "All within the tolerance."]
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

if faults:
    for fault in faults:
        print(f"HANDOFF FAIL: {fault}")
    sys.exit(1)
print(f"Hand-off constraints of {args.level} match the working ones within {TOLERANCE_PS:g} ps")
