#!/usr/bin/env python3
"""Nets and spare cells of the replaced-flags ECO"""

import argparse
import collections
import csv
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan_shift"))
import liberty  # noqa: E402

SIGNATURE_BITS = 8192
EXHAUSTIVE_LIMIT = 18


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//", "module")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def read_places(path):
    places = {}
    inside = False
    entry = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        entry += line
        if line.rstrip().endswith(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            entry = ""
    return places


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.functions = {}
        self.sequential = set()
        directions = {}
        for master, cell in cells.items():
            for pin in cell.find("pin"):
                for name in pin.args:
                    directions.setdefault(master, {})[name] = pin.get("direction", "").strip()
                if pin.get("direction", "").strip() == "output" and pin.get("function"):
                    self.functions.setdefault(master, {})[pin.args[0]] = pin.get("function").strip()
            if cell.first("ff") or cell.first("latch") or cell.get("clock_gating_integrated_cell"):
                self.sequential.add(master)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in instances.items():
            if master in self.sequential and "Q" in pins:
                self.registers[name.split("$")[0]] = name

    def register(self, base):
        if base not in self.registers:
            raise SystemExit(f"find_nets: FAIL, register {base} not in the netlist")
        return self.registers[base]

    def output(self, base):
        return self.instances[self.register(base)][1]["Q"]

    def is_gate(self, net):
        source = self.driver.get(net)
        if source is None:
            return False
        master = self.instances[source[0]][0]
        return master not in self.sequential and master in self.functions

    def cone(self, net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            if self.is_gate(current):
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                for input_pin in liberty.names_in(self.functions[master][pin]):
                    stack.append(pins[input_pin])
        return found

    def leaves(self, net):
        return sorted(n for n in self.cone(net) if not self.is_gate(n))

    def evaluate(self, net, values, mask, cache):
        if net in cache:
            return cache[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        if not self.is_gate(net):
            return values[net]
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        expression = self.functions[master][pin]
        inputs = {input_pin: self.evaluate(pins[input_pin], values, mask, cache)
                  for input_pin in liberty.names_in(expression)}
        result = evaluate_words(liberty.parse_function(expression), inputs, mask)
        cache[net] = result
        return result


def evaluate_words(node, inputs, mask):
    kind = node[0]
    if kind == "name":
        return inputs[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate_words(node[1], inputs, mask)
    left = evaluate_words(node[1], inputs, mask)
    right = evaluate_words(node[2], inputs, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Decodes of the read multiplexer, as functions of the state and offset registers (state DECODE is 1)
def decode_terms(state, offset, mask):
    def low(bit):
        return mask ^ offset[bit]
    decode = state[0] & low_state(state, 1, mask) & low_state(state, 2, mask)
    below_0x20 = mask
    for bit in range(5, 16):
        below_0x20 &= low(bit)
    return {
        "decode_low": decode & below_0x20,
        "not_decode": mask ^ decode,
        "not_low_offset4": mask ^ (below_0x20 & offset[4]),
        "offset3_offset2": offset[3] & offset[2],
        "select_id": decode & below_0x20 & low(4) & low(3) & low(2),
        "not_select_id": mask ^ (decode & below_0x20 & low(4) & low(3) & low(2)),
    }


def low_state(state, bit, mask):
    return mask ^ state[bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the release top")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the release top")
    parser.add_argument("--spares", required=True, help="spare-cell table of the release top")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reach", type=float, default=400.0, help="largest distance in um from a net's driver")
    parser.add_argument("--out", required=True, help="Tcl file of the found nets")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    masters = {master for master, _ in instances.values()}
    netlist = Netlist(instances, liberty.read_cells([args.liberty], masters))
    places = read_places(args.def_file)
    report = open(args.report, "w")

    def note(text):
        print("find_nets: " + text)
        report.write(text + "\n")

    # Register outputs and pins that the change takes as they stand
    found = collections.OrderedDict()
    for channel in range(4):
        found[f"detection_{channel}"] = netlist.output(f"u_bias_ctrl.g_channel[{channel}].u_sweep.detection")
        found[f"waiting_{channel}"] = netlist.output(f"u_handoff_if.waiting[{channel}]")
        found[f"sweep_start_{channel}"] = netlist.output(f"u_core_regs.sweep_start[{channel}]")
        found[f"reconfig_{channel}"] = netlist.output(f"u_core_regs.reconfig[{channel}]")
        found[f"running_{channel}"] = netlist.output(f"u_bias_ctrl.g_channel[{channel}].u_sweep.running")
    for bit in (0, 4, 5, 6, 7):
        register = netlist.register(f"u_core_regs.response_rdata[{bit}]")
        found[f"read_data_{bit}"] = netlist.instances[register][1]["D"]
    for channel in range(4):
        register = netlist.register(f"u_handoff_if.waiting[{channel}]")
        found[f"waiting_reset_{channel}"] = netlist.instances[register][1]["RESET_B"]
        found[f"waiting_clock_{channel}"] = netlist.instances[register][1]["CLK"]

    # Signatures of every net in the read data cones, with the high offset bits mostly 0
    random.seed(1)
    mask = (1 << SIGNATURE_BITS) - 1
    cone = set()
    for bit in range(32):
        register = netlist.register(f"u_core_regs.response_rdata[{bit}]")
        cone |= netlist.cone(netlist.instances[register][1]["D"])
    values = {}
    offset_nets = [netlist.output(f"u_core_regs.offset[{bit}]") for bit in range(16)]
    state_nets = [netlist.output(f"u_core_regs.state[{bit}]") for bit in range(3)]
    for net in sorted(n for n in cone if not netlist.is_gate(n)):
        word = random.getrandbits(SIGNATURE_BITS)
        if net in offset_nets[5:]:
            for _ in range(3):
                word &= random.getrandbits(SIGNATURE_BITS)
        values[net] = word
    for net in offset_nets + state_nets:
        values.setdefault(net, random.getrandbits(SIGNATURE_BITS))
    targets = decode_terms([values[n] for n in state_nets], [values[n] for n in offset_nets], mask)
    cache = {}
    matches = collections.defaultdict(list)
    for net in sorted(cone):
        if not netlist.is_gate(net):
            continue
        word = netlist.evaluate(net, values, mask, cache)
        for term, target in targets.items():
            if word == target:
                matches[term].append(net)

    # Prove each candidate over every value of its support, and take the first in name order
    support_nets = set(offset_nets + state_nets)
    for term in targets:
        proved = []
        for net in matches[term]:
            leaves = netlist.leaves(net)
            if not set(leaves) <= support_nets or len(leaves) > EXHAUSTIVE_LIMIT:
                continue
            if exhaustive_match(netlist, net, leaves, term, state_nets, offset_nets):
                proved.append(net)
        if not proved:
            note(f"FAIL: no net of the read multiplexer is {term}")
            raise SystemExit(1)
        found[term] = proved[0]
        note(f"{term}: {len(matches[term])} candidates, {len(proved)} proved over their support: {' '.join(proved)}")

    for term, net in found.items():
        source = netlist.driver.get(net)
        place = places.get(source[0]) if source else None
        where = f"driver {source[0]}/{source[1]} at ({place[0]:.0f}, {place[1]:.0f}) um" if place else "no placed driver"
        note(f"net {term} = {net}, {where}, {len(netlist.loads.get(net, []))} loads")

    # Spare cells per group, and their distance to the drivers of the nets that they would take
    groups = collections.OrderedDict()
    with open(args.spares) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            groups.setdefault(row["group"], []).append(row)
    drivers = {}
    for term, net in found.items():
        source = netlist.driver.get(net)
        if source and source[0] in places:
            drivers[term] = places[source[0]]
    note("spare cells per group within %.0f um of a driver of the change (kinds: count)" % args.reach)
    for group, rows in groups.items():
        x = sum(float(r["x_um"]) for r in rows) / len(rows)
        y = sum(float(r["y_um"]) for r in rows) / len(rows)
        near = sorted(term for term, (dx, dy) in drivers.items() if abs(dx - x) + abs(dy - y) <= args.reach)
        if not near:
            continue
        kinds = collections.Counter(re.sub(r"^spare_\d+_", "", r["instance"]).rstrip("_0123456789") for r in rows)
        note(f"group {group} at ({x:.0f}, {y:.0f}) um: {', '.join(f'{k} {n}' for k, n in sorted(kinds.items()))}; "
             f"{len(near)} nets within reach: {' '.join(near)}")

    with open(args.out, "w") as handle:
        handle.write(f"# Nets of the replaced-flags ECO, written by eco/replaced_flags/find_nets.py from {args.netlist}\n")
        for term, net in found.items():
            handle.write(f"set eco_net({term}) {{{net}}}\n")
    report.close()


def exhaustive_match(netlist, net, leaves, term, state_nets, offset_nets):
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        word = 0
        for pattern in range(width):
            if pattern >> index & 1:
                word |= 1 << pattern
        values[leaf] = word
    for leaf in state_nets + offset_nets:
        values.setdefault(leaf, 0)
        if leaf not in leaves:
            values[leaf] = None
    state = [values[n] for n in state_nets]
    offset = [values[n] for n in offset_nets]
    if any(v is None for v in state + offset):
        # A term that ignores a register it needs cannot match; give the unused ones a free value
        state = [v if v is not None else 0 for v in state]
        offset = [v if v is not None else 0 for v in offset]
        if term_depends_on_missing(term, leaves, state_nets, offset_nets):
            return False
    target = decode_terms(state, offset, mask)[term]
    return netlist.evaluate(net, values, mask, {}) == target


def term_depends_on_missing(term, leaves, state_nets, offset_nets):
    needed = set(state_nets) | set(offset_nets[5:])
    if term == "offset3_offset2":
        needed = set(offset_nets[2:4])
    elif term in ("select_id", "not_select_id"):
        needed |= set(offset_nets[2:5])
    elif term == "not_low_offset4":
        needed = set(offset_nets[4:])
    elif term == "not_decode":
        needed = set(state_nets)
    return not needed <= set(leaves)


if __name__ == "__main__":
    main()
