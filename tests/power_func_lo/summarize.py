#!/usr/bin/env python3
"""Power of the whole block in func_lo, from the figures of each level."""

import argparse
import sys

GROUPS = ["sequential", "combinational", "clock", "macro", "total"]


def read_figures(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        scope, values = fields[0], dict(zip(fields[1::2], fields[2::2]))
        missing = [group for group in GROUPS if group not in values]
        if missing:
            sys.exit(f"summarize: {path}: {scope} has no {', '.join(missing)}")
        rows.append((scope, values))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_figures(args.top)
    partitions = read_figures(args.partition)
    if len(top) != 1 or len(partitions) != 4:
        sys.exit(f"summarize: {len(top)} top and {len(partitions)} partition figures, 1 and 4 expected")
    if float(top[0][1]["partition_views_mw"]) > 0.0:
        sys.exit("summarize: the partitions' timing views carry power, which the top's figure would count twice")

    rows = [("top (own cells)", top[0][1])]
    rows += [(scope.rsplit("/", 1)[-1], values) for scope, values in partitions]
    total = {group: sum(float(values[group]) for _, values in rows) for group in GROUPS}
    headers = ["level", "instance"] + GROUPS + ["pins annotated"]
    table = []
    for name, values in rows:
        level = "top" if name.startswith("top") else "partition"
        annotated = f"{int(values['annotated']):,} of {int(values['pins']):,}"
        table.append([level, name] + [f"{float(values[group]):.3f}" for group in GROUPS] + [annotated])
    table.append(["block", "top and 4 partitions"] + [f"{total[group]:.3f}" for group in GROUPS] + [""])
    widths = [max(len(headers[column]), *(len(row[column]) for row in table)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines.append(rule)
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_func_lo: block {total['total']:.3f} mW (table {args.out})")


if __name__ == "__main__":
    main()
