#!/usr/bin/env python3
"""Delay count check"""

import argparse
import os
import re
import sys

ACCUMULATOR_BITS = 13
GRID_ENTRIES = 1024
PACKAGE_LINE = re.compile(r"^\s*localparam\s+int\s+NUM_DELAYS\s*=\s*([0-9_]+)\s*;", re.M)
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.M)
ACCUMULATOR = re.compile(r"^(.*?)u_correlator_bank\.accumulator_([iq])\[(\d+)\]")
TAP = re.compile(r"^(.*?)u_code_delay\.taps\[(\d+)\]")
NOT_CELLS = {"module", "wire", "input", "output", "inout", "assign", "reg"}


def package_delays(path):
    """NUM_DELAYS of an acq_pkg.sv"""
    with open(path) as handle:
        found = PACKAGE_LINE.findall(handle.read())
    if len(found) != 1:
        raise ValueError(f"{len(found)} NUM_DELAYS lines")
    return int(found[0].replace("_", "")), "localparam"


def netlist_delays(path):
    """Delay count of each correlator bank in a netlist, or None if it holds none"""
    banks = {}
    with open(path) as handle:
        text = handle.read()
    for cell, name in INSTANCE_LINE.findall(text):
        if cell in NOT_CELLS:
            continue
        found = ACCUMULATOR.match(name)
        if found:
            bank = banks.setdefault(found.group(1), {"i": set(), "q": set(), "taps": set()})
            bank[found.group(2)].add(int(found.group(3)))
            continue
        found = TAP.match(name)
        if found:
            banks.setdefault(found.group(1), {"i": set(), "q": set(), "taps": set()})["taps"].add(int(found.group(2)))
    if not banks:
        return None, "no correlator bank"

    # Both accumulators hold 13 bits a delay, and the delay line registers taps 2 to 2 N - 1
    counts = set()
    for prefix, bank in sorted(banks.items()):
        where = prefix + "u_correlator_bank"
        bits = len(bank["i"])
        count = bits // ACCUMULATOR_BITS
        if bank["i"] != bank["q"] or bank["i"] != set(range(count * ACCUMULATOR_BITS)) or count == 0:
            raise ValueError(f"{where}: accumulator flops are not whole {ACCUMULATOR_BITS}-bit delays "
                             f"({len(bank['i'])} I, {len(bank['q'])} Q)")
        if bank["taps"] != set(range(2, 2 * count)):
            raise ValueError(f"{where}: accumulators of {count} delays, but delay line taps "
                             f"{min(bank['taps'], default='-')} to {max(bank['taps'], default='-')}")
        counts.add(count)
    if len(counts) != 1:
        raise ValueError(f"correlator banks of {sorted(counts)} delays")
    count = counts.pop()
    return count, f"{len(banks)} correlator bank{'s' if len(banks) > 1 else ''}, " \
                  f"{2 * ACCUMULATOR_BITS * count} accumulator flops each"


def case_delays(folder):
    """Delay count of a case folder, from the rows of grids.hex that hold data"""
    path = os.path.join(folder, "grids.hex")
    words = []
    stated = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("//"):
                found = re.search(r"NUM_DELAYS (\d+)", text)
                if found:
                    stated = int(found.group(1))
            elif text:
                try:
                    words.append(int(text, 16))
                except ValueError:
                    raise ValueError(f"grids.hex line {number} does not parse: {text}") from None
    if not words or len(words) % GRID_ENTRIES:
        raise ValueError(f"grids.hex holds {len(words)} words, not whole grids of {GRID_ENTRIES}")

    # Entry 32 d + k, so the last row with data is delay N - 1
    grids = len(words) // GRID_ENTRIES
    rows = [d for d in range(GRID_ENTRIES // 32)
            if any(words[g * GRID_ENTRIES + 32 * d + k] for g in range(grids) for k in range(32))]
    if not rows:
        raise ValueError("grids.hex holds no data")
    count = rows[-1] + 1
    if stated is not None and stated != count:
        raise ValueError(f"grids.hex states NUM_DELAYS {stated}, but its last row with data is delay {count - 1}")
    return count, f"{grids} grids, last row with data delay {count - 1}"


def main():
    parser = argparse.ArgumentParser(description="Check that a package, netlists and cases agree on NUM_DELAYS")
    parser.add_argument("--package", required=True, help="acq_pkg.sv that the run compiles")
    parser.add_argument("--netlist", action="append", default=[], help="netlist that the run reads")
    parser.add_argument("--cases", help="case folder that the run reads")
    parser.add_argument("--label", default="num_delays")
    parser.add_argument("--print-count", action="store_true", help="print only the package's NUM_DELAYS")
    args = parser.parse_args()

    if args.print_count:
        try:
            print(package_delays(args.package)[0])
        except (OSError, ValueError) as error:
            print(f"{args.label}: FAIL, package {args.package}: {getattr(error, 'strerror', None) or error}",
                  file=sys.stderr)
            return 1
        return 0

    # Read each input, a file that cannot be read fails the check
    found = []
    faults = []
    inputs = [("package", args.package, package_delays)]
    inputs += [("netlist", path, netlist_delays) for path in args.netlist]
    if args.cases:
        inputs.append(("cases", args.cases, case_delays))
    for kind, path, reader in inputs:
        try:
            count, detail = reader(path)
        except (OSError, ValueError) as error:
            faults.append(f"{kind} {path}: {getattr(error, 'strerror', None) or error}")
            continue
        print(f"{args.label}: {kind} {path}: " + (detail if count is None else f"NUM_DELAYS {count} ({detail})"))
        if count is not None:
            found.append((kind, path, count))

    # The package's count must be every other input's
    netlist_faults = any(fault.startswith("netlist ") for fault in faults)
    if args.netlist and not netlist_faults and not any(kind == "netlist" for kind, _, _ in found):
        faults.append("no correlator bank in " + ", ".join(args.netlist))
    package = next((count for kind, _, count in found if kind == "package"), None)
    if package == 0:
        faults.append(f"NUM_DELAYS 0 in the package {args.package}")
    for kind, path, count in found:
        if package is not None and count != package:
            faults.append(f"NUM_DELAYS {package} in the package, {count} in the {kind} {path}")
    for fault in faults:
        print(f"{args.label}: FAIL, {fault}")
    if faults:
        return 1
    print(f"{args.label}: NUM_DELAYS {package} in every input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
