#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""

import argparse
import fnmatch
import os
import re
import sys

ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
MAX_CELL_FREE_CHANNEL_UM = 60.0
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_CEILING = 0.75
TOP_ASPECT_RANGE = (1.9, 2.1)
SRAM_PREFIX = "RM_IHPSG13_"
SCAN_FLOP_PREFIX = "sg13g2_sdf"
SPARE_PREFIX = "spare_"
USED_HEADER = ["instance", "master", "group", "use"]
BUFFER_MASTER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")


class Layout:
    """The parts of a DEF that the checks need."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(self.um(v) for v in die.groups())
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            entry = {"master": master, "status": None, "origin": None, "orient": None}
            if place:
                entry["status"] = place.group(1)
                entry["origin"] = (self.um(place.group(2)), self.um(place.group(3)))
                entry["orient"] = place.group(4)
            self.components[name] = entry
        self.pins = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[match.group(1)] = {
                "net": match.group(2),
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "places": [(self.um(x), self.um(y)) for x, y in places],
            }
        self.placement_blockages = []
        self.routing_blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not rect:
                continue
            box = tuple(self.um(v) for v in rect.groups())
            if statement.startswith("- PLACEMENT"):
                if "PARTIAL" not in statement:
                    self.placement_blockages.append(box)
            else:
                layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
                if layer:
                    self.routing_blockages.append((layer.group(1), box))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if match:
                self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def section(text, name):
        start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
        if not start:
            return []
        end = text.find(f"END {name}", start.end())
        return [s.strip() for s in text[start.end():end].split(";") if s.strip()]


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "inputs": set(), "outputs": set(), "pin_edge": None}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                masters[name]["inputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_used_spares(path):
    """Rows of the ECO's list of used spare cells by instance, and the lines that do not parse"""
    used = {}
    faults = []
    header = None
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split(",", 3)]
        if header is None:
            header = fields
            if fields != USED_HEADER:
                faults.append(f"line {number} is not the header {','.join(USED_HEADER)}")
            continue
        match = re.fullmatch(re.escape(SPARE_PREFIX) + r"(\d+)_\w+", fields[0])
        if len(fields) != 4 or not all(fields) or not fields[2].isdigit():
            faults.append(f"line {number} does not parse: {text}")
        elif not match or int(match.group(1)) != int(fields[2]):
            faults.append(f"line {number}: {fields[0]} is not a spare cell of group {fields[2]}")
        elif fields[0] in used:
            faults.append(f"line {number}: {fields[0]} is listed twice")
        else:
            used[fields[0]] = {"master": fields[1], "group": fields[2], "use": fields[3]}
    if header is None:
        faults.append("no header line")
    return used, faults


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def union_area(boxes, clip):
    """Area of the union of boxes inside clip, by coordinate compression."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def standard_cell_area(layout, masters):
    area = 0.0
    for component in layout.components.values():
        master = masters.get(component["master"])
        if master is None:
            raise KeyError(f"no LEF for {component['master']}")
        if component["master"].startswith(SRAM_PREFIX) or component["master"] == "acq_channel":
            continue
        area += master["size"][0] * master["size"][1]
    return area


def macros_of(layout, masters):
    found = {}
    for name, component in layout.components.items():
        if component["master"].startswith(SRAM_PREFIX) or component["master"] == "acq_channel":
            found[name] = dict(component, box=box_of(component, masters))
    return found


def check_utilization(checker, floorplan, placed, masters, settings):
    macros = macros_of(floorplan, masters)
    blocked = union_area(floorplan.placement_blockages + [m["box"] for m in macros.values()], floorplan.die)
    die = floorplan.die
    free = (die[2] - die[0]) * (die[3] - die[1]) - blocked
    start = standard_cell_area(floorplan, masters) / free
    target = float(settings["target_utilization"])
    checker.report("starting utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                   f"{100 * start:.1f}% of {free:.0f} um2 outside macros and halos, target {100 * target:.0f}%")
    now = standard_cell_area(placed, masters) / free
    checker.report("placed utilization", now <= PLACED_UTILIZATION_CEILING,
                   f"{100 * now:.1f}%, ceiling {100 * PLACED_UTILIZATION_CEILING:.0f}%")


def check_keepouts(checker, layout, masters, settings):
    macros = macros_of(layout, masters)
    halo = float(settings["halo_side"])
    srams = {n: m for n, m in macros.items() if m["master"].startswith(SRAM_PREFIX)}
    uncovered = []
    for name, macro in srams.items():
        box = macro["box"]
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        clip = tuple(max(ring[i], layout.die[i]) if i < 2 else min(ring[i], layout.die[i]) for i in range(4))
        others = [m["box"] for n, m in macros.items() if n != name and m["master"] == "acq_channel"]
        covered = union_area(layout.placement_blockages + [box] + others, clip)
        total = (clip[2] - clip[0]) * (clip[3] - clip[1])
        if covered < total - 1.0:
            uncovered.append(name)
    checker.report("SRAM halos", not uncovered,
                   f"{len(srams)} SRAMs with {halo:.0f} um blocked around them" if not uncovered
                   else f"open halo at {', '.join(uncovered)}")

    keepouts = layout.placement_blockages + [m["box"] for m in macros.values()]
    intruders = []
    for name, component in layout.components.items():
        if name in macros or component["origin"] is None:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    checker.report("cells outside keep-outs", not intruders,
                   "none inside a macro or halo" if not intruders
                   else f"{len(intruders)} inside, such as {intruders[0]}")


def check_channels(checker, layout, masters):
    """A gap beside a macro that holds no cells must be at most 60 um wide."""
    macros = [m["box"] for m in macros_of(layout, masters).values()]
    die = layout.die
    widest = 0.0
    worst = None
    for box in macros:
        for side in ("left", "right", "bottom", "top"):
            # Nearest facing edge: die edge or another macro whose span overlaps
            if side in ("left", "right"):
                candidates = [die[0]] if side == "left" else [die[2]]
                for other in macros:
                    if other is box or not (other[1] < box[3] and box[1] < other[3]):
                        continue
                    if side == "left" and other[2] <= box[0]:
                        candidates.append(other[2])
                    if side == "right" and other[0] >= box[2]:
                        candidates.append(other[0])
                edge = max(candidates) if side == "left" else min(candidates)
                gap = (edge, box[1], box[0], box[3]) if side == "left" else (box[2], box[1], edge, box[3])
            else:
                candidates = [die[1]] if side == "bottom" else [die[3]]
                for other in macros:
                    if other is box or not (other[0] < box[2] and box[0] < other[2]):
                        continue
                    if side == "bottom" and other[3] <= box[1]:
                        candidates.append(other[3])
                    if side == "top" and other[1] >= box[3]:
                        candidates.append(other[1])
                edge = max(candidates) if side == "bottom" else min(candidates)
                gap = (box[0], edge, box[2], box[1]) if side == "bottom" else (box[0], box[3], box[2], edge)
            area = (gap[2] - gap[0]) * (gap[3] - gap[1])
            if area <= 0:
                continue
            blocked = union_area(layout.placement_blockages + macros, gap)
            width = min(gap[2] - gap[0], gap[3] - gap[1])
            if blocked >= 0.95 * area and width > widest:
                widest = width
                worst = gap
    checker.report("cell-free channels", widest <= MAX_CELL_FREE_CHANNEL_UM,
                   f"widest {widest:.1f} um, limit {MAX_CELL_FREE_CHANNEL_UM:.0f} um"
                   + (f" at {tuple(round(v, 1) for v in worst)}" if worst and widest > MAX_CELL_FREE_CHANNEL_UM else ""))


def pin_edge(layout, pin):
    x, y = pin["places"][0]
    die = layout.die
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get), x, y


def check_channel_pins(checker, layout, settings):
    die = layout.die
    width = die[2] - die[0]
    wrong = []
    signal = [n for n, p in layout.pins.items() if p["use"] not in ("POWER", "GROUND")]
    allowed = {settings["port_layer_horizontal"], settings["port_layer_vertical"]}
    for name in signal:
        pin = layout.pins[name]
        if not pin["places"]:
            wrong.append(f"{name} unplaced")
            continue
        edge, x, _ = pin_edge(layout, pin)
        if edge != "top" or x < die[0] + width / 2 or not set(pin["layers"]) <= allowed:
            wrong.append(f"{name} on {edge} at x {x:.1f} on {'/'.join(pin['layers'])}")
    checker.report("port side", not wrong,
                   f"{len(signal)} ports on the east half of the north edge, on {'/'.join(sorted(allowed))}"
                   if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")
    check_supply_pins(checker, layout, "TopMetal1")


def check_top_pins(checker, layout, settings):
    sides = {"bottom": settings["south_ports"], "top": settings["north_ports"],
             "left": settings["west_ports"], "right": settings["east_ports"]}
    ahb = [p for p in settings["north_ports"] if p not in ("hclk", "hresetn")]
    wrong = []
    counted = 0
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not pin["places"] or not wanted:
            wrong.append(f"{name} has no side")
            continue
        edge, _, _ = pin_edge(layout, pin)
        if edge != wanted[0]:
            wrong.append(f"{name} on {edge}, wanted {wanted[0]}")
        if any(fnmatch.fnmatchcase(name, p) for p in ahb) and not set(pin["layers"]) <= {"Metal2", "Metal4"}:
            wrong.append(f"{name} on {'/'.join(pin['layers'])}")
    checker.report("port sides", not wrong,
                   f"{counted} ports on their edges, AHB on Metal2 and Metal4"
                   if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")
    check_supply_pins(checker, layout, "TopMetal2")


def check_supply_pins(checker, layout, layer):
    supply = [p for p in layout.pins.values() if p["use"] in ("POWER", "GROUND")]
    layers = {l for p in supply for l in p["layers"]}
    checker.report("supply pins", bool(supply) and layers == {layer},
                   f"{len(supply)} pins on {'/'.join(sorted(layers)) or 'nothing'}, wanted {layer}")


def check_channel_macros(checker, layout, masters, settings):
    macros = macros_of(layout, masters)
    die = layout.die
    pingpong = sorted(n for n in macros if fnmatch.fnmatchcase(n, settings["pingpong_pattern"]))
    grid = [n for n in macros if fnmatch.fnmatchcase(n, settings["grid_pattern"])]
    wrong = []
    if len(pingpong) != 2 or len(grid) != 1:
        wrong.append(f"found {len(pingpong)} ping-pong and {len(grid)} grid SRAMs")
    for name in pingpong:
        macro = macros[name]
        if macro["orient"] != ORIENT_DEF["MX"] or abs(macro["box"][1] - die[1]) > 0.01:
            wrong.append(f"{name} {macro['orient']} at y {macro['box'][1]:.2f}")
    for name in grid:
        macro = macros[name]
        if (macro["orient"] != ORIENT_DEF["R0"] or abs(macro["box"][3] - die[3]) > 0.01
                or abs(macro["box"][0] - die[0]) > 0.01):
            wrong.append(f"{name} {macro['orient']} at {macro['box'][:2]}")
    for name, macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM"):
            wrong.append(f"{name} is {macro['status']}")
    checker.report("SRAM placement", not wrong,
                   "ping-pong on the south edge facing north, grid at the north-west corner facing south"
                   if not wrong else "; ".join(wrong))


def check_top_aspect(checker, layout):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    ratio = width / height
    low, high = TOP_ASPECT_RANGE
    checker.report("aspect ratio", low <= ratio <= high,
                   f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 with the long side east-west, "
                   f"wanted {low}:1 to {high}:1")


def check_top_macros(checker, layout, masters, settings):
    macros = macros_of(layout, masters)
    die = layout.die
    wrong = []

    channels = sorted((n for n, m in macros.items() if m["master"] == "acq_channel"),
                      key=lambda n: int(re.search(r"(\d+)", n).group(1)))
    corners = [(die[0], die[1]), (die[2], die[1]), (die[0], die[3]), (die[2], die[3])]
    orientations = [ORIENT_DEF[o] for o in settings["channel_orientations"]]
    if len(channels) != 4:
        wrong.append(f"found {len(channels)} partitions")
    for name, corner, orient in zip(channels, corners, orientations):
        box = macros[name]["box"]
        touches = (abs(corner[0] - box[0]) < 0.01 or abs(corner[0] - box[2]) < 0.01) and \
                  (abs(corner[1] - box[1]) < 0.01 or abs(corner[1] - box[3]) < 0.01)
        if not touches or macros[name]["orient"] != orient:
            wrong.append(f"{name} {macros[name]['orient']} at {box[:2]}")

    snapshots = sorted(n for n in macros if fnmatch.fnmatchcase(n, settings["snapshot_pattern"]))
    if len(snapshots) != 4:
        wrong.append(f"found {len(snapshots)} snapshot SRAMs")
    for lower, upper in (snapshots[0:2], snapshots[2:4]):
        low, up = macros[lower], macros[upper]
        facing = (low["orient"] == ORIENT_DEF["MX"] and up["orient"] == ORIENT_DEF["R0"]
                  and low["box"][3] < up["box"][1] and abs(low["box"][0] - up["box"][0]) < 0.01)
        if not facing:
            wrong.append(f"{lower} and {upper} do not face each other")
    west = macros[snapshots[0]]["box"][2] if snapshots else 0
    east = macros[snapshots[2]]["box"][0] if len(snapshots) > 2 else 0
    centre = (die[0] + die[2]) / 2
    if not west < centre < east:
        wrong.append("snapshot pairs are not west and east of the centre")

    profile = [n for n in macros if fnmatch.fnmatchcase(n, settings["profile_pattern"])]
    if len(profile) != 1 or not macros[profile[0]]["box"][0] < centre < macros[profile[0]]["box"][2]:
        wrong.append("profile SRAM is not across the centre line")
    for name, macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM"):
            wrong.append(f"{name} is {macro['status']}")
    checker.report("macro placement", not wrong,
                   "partitions in the corners, snapshot pairs face to face, profile SRAM in the centre"
                   if not wrong else "; ".join(wrong))

    # Top signals stay off the partitions, but for a rim of up to 1 um left open for the pins
    rim = 1.0
    missing = []
    for name in channels:
        box = macros[name]["box"]
        for layer in settings["blocked_layers"]:
            if not any(l == layer and all(0.0 <= inset <= rim + 0.01 for inset in
                                          (r[0] - box[0], r[1] - box[1], box[2] - r[2], box[3] - r[3]))
                       for l, r in layout.routing_blockages):
                missing.append(f"{name}/{layer}")
    checker.report("routing blockages over partitions", not missing,
                   f"{'/'.join(settings['blocked_layers'])} blocked over every partition"
                   if not missing else f"missing {', '.join(missing[:4])}")


def check_layers(checker, settings, level):
    wanted = {"acq_channel": "Metal5", "wareham_acq": "TopMetal1"}[level]
    top = settings.get("max_signal_layer")
    checker.report("routing layers", top == wanted,
                   f"signals up to {top}, wanted {wanted}")


def trace_chains(layout, masters):
    """Follow each scan input through scan flops and buffers to a scan output."""
    net_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def is_output(inst, pin):
        return pin in masters[layout.components[inst]["master"]]["outputs"]

    def step(net):
        """Next scan flop, or scan output port, reached from a net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    if re.match(r"scan_out\[\d+\]$", pin):
                        found.append(("port", pin))
                    continue
                master = layout.components[inst]["master"]
                if master.startswith(SCAN_FLOP_PREFIX) and pin == "SCD":
                    found.append(("flop", inst))
                elif BUFFER_MASTER.match(master) and pin == "A":
                    output = "Y" if "_inv_" in master else "X"
                    if (inst, output) in net_of:
                        pending.append(net_of[(inst, output)])
                elif not master.startswith("sg13g2_"):
                    found.append(("block", inst))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    # lockup latch between scan domains
                    if (inst, "Q") in net_of:
                        pending.append(net_of[(inst, "Q")])
        return found

    chains = {}
    problems = []
    for name, pin in sorted(layout.pins.items()):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        members = []
        current = pin["net"]
        while True:
            found = step(current)
            flops = [f for kind, f in found if kind == "flop"]
            ports = [f for kind, f in found if kind == "port"]
            if len(flops) > 1:
                problems.append(f"{name} forks after {members[-1] if members else name}")
                break
            if flops:
                if flops[0] in members or len(members) > len(layout.components):
                    problems.append(f"{name} loops at {flops[0]}")
                    break
                members.append(flops[0])
                current = net_of.get((flops[0], "Q"))
                if current is None:
                    problems.append(f"{name} stops at {flops[0]}, whose Q is open")
                    break
                continue
            if ports:
                chains[name] = (ports[0], members)
            elif not members and any(kind == "block" for kind, _ in found):
                pass  # a chain of a partition, which runs inside its block
            else:
                problems.append(f"{name} stops after {len(members)} flops")
            break
    return chains, problems


