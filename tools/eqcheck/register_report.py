#!/usr/bin/env python3
"""Registers that a register-by-register comparison finds unpaired or changed."""

import json
import sys


def fail(text):
    sys.exit("register_report: " + text)


def read(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))
    for key in ("verdict", "exit_code", "comparison", "diagnosis"):
        if key not in report:
            fail("%s has no %s" % (path, key))
    return report


def unpaired(report):
    """Registers of either netlist without a partner, from the first pass."""
    reasons = [reason.get("code") for reason in report.get("reasons", [])]
    if report["verdict"] != "INCONCLUSIVE" or reasons != ["unmatched-registers"]:
        fail("first pass ended %s %s, not on unpaired registers alone" % (report["verdict"], reasons))
    names = []
    for entry in report["diagnosis"].get("unmatched", []):
        if entry.get("cause") != "no partner" or entry.get("design") not in ("golden", "candidate"):
            fail("unpaired register not understood: %s" % entry)
        names.append((entry["design"], entry["register"]))
    if not names:
        fail("first pass names no unpaired register")
    return names


def changed(report):
    """Registers whose data input differs, from a complete pass."""
    comparison = report["comparison"]
    if report["verdict"] not in ("EQUIVALENT", "NOT-EQUIVALENT"):
        fail("pass ended %s: %s" % (report["verdict"], report.get("why", "")))
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        fail("%d of %d points compared" % (comparison["compare_points_compared"], comparison["compare_points_comparable"]))
    if comparison["differences_truncated"]:
        fail("the list of differences is cut short")
    if comparison["differences_found"] != len(comparison["differences"]):
        fail("%d differences found, %d listed" % (comparison["differences_found"], len(comparison["differences"])))
    names = []
    for difference in comparison["differences"]:
        point = difference["golden"]
        if difference["candidate"] != point or not point.endswith(":data"):
            fail("difference at %s / %s is not a register's data input" % (point, difference["candidate"]))
        names.append(point[:-len(":data")])
    return comparison["compare_points_compared"], names


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("unpaired", "changed"):
        fail("usage: register_report.py unpaired|changed REPORT")
    report = read(sys.argv[2])
    if sys.argv[1] == "unpaired":
        for design, name in unpaired(report):
            print(design, name)
        return
    compared, names = changed(report)
    print("compared", compared)
    for name in sorted(names):
        print("changed", name)


main()
