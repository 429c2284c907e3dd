#!/usr/bin/env python3
"""Register cuts for a register-by-register comparison of two netlists."""

import argparse
import re
import sys

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def read_liberty(paths):
    """Output pins of each cell, and which cells hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = match.group(1)
                    outputs[cell] = set()
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and cell is not None and pin is not None and match.group(1) == "output":
                    outputs[cell].add(pin)
                if cell is not None and re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    sequential.add(cell)
                depth += text.count("{") - text.count("}")
                if depth <= 1:
                    pin = None
                if depth <= 0:
                    cell = None
    return outputs, sequential


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def registers(lines, sequential):
    names = []
    for line in lines:
        match = CELL_RE.match(line)
        if match and match.group(1) in sequential:
            names.append(strip_name(match.group(2)))
    return names


def cut(lines, top, names, outputs):
    """Drive the outputs of the named registers from new input ports."""
    ports = {name: "cut_register_%d" % index for index, name in enumerate(names)}
    header = None
    for index, line in enumerate(lines):
        if re.match(r"\s*module\s+\\?%s\s*\(" % re.escape(top), line):
            header = index
            break
    if header is None:
        sys.exit(f"cut_registers: no module {top}")
    end = header
    while ");" not in lines[end]:
        end += 1

    # Drop the registers, keeping their output nets
    kept = []
    buffers = []
    found = set()
    current = None
    for index, line in enumerate(lines):
        if index <= end:
            kept.append(line)
            continue
        match = CELL_RE.match(line)
        if current is None and match and strip_name(match.group(2)) in ports:
            current = (match.group(1), strip_name(match.group(2)))
            found.add(current[1])
            continue
        if current is not None:
            pin = PIN_RE.match(line)
            if pin and pin.group(1) in outputs.get(current[0], ()) and pin.group(2).strip():
                net = pin.group(2).strip()
                if net.startswith("\\"):
                    net += " "
                buffer_name = verilog_name("%s_%s" % (ports[current[1]], pin.group(1)))
                buffers.append("  sg13g2_buf_1 %s (\n    .A(%s),\n    .X(%s)\n  );\n"
                               % (buffer_name, ports[current[1]], net))
            elif line.strip().startswith(");"):
                current = None
            elif not pin:
                sys.exit("cut_registers: unread line in %s: %s" % (current[1], line.strip()))
            continue
        if line.strip() == "endmodule" and buffers:
            kept.extend(buffers)
            buffers = []
        kept.append(line)

    # Add every cut as an input port on both sides, used or not
    if ports:
        close = kept[end].rindex(")")
        kept[end] = kept[end][:close] + ", " + ", ".join(ports.values()) + kept[end][close:]
        kept[end + 1:end + 1] = ["  input %s;\n" % port for port in ports.values()]
    return kept, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", metavar="NETLIST", help="print the register instances of a netlist")
    parser.add_argument("--cut", metavar="NAMES", help="registers to cut, one a line")
    parser.add_argument("netlists", nargs="*", help="pairs of input and output netlists")
    args = parser.parse_args()
    outputs, sequential = read_liberty(args.liberty)

    # List the registers
    if args.list:
        for name in registers(open(args.list).readlines(), sequential):
            print(name)
        return

    # Cut the same registers in every netlist
    names = sorted(line.strip() for line in open(args.cut) if line.strip())
    if len(args.netlists) % 2:
        sys.exit("cut_registers: netlists come in pairs of input and output")
    found = set()
    for source, target in zip(args.netlists[::2], args.netlists[1::2]):
        lines, cut_here = cut(open(source).readlines(), args.top, names, outputs)
        found |= cut_here
        open(target, "w").writelines(lines)
        print("cut_registers: %s, %d of %d registers cut, written to %s" % (source, len(cut_here), len(names), target))
    missing = set(names) - found
    if missing:
        sys.exit("cut_registers: in no netlist: %s" % ", ".join(sorted(missing)))


main()