def check_used_list(checker, layout, used, faults):
    for name, row in used.items():
        if name not in layout.components:
            faults.append(f"{name} is not in the layout")
        elif layout.components[name]["master"] != row["master"]:
            faults.append(f"{name} is {layout.components[name]['master']}, the list says {row['master']}")
    checker.report("used spare list", not faults,
                   f"{len(used)} cells, each in the layout as its listed master" if not faults
                   else f"{len(faults)} faults, such as {faults[0]}")


def connections(layout, masters):
    """Net of each instance pin, and the instance pin that drives each net"""
    net_of = {}
    drivers = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst != "PIN" and pin in masters[layout.components[inst]["master"]]["outputs"]:
                drivers[net] = (inst, pin)
    return net_of, drivers


def clock_source(layout, masters, net_of, drivers, inst):
    """Clock gate, mux or port above a flop's clock pin, through cells of one input"""
    net = net_of.get((inst, "CLK"))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net not in drivers:
            ports = [pin for cell, pin in layout.nets[net] if cell == "PIN"]
            return f"port {ports[0]}" if ports else f"undriven net {net}"
        cell = drivers[net][0]
        inputs = masters[layout.components[cell]["master"]]["inputs"]
        if len(inputs) != 1:
            return cell
        net = net_of.get((cell, next(iter(inputs))))
    return "no clock"


