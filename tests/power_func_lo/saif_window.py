#!/usr/bin/env python3
"""Cut a Verilator SAIF to the window that the dump covered.

Verilator counts toggles only from the $dumpvars call, but its DURATION and
every net's T0 also hold the time before it, as if each net were low then.
This takes that time off both, so that toggle rates are per second of the window.
The window's start is the DURATION less the longest time that a net was high,
since some net (a released reset or a tie cell) is high through the whole
window, and it must agree with the start that the run printed. Only the
bench's top instance is kept, because the power reader takes one instance
at the top of the file and Verilator also writes the package there.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("saif")
    parser.add_argument("--printed-us", type=float, required=True, help="window start that the run printed, to 1 ns")
    parser.add_argument("--top", default="power_func_lo_tb", help="top instance to keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    total = None
    longest_high = 0
    for line in open(args.saif):
        duration = re.match(r"^\(DURATION (\d+)\)", line)
        if duration:
            total = int(duration.group(1))
        high = re.search(r"\(T1 (\d+)\)", line)
        if high:
            longest_high = max(longest_high, int(high.group(1)))
    if total is None:
        sys.exit(f"saif_window: no DURATION in {args.saif}")
    start = total - longest_high
    if abs(start - args.printed_us * 1e6) > 500:
        sys.exit(f"saif_window: the window starts at {start} ps by the SAIF and at {args.printed_us} us by the run")
    nets = 0
    depth = 0
    skip_below = None
    kept = False
    with open(args.saif) as source, open(args.out, "w") as target:
        for line in source:
            before = depth
            depth += line.count("(") - line.count(")")
            if skip_below is not None:
                if depth <= skip_below:
                    skip_below = None
                continue
            instance = re.match(r"^\s*\(INSTANCE (\S+)", line)
            if instance and before == 1:
                if instance.group(1) != args.top:
                    skip_below = before
                    if depth <= before:
                        skip_below = None
                    continue
                kept = True
            duration = re.match(r"^\(DURATION (\d+)\)", line)
            if duration:
                if int(duration.group(1)) <= start:
                    sys.exit(f"saif_window: DURATION {duration.group(1)} ends before the window starts at {start}")
                line = f"(DURATION {int(duration.group(1)) - start})\n"
            match = re.search(r"\(T0 (\d+)\)", line)
            if match:
                low = int(match.group(1))
                if low < start:
                    sys.exit(f"saif_window: a net is low for {low} ps, less than the {start} ps before the window: {line.strip()}")
                line = line[:match.start(1)] + str(low - start) + line[match.end(1):]
                nets += 1
            target.write(line)
    if not nets or not kept:
        sys.exit(f"saif_window: no nets under {args.top} in {args.saif}")
    print(f"saif_window: {nets} nets cut to the window from {start} ps, {args.out}")


if __name__ == "__main__":
    main()
