#!/usr/bin/env python3
"""Faulty RTL copies and assertion lines for the repair tests"""

import argparse
import re
import sys


def statement(lines, start):
    """Index of the line that ends the statement beginning at start"""
    for index in range(start, len(lines)):
        if lines[index].rstrip().endswith(";"):
            return index
    raise ValueError(f"no end of the statement at line {start + 1}")


def gate_fault(source, target):
    """Close the ping-pong buffer gate for one cycle in the middle of every block read"""
    lines = open(source).read().split("\n")
    found = []
    for index, line in enumerate(lines):
        if re.match(r"^\s*buffer_enable\s*<=", line):
            end = statement(lines, index)
            if re.search(r"\bread_window\b", "\n".join(lines[index:end + 1])):
                found.append((index, end))
    if len(found) != 1:
        raise ValueError(f"{len(found)} buffer_enable loads with read_window in {source}, expected 1")
    start, end = found[0]
    text = "\n".join(lines[start:end + 1])
    if len(re.findall(r"\bread_window\b", text)) != 1:
        raise ValueError(f"the buffer_enable load in {source} names read_window more than once")
    text = re.sub(r"\bread_window\b", "(read_window && (since_fft[12:0] != 13'(READS / 2)))", text)
    lines[start:end + 1] = text.split("\n")
    open(target, "w").write("\n".join(lines))


def late_pass_fault(source, target):
    """Start every pass after the first of a replay two cycles later than its period"""
    lines = open(source).read().split("\n")
    found = [i for i, line in enumerate(lines) if "16'(PASS_PERIOD - 1)" in line]
    if len(found) != 1:
        raise ValueError(f"{len(found)} pass counter wraps at PASS_PERIOD - 1 in {source}, expected 1")
    lines[found[0]] = lines[found[0]].replace("16'(PASS_PERIOD - 1)", "16'(PASS_PERIOD + 1)")
    open(target, "w").write("\n".join(lines))


def assertion_lines(source, phrase):
    """First and last line of the assertions below the comment that holds phrase"""
    lines = open(source).read().split("\n")
    comment = next((i for i, line in enumerate(lines)
                    if line.strip().startswith("//") and phrase.lower() in line.lower()), None)
    if comment is None:
        raise ValueError(f"no comment with '{phrase}' in {source}")
    start = next((i for i in range(comment, len(lines)) if re.search(r"\bassert\b", lines[i])), None)
    if start is None:
        raise ValueError(f"no assertion below '{phrase}' in {source}")
    return comment + 1, statement(lines, start) + 1


def main():
    parser = argparse.ArgumentParser(description="Faulty copies and assertion lines for the repair tests")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("make", help="write a faulty copy of one RTL file")
    make.add_argument("fault", choices=["gate", "late_pass"])
    make.add_argument("source")
    make.add_argument("target")
    lines = commands.add_parser("lines", help="print the line range of an assertion")
    lines.add_argument("source")
    lines.add_argument("phrase")
    args = parser.parse_args()

    try:
        if args.command == "make":
            (gate_fault if args.fault == "gate" else late_pass_fault)(args.source, args.target)
        else:
            first, last = assertion_lines(args.source, args.phrase)
            print(f"{first} {last}")
    except (OSError, ValueError) as error:
        print(f"repairs: FAIL, {getattr(error, 'strerror', None) or error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
