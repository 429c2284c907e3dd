#!/usr/bin/env python3
"""Copy an RTL top with new box pins connected on its instances."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--connect", action="append", default=[], metavar="MODULE.PIN=EXPRESSION",
                        help="connect PIN of every instance of MODULE to EXPRESSION")
    args = parser.parse_args()
    text = open(args.source).read()

    # Add the connection after the instance's opening line
    for item in args.connect:
        match = re.fullmatch(r"(\w+)\.(\w+)=(.+)", item)
        if not match:
            sys.exit(f"connect_box_pins: cannot read {item}")
        module, pin, expression = match.groups()
        opening = re.compile(r"^([ \t]*)%s\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\([ \t]*$" % re.escape(module), re.M)
        instances = list(opening.finditer(text))
        if not instances:
            sys.exit(f"connect_box_pins: no instance of {module} in {args.source}")
        for instance in reversed(instances):
            end = text.index(");", instance.end())
            if re.search(r"\.%s\s*\(" % re.escape(pin), text[instance.end():end]):
                sys.exit(f"connect_box_pins: {instance.group(2)} already connects {pin}")
            line = f"{instance.group(1)}  .{pin} ({expression}),\n"
            text = text[:instance.end() + 1] + line + text[instance.end() + 1:]
            print(f"connect_box_pins: {module} {instance.group(2)}.{pin} to {expression}")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
