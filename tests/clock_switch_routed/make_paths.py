#!/usr/bin/env python3
"""Netlist names for the routed clock switch testbench."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of wareham_acq")
    parser.add_argument("out", help="include file to write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the cell instances and their pin connections
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        instances[name] = (cell, pins)

    problems = []

    # Count the scan chains
    scan = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    if not scan:
        problems.append("no scan_in bus")

    # Find the mux output cell and the snapshot macros
    mux = r"\u_clock_mux.u_core_test.u_cell"
    if mux not in instances:
        problems.append("no instance " + mux)
    banks = []
    for bank in range(4):
        name = r"\u_snapshot_ctrl.g_bank[%d].u_snapshot.u_macro" % bank
        if name not in instances:
            problems.append("no instance " + name)
        banks.append(name)

    # Find the flop that drives the snapshot valid flag
    valid_net = r"\u_snapshot_ctrl.snapshot_valid "
    valid = [name for name, (cell, pins) in instances.items()
             if re.search(r"\.Q\(\s*" + re.escape(valid_net) + r"\)", pins)]
    if len(valid) != 1:
        problems.append("%d flops drive %s" % (len(valid), valid_net.strip()))

    if problems:
        for problem in problems:
            print("make_paths: " + problem)
        sys.exit(1)

    # Write the defines
    lines = [
        "`define SCAN_CHAINS %d" % (int(scan.group(1)) + 1),
        "`define MUX_OUTPUT dut.%s .X" % mux,
        "`define VALID_INPUT dut.%s .D" % valid[0],
    ]
    for bank, name in enumerate(banks):
        lines.append("`define SNAPSHOT_MEMORY%d dut.%s .i_SRAM_1P_behavioral_bm_bist.memory" % (bank, name))
    lines.append("`define SNAPSHOT_CLOCK dut.%s .A_CLK" % banks[0])
    lines.append("`define SNAPSHOT_OUTPUT dut.%s .A_DOUT" % banks[0])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_paths: %d instances, valid flag in %s, %s scan chains"
          % (len(instances), valid[0], int(scan.group(1)) + 1))


if __name__ == "__main__":
    main()
