#!/usr/bin/env python3
"""Copy an RTL file with the enables of named clock gates tied high."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    names = sys.argv[3:]
    text = open(source).read()
    opened = []
    for name in names:
        pattern = re.compile(r"(\bclock_gate\s+%s\s*\((?:(?!\);).)*?\.enable\s*\()([^;]*?)(\)\s*,)" % re.escape(name), re.S)
        text, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
        if count:
            opened.append(name)
    open(target, "w").write(text)
    print(" ".join(opened))


main()