def latch_before(layout, net_of, drivers, inst):
    """Whether a lock-up latch lies between a flop's scan input and the flop or port before it"""
    net = net_of.get((inst, "SCD"))
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell = drivers[net][0]
        master = layout.components[cell]["master"]
        if master.startswith("sg13g2_dllrq"):
            return True
        if not BUFFER_MASTER.match(master):
            return False
        net = net_of.get((cell, "A"))
    return False


def check_used_flops(checker, layout, masters, chains, used_flops):
    """A used spare flop sits between flops of its own clock branch, a lock-up latch or a chain end."""
    net_of, drivers = connections(layout, masters)
    wrong = []
    for port, (_, members) in sorted(chains.items()):
        for position, name in enumerate(members):
            if name not in used_flops:
                continue
            source = clock_source(layout, masters, net_of, drivers, name)
            beside = []
            if position > 0 and not latch_before(layout, net_of, drivers, name):
                beside.append(members[position - 1])
            if position + 1 < len(members) and not latch_before(layout, net_of, drivers, members[position + 1]):
                beside.append(members[position + 1])
            sources = {other: clock_source(layout, masters, net_of, drivers, other) for other in beside}
            others = [f"{other} ({sources[other]})" for other in beside if sources[other] != source]
            print(f"      {name} on the chain from {port}, clock from {source}, beside {', '.join(beside) or 'no flop'}")
            if others or not beside:
                wrong.append(f"{name} beside {', '.join(others) or 'no flop of its own clock branch'}")
    stitched = {name for _, members in chains.values() for name in members}
    wrong += [f"{name} on no chain" for name in sorted(used_flops - stitched)]
    checker.report("used spare flops on their clock branch", not wrong,
                   (f"{len(used_flops)} used spare flops, each between flops of its own clock branch" if used_flops
                    else "no used spare flops") if not wrong
                   else f"{len(wrong)} misplaced, such as {wrong[0]}")


