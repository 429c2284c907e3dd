#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from the patched netlist."""

import argparse
import re
import sys

CELL_RE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_liberty(path):
    """Pin directions of each cell, and which cells hold state."""
    directions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = match.group(1)
                directions[cell] = {}
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and cell is not None:
                pin = match.group(1)
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and cell is not None and pin is not None:
                directions[cell][pin] = match.group(1)
            if cell is not None and re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                sequential.add(cell)
            if cell is not None and "clock_gating_integrated_cell" in text:
                sequential.add(cell)
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                pin = None
            if depth <= 0:
                cell = None
    return directions, sequential


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [strip_name(part) for part in inner.split(",")]
    return [strip_name(expression)]


def read_netlist(path):
    """Instances with their pin connections, and the port bits."""
    instances = {}
    ports = set()
    current = None
    with open(path) as handle:
        for line in handle:
            match = PORT_RE.match(line)
            if match and current is None:
                name = match.group(4)
                if match.group(2) is None:
                    ports.add(name)
                else:
                    high = int(match.group(2))
                    low = int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add("%s[%d]" % (name, bit))
                continue
            match = CELL_RE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                current = (match.group(1), strip_name(match.group(2)))
                instances[current[1]] = {"master": current[0], "pins": {}}
                continue
            if current is not None:
                match = PIN_RE.match(line)
                if match:
                    bits = split_bits(match.group(2))
                    pins = instances[current[1]]["pins"]
                    if len(bits) == 1:
                        pins[match.group(1)] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins["%s[%d]" % (match.group(1), len(bits) - 1 - index)] = bit
                elif line.strip().startswith(");"):
                    current = None
    return instances, ports


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for pin directions")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--release-netlist", required=True, help="netlist of the release RTL")
    parser.add_argument("--prefix", default="eco_profile_span_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    instances, ports = read_netlist(args.netlist)
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        sys.exit("cone_patch: no changed register listed in %s" % args.changed)

    # Take the registers that only the patched netlist has as added
    release, _ = read_netlist(args.release_netlist)
    added = sorted(name for name, instance in instances.items()
                   if instance["master"] in sequential and name not in release)
    for name in changed:
        if name not in release:
            sys.exit("cone_patch: changed register %s is not in the release netlist" % name)
    print("cone_patch: %d instances, %d changed and %d added registers" % (len(instances), len(changed), len(added)))

    # Find the driver of every net
    drivers = {}
    loads = {}
    for name, instance in instances.items():
        master = instance["master"]
        for pin, net in instance["pins"].items():
            base_pin = pin.split("[")[0]
            direction = directions.get(master, {}).get(pin, directions.get(master, {}).get(base_pin))
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))
            elif master in directions:
                sys.exit("cone_patch: pin %s of %s has no direction" % (pin, master))
            else:
                # Macros and partitions that the Liberty lacks: only their outputs can bound a cone
                drivers.setdefault(net, (name, pin)) if pin not in ("clk_core",) else None

    def is_cone_cell(name):
        master = instances[name]["master"]
        return (name.startswith("_") and master in directions and master not in sequential)

    # Walk each register's data input back to registers, ports and macros
    cone_cells = []
    boundary = {}
    register_cone = {}
    for register in changed + added:
        if register not in instances:
            sys.exit("cone_patch: register %s is not in the netlist" % register)
        start = instances[register]["pins"].get("D")
        if start is None:
            sys.exit("cone_patch: register %s has no D pin" % register)
        pending = [start]
        seen_nets = set()
        while pending:
            net = pending.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            if net in ports:
                boundary[net] = ("port", net)
                continue
            if net not in drivers:
                sys.exit("cone_patch: net %s in the cone of %s has no driver" % (net, register))
            driver, pin = drivers[net]
            if not is_cone_cell(driver):
                boundary[net] = ("pin", driver, pin)
                continue
            if driver not in register_cone:
                register_cone[driver] = register
                cone_cells.append(driver)
            for cell_pin, cell_net in instances[driver]["pins"].items():
                if directions[instances[driver]["master"]].get(cell_pin) == "input":
                    pending.append(cell_net)

    # Name the copies, their nets and the references to what stays
    def reference(net):
        if net in boundary:
            kind = boundary[net]
            if kind[0] == "port":
                return "port " + tcl_word(kind[1])
            return "pin %s %s" % (tcl_word(kind[1]), kind[2])
        return "net " + tcl_word(args.prefix + "net" + net.strip("_"))

    lines = [
        "# Cones of the changed registers, written by eco/profile_span/cone_patch.py",
        "# from %s; generated, do not edit" % args.netlist,
        "",
        "# Copied cells: name, cell, owning register, pins",
        "set patch_cells {",
    ]
    for name in cone_cells:
        instance = instances[name]
        pins = []
        for pin, net in sorted(instance["pins"].items()):
            pins.append("%s {%s}" % (pin, reference(net)))
        lines.append("  {%s %s %s {%s}}" % (tcl_word(args.prefix + name.strip("_")), instance["master"],
                                           tcl_word(register_cone[name]), " ".join(pins)))
    lines.append("}")
    lines.append("")

    # Registers: data input, and for an added register the registers whose clock and reset nets it shares
    lines.append("# Registers: name, cell, kind, data input, neighbours on the same clock and reset")
    lines.append("set patch_registers {")
    for register in changed + added:
        instance = instances[register]
        kind = "changed" if register in changed else "added"
        siblings = {}
        for pin in ("CLK", "RESET_B"):
            net = instance["pins"].get(pin)
            candidates = [name for name, load_pin in loads.get(net, [])
                          if load_pin == pin and name not in added and name != register
                          and instances[name]["master"] not in ("acq_channel",)]
            if not candidates:
                sys.exit("cone_patch: no release register shares %s of %s" % (pin, register))
            # Prefer the nearest bit of the same register
            stem = register.split("[")[0]
            bit = re.search(r"\[(\d+)\]", register)
            def distance(name):
                other = re.search(r"\[(\d+)\]", name)
                if not name.startswith(stem + "[") or bit is None or other is None:
                    return (1, 0, name)
                return (0, abs(int(bit.group(1)) - int(other.group(1))), name)
            candidates.sort(key=distance)
            siblings[pin] = candidates[0]
        lines.append("  {%s %s %s {%s} %s %s}" % (tcl_word(register), instance["master"], kind,
                                               reference(instance["pins"]["D"]),
                                               tcl_word(siblings["CLK"]), tcl_word(siblings["RESET_B"])))
    lines.append("}")
    lines.append("")
    lines.append("set patch_cell_count %d" % (len(cone_cells) + len(added)))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cone_patch: %d cone cells, %d boundary nets, %d cells in the patch, wrote %s"
          % (len(cone_cells), len(boundary), len(cone_cells) + len(added), args.out))


if __name__ == "__main__":
    main()
