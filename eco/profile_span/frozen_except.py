#!/usr/bin/env python3
"""Exception list of the ECO's frozen check, from the lists that the ECO stages write."""

import argparse
import sys
import tomllib

# Sign-off's frozen check leaves fill cells out and refuses a name that matches no change, so the
# displaced fill is listed by the ECO stages and in the run record, not here.
GROUPS = [
    ("added_registers", "registers that the patch adds, each on a clock leaf with room"),
    ("leaf_buffers", "clock leaf drivers that the ECO adds where no leaf has room"),
    ("removed_gates", "dead gates and antenna diodes of the replaced cones"),
]


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the ECO's build folder")
    parser.add_argument("--check", help="configuration whose [frozen] except list must equal the ECO's")
    parser.add_argument("--out", help="write the TOML lines here")
    args = parser.parse_args()

    # Take the added registers from the patch, the rest from the stages' lists
    added = set(name.replace("\\", "") for name in read_list(args.folder + "/eco_added.txt"))
    registers = []
    with open(args.folder + "/patch.tcl") as handle:
        for line in handle:
            fields = line.strip().strip("{}").split("} ")
            if len(fields) > 1 and " added {" in line:
                registers.append(line.strip()[2:].split("}")[0])
    missing = [name for name in registers if name not in added]
    if not registers or missing:
        sys.exit("frozen_except: added registers not found in the ECO layout: %s" % (missing or "none listed"))
    groups = {
        "added_registers": sorted(registers),
        "removed_gates": [name.replace("\\", "") for name in read_list(args.folder + "/eco_removed_gates.txt")],
        "leaf_buffers": read_list(args.folder + "/eco_leaf_buffers.txt"),
    }
    names = [name for key, _ in GROUPS for name in groups[key]]

    if args.out:
        lines = ["# Written by eco/profile_span/frozen_except.py from the ECO layout's lists; generated", "except = ["]
        for key, text in GROUPS:
            lines.append("  # %s (%d)" % (text, len(groups[key])))
            lines.extend('  "%s",' % name for name in groups[key])
        lines.append("]")
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("frozen_except: %d names in %s" % (len(names), args.out))

    if args.check:
        with open(args.check, "rb") as handle:
            committed = tomllib.load(handle).get("frozen", {}).get("except")
        if committed is None:
            sys.exit("frozen_except: FAIL, %s has no [frozen] except list" % args.check)
        extra = sorted(set(committed) - set(names))
        absent = sorted(set(names) - set(committed))
        for name in extra[:10]:
            print("frozen_except: listed but not changed by the ECO: %s" % name)
        for name in absent[:10]:
            print("frozen_except: changed by the ECO but not listed: %s" % name)
        if extra or absent:
            sys.exit("frozen_except: FAIL, %d extra and %d missing names in %s" % (len(extra), len(absent), args.check))
        print("frozen_except: PASS, the %d names of %s are those the ECO changed" % (len(names), args.check))


if __name__ == "__main__":
    main()