def check_scan(checker, layout, masters, settings, used=None):
    chains, problems = trace_chains(layout, masters)
    scan_flops = {n for n, c in layout.components.items() if c["master"].startswith(SCAN_FLOP_PREFIX)}
    plain_flops = [n for n, c in layout.components.items() if re.match(r"sg13g2_dfrbpq?_\d$", c["master"])]
    stitched = [f for _, members in chains.values() for f in members]
    wanted = int(settings["scan_chains"])
    checker.report("scan chains", len(chains) == wanted and not problems,
                   f"{len(chains)} chains, wanted {wanted}" + (f"; {problems[0]}" if problems else ""))
    paired = [n for n, (port, _) in chains.items() if n.replace("scan_in", "scan_out") != port]
    checker.report("scan port pairs", not paired,
                   "each scan_in[k] ends at scan_out[k]" if not paired else f"{paired[0]} ends elsewhere")
    # Count used spare flops with the registers, and keep the others off the chains
    all_spares = {n for n in scan_flops if n.startswith(SPARE_PREFIX)}
    used_flops = all_spares & set(used or {})
    spare_flops = all_spares - used_flops
    unused = "unused " if used is not None else ""
    missing = scan_flops - spare_flops - set(stitched)
    repeated = len(stitched) - len(set(stitched))
    checker.report("every flop on one chain", not missing and not repeated and not plain_flops,
                   f"{len(stitched)} scan flops stitched, {len(plain_flops)} plain flops left"
                   + (f", {len(used_flops)} used spare flops among them" if used is not None else "")
                   + (f", {len(missing)} off every chain such as {sorted(missing)[0]}" if missing else ""))
    if spare_flops:
        chained_spares = sorted(spare_flops & set(stitched))
        checker.report(f"{unused}spare flops off the chains", not chained_spares,
                       f"{len(spare_flops)} {unused}spare flops, none on a chain" if not chained_spares
                       else f"{len(chained_spares)} {unused}spare flops on a chain, such as {chained_spares[0]}")
    if used is not None:
        check_used_flops(checker, layout, masters, chains, used_flops)
    lengths = [len(m) for _, m in chains.values()]
    if lengths:
        print(f"      chain lengths {min(lengths)} to {max(lengths)}")
    pattern = settings.get("scan_sync_pattern", "*meta*")
    bad_ends = [n for n, (_, members) in chains.items() if members and fnmatch.fnmatchcase(members[-1], pattern)]
    checker.report("chain ends", not bad_ends,
                   "no chain ends on a synchronizer's first stage" if not bad_ends
                   else f"{bad_ends[0]} ends on {chains[bad_ends[0]][1][-1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["acq_channel", "wareham_acq"])
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--def", dest="placed",
                        help="placed DEF (default: placed.def, else scan_stitch.def, else final.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default: floorplan.def, which the top does without)")
    parser.add_argument("--used-spares", help="list of the spare cells that a metal-only change uses (CSV)")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    level_dir = os.path.join(args.build, args.level)
    placed_path = args.placed
    if placed_path is None:
        placed_path = os.path.join(level_dir, "placed.def")
        if not os.path.exists(placed_path):
            placed_path = os.path.join(level_dir, "scan_stitch.def")

        # A metal-only change keeps the final layout alone
        if not os.path.exists(placed_path) and os.path.exists(os.path.join(level_dir, "final.def")):
            placed_path = os.path.join(level_dir, "final.def")
    floorplan_path = args.floorplan or os.path.join(level_dir, "floorplan.def")
    if args.level == "wareham_acq" and not args.floorplan and not os.path.exists(floorplan_path):
        floorplan_path = None
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef")]
    if args.level == "wareham_acq":
        lefs.append(os.path.join(args.build, "acq_channel", "acq_channel.lef"))

    checker = Checker()
    try:
        print(f"Reading {floorplan_path} and {placed_path}" if floorplan_path else f"Reading {placed_path}")
        settings = read_settings(os.path.join(root, "flow", f"{args.level}.tcl"))
        masters = read_lef_masters(lefs)
        floorplan = Layout(floorplan_path) if floorplan_path else None
        placed = Layout(placed_path)
        die = placed.die
        print(f"      die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
              f"{len(placed.components)} instances")

        if args.level == "acq_channel":
            check_utilization(checker, floorplan, placed, masters, settings)
            check_channel_macros(checker, placed, masters, settings)
            check_channel_pins(checker, placed, settings)
        else:
            check_top_aspect(checker, placed)
            check_top_macros(checker, placed, masters, settings)
            check_top_pins(checker, placed, settings)
        check_keepouts(checker, placed, masters, settings)
        check_channels(checker, placed, masters)
        check_layers(checker, settings, args.level)
        used = None
        if args.used_spares:
            print(f"Reading the used spare cells from {args.used_spares}")
            used, faults = read_used_spares(args.used_spares)
            check_used_list(checker, placed, used, faults)
        check_scan(checker, placed, masters, settings, used)
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL  could not run: {error!r}")
        checker.failures += 1

    print("FAIL" if checker.failures else "PASS", f"({checker.failures} checks failed)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
