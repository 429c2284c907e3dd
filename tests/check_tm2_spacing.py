#!/usr/bin/env python3
"""TopMetal2 wide-line spacing check (TM2.bR) on a DEF."""

import re
import sys

MIN_SPACING_UM = 5.0
WIDE_UM = 5.0
PARALLEL_RUN_UM = 50.0


def read_tm2_shapes(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    if start < 0:
        raise SystemExit(f"FAIL: {path} has no SPECIALNETS section")
    section = text[start:text.find("END SPECIALNETS", start)]

    shapes = []
    for statement in section.split(";"):
        net = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not net:
            continue
        # Paths: LAYER WIDTH [+ SHAPE X] ( x y ) ( x y ), with * for a repeated coordinate
        for match in re.finditer(
                r"(?:ROUTED|NEW)\s+TopMetal2\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
                r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            x1, y1, x2, y2 = (int(v) for v in (x1, y1, x2, y2))
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            shapes.append((net.group(1), tuple(v / units for v in box)))
        for match in re.finditer(
                r"RECT\s+TopMetal2\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (int(v) / units for v in match.groups())
            shapes.append((net.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return shapes


def width_of(box):
    return min(box[2] - box[0], box[3] - box[1])


def violations(shapes):
    found = []
    for i, (net_a, a) in enumerate(shapes):
        for net_b, b in shapes[i + 1:]:
            if max(width_of(a), width_of(b)) <= WIDE_UM:
                continue
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if gap_x <= 0 and gap_y <= 0:
                if net_a != net_b:
                    found.append(f"{net_a} overlaps {net_b} at {a} and {b}")
                continue
            # Side by side: apart along one axis, running together along the other
            if gap_y > 0 and gap_x < 0:
                gap, run = gap_y, -gap_x
            elif gap_x > 0 and gap_y < 0:
                gap, run = gap_x, -gap_y
            else:
                continue
            if run > PARALLEL_RUN_UM and gap < MIN_SPACING_UM:
                found.append(f"{net_a} and {net_b} {gap:.2f} um apart over {run:.1f} um at {a} and {b}")
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_tm2_spacing.py LAYOUT.def")
    path = sys.argv[1]
    print(f"Reading TopMetal2 shapes from {path}")
    try:
        shapes = read_tm2_shapes(path)
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    wide = sum(1 for _, box in shapes if width_of(box) > WIDE_UM)
    print(f"{len(shapes)} TopMetal2 shapes, {wide} wider than {WIDE_UM} um")
    if not shapes:
        print("FAIL: no TopMetal2 shapes to check")
        return 1
    found = violations(shapes)
    for line in found[:20]:
        print(f"  {line}")
    if found:
        print(f"FAIL: {len(found)} pairs closer than {MIN_SPACING_UM} um")
        return 1
    print(f"PASS: every wide TopMetal2 line keeps {MIN_SPACING_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
