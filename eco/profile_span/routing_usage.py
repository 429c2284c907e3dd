#!/usr/bin/env python3
"""Routed wire use per square bin of a routed DEF, for the ECO's placement."""

import argparse
import re
import sys

# Track pitch in microns of the signal layers that the cells' neighbourhood uses
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bin", type=float, default=20.0, help="bin edge in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = None
    used = {}
    in_nets = False
    layer = None
    last = None
    segments = 0
    with open(args.def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue

            # Walk each routed piece point by point
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            if tokens and tokens[0] == "-":
                layer = None
                last = None
                continue
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                    continue
                if token == "(" and layer is not None and ")" in tokens[index + 3:index + 5]:
                    x_text, y_text = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x_text == "*" and last else (int(x_text) if x_text != "*" else None)
                    y = last[1] if y_text == "*" and last else (int(y_text) if y_text != "*" else None)
                    if x is None or y is None:
                        sys.exit("routing_usage: unreadable point in: %s" % line.strip())
                    if last is not None and layer in PITCH:
                        add_segment(used, layer, last, (x, y), units, args.bin)
                        segments += 1
                    last = (x, y)
                    index = tokens.index(")", index) + 1
                    continue
                if token == ";":
                    last = None
                index += 1
    if units is None or not in_nets:
        sys.exit("routing_usage: %s has no units or no NETS section" % args.def_file)

    # Share of the bin's tracks in use, over the signal layers together
    capacity = sum(args.bin / pitch * args.bin for pitch in PITCH.values())
    with open(args.out, "w") as handle:
        handle.write("# Routed wire use per %.0f um bin, written by eco/profile_span/routing_usage.py\n" % args.bin)
        handle.write("# from %s; generated, do not edit\n" % args.def_file)
        handle.write("set usage_bin %.1f\n" % args.bin)
        handle.write("array set routing_usage {\n")
        for (column, row), length in sorted(used.items()):
            handle.write("  %d,%d %.3f\n" % (column, row, length / capacity))
        handle.write("}\n")
    print("routing_usage: %d wire segments in %d bins, wrote %s" % (segments, len(used), args.out))


def add_segment(used, layer, start, end, units, size):
    """Add a straight segment's length to the bins it crosses."""
    x1, y1 = start[0] / units, start[1] / units
    x2, y2 = end[0] / units, end[1] / units
    length = abs(x2 - x1) + abs(y2 - y1)
    if length == 0:
        return
    steps = max(1, int(length / (size / 4)))
    for step in range(steps):
        fraction = (step + 0.5) / steps
        x = x1 + (x2 - x1) * fraction
        y = y1 + (y2 - y1) * fraction
        key = (int(x // size), int(y // size))
        used[key] = used.get(key, 0.0) + length / steps


if __name__ == "__main__":
    main()
