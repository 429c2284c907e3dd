#!/usr/bin/env python3
# Power by module and class of a sign-off run

import argparse
import json
import re
import sys
from collections import defaultdict, deque

# Output pins of the kit's standard cells
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

SRAM_CELL = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
REPAIR_NAME = re.compile(r"^(rebuffer|split|hold|input|output|wire|max_cap|max_length|load_slew|fanout|port_buffer_)\d+$")

CLASSES = [
    "clock network",
    "registers",
    "combinational",
    "repair buffers",
    "SRAM macros",
    "partitions",
    "antenna, fill and tap",
]

# Rows of the module table for cells that the layout added outside any module
LAYOUT_ROWS = {
    "clock network": "(clock tree)",
    "repair buffers": "(repair buffers)",
    "antenna, fill and tap": "(antenna, fill and tap)",
}


class InputError(Exception):
    pass


def progress(text):
    print(text, file=sys.stderr, flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}:1: expected the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: expected {len(header)} fields, found {len(fields)}: {line!r}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power that is not a number: {line!r}")
        if fields[0] in instances:
            raise InputError(f"{path}:{number}: instance {fields[0]} given twice")
        instances[fields[0]] = (fields[1], values)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the components, the connections of each net and the names of the clock nets."""
    components = {}
    nets = {}
    clock_nets = set()
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if words[1:2] != [section] or statement:
                    raise InputError(f"{path}:{number}: unexpected end of {section}")
                section = None
                continue
            if not statement and words[0] != "-":
                raise InputError(f"{path}:{number}: cannot parse this line of {section}: {line.strip()!r}")
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                if len(statement) < 3:
                    raise InputError(f"{path}:{number}: cannot parse this component: {' '.join(statement)!r}")
                components[def_name(statement[1])] = statement[2]
            else:
                name = def_name(statement[1])
                connections = []
                position = 2
                while position < len(statement) and statement[position] == "(":
                    if position + 3 >= len(statement) or statement[position + 3] != ")":
                        raise InputError(f"{path}:{number}: cannot parse the connections of net {name}")
                    connections.append((def_name(statement[position + 1]), statement[position + 2]))
                    position += 4
                nets[name] = connections
                if "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                    clock_nets.add(name)
            statement = []
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or no NETS section")
    return components, nets, clock_nets


def read_power_figure(path, key="power_mw"):
    try:
        figures = json.loads(read_text(path))["figures"]
        return float(figures[key])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figure {key} ({error})")


def first_level(name):
    return name.split(".", 1)[0] if "." in name else None


def classify(instances, components, nets, clock_nets, partition_cells):
    """Give each instance its class, and each net its driver and loads."""
    for name in instances:
        if name not in components:
            raise InputError(f"instance {name} of the power table is not in the layout")
    missing = [name for name in components if name not in instances]
    if missing:
        raise InputError(f"{len(missing)} cells of the layout have no power in the table, {missing[0]} among them")
    drivers = {}
    loads = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS and components.get(instance, "").startswith("sg13g2_"):
                drivers[net] = instance
            else:
                loads[net].append(instance)
    outputs = defaultdict(list)
    for net, instance in drivers.items():
        outputs[instance].append(net)

    classes = {}
    for name, (cell, _) in instances.items():
        if SRAM_CELL.match(cell):
            group = "SRAM macros"
        elif cell in partition_cells:
            group = "partitions"
        elif not cell.startswith("sg13g2_"):
            raise InputError(f"instance {name} is of cell {cell}, which is neither a kit cell, an SRAM nor a named partition")
        elif PHYSICAL_CELL.match(cell):
            group = "antenna, fill and tap"
        elif REGISTER_CELL.match(cell):
            group = "registers"
        elif any(net in clock_nets for net in outputs[name]):
            group = "clock network"
        elif "." not in name and REPAIR_NAME.match(name):
            group = "repair buffers"
        else:
            group = "combinational"
        classes[name] = group
    return classes, loads, drivers


def assign_modules(instances, classes, loads, drivers):
    """Give every cell a module: its own first level, or that of the nearest named cell that it drives."""
    modules = {}
    for name, group in classes.items():
        level = first_level(name)
        if level is not None:
            modules[name] = level
        elif group in LAYOUT_ROWS:
            modules[name] = LAYOUT_ROWS[group]
        elif group == "partitions":
            modules[name] = name

    # Walk back from the named cells through the logic that feeds them, nearest first. The walk
    # passes through repair buffers, which keep their own row.
    inputs = defaultdict(list)
    for net, instance_loads in loads.items():
        for instance in instance_loads:
            inputs[instance].append(net)
    reached = {name: modules[name] for name in modules if first_level(name) is not None}
    queue = deque(reached)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver is None or driver in reached or driver not in instances:
                continue
            if classes[driver] == "clock network" and first_level(driver) is None:
                continue
            reached[driver] = reached[name]
            modules.setdefault(driver, reached[name])
            queue.append(driver)

    traced = sum(1 for name in instances if first_level(name) is None and classes[name] in ("registers", "combinational") and name in modules)
    for name in instances:
        modules.setdefault(name, "(no module reached)")
    return modules, traced


def table(headings, rows, alignments):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if alignments[column] == "r" else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{abs(value) * 1e3:.3f}" if abs(value) < 5e-7 else f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Print the power of a sign-off run by class and by module as reStructuredText tables.")
    parser.add_argument("run", help="sign-off run folder, holding report.json, power/instances.tsv and layout/final.def")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="a partition cell and the report.json of its own sign-off run, whose power each instance takes")
    parser.add_argument("--title", help="title of the tables (default: the run folder's name)")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference from the report's power, in percent")
    arguments = parser.parse_args()

    run = arguments.run.rstrip("/")
    title = arguments.title or run.rsplit("/", 1)[-1]
    partition_power = {}
    for entry in arguments.partition:
        cell, separator, report = entry.partition("=")
        if not separator:
            raise InputError(f"--partition {entry}: expected CELL=REPORT")
        partition_power[cell] = read_power_figure(report) * 1e-3

    progress(f"Reading {run}/report.json")
    report_total = read_power_figure(f"{run}/report.json") * 1e-3
    progress(f"Reading {run}/power/instances.tsv")
    instances = read_instances(f"{run}/power/instances.tsv")
    progress(f"Reading {run}/layout/final.def")
    components, nets, clock_nets = read_def(f"{run}/layout/final.def")
    progress(f"{len(instances)} instances, {len(components)} components, {len(nets)} nets, {len(clock_nets)} clock nets")

    classes, loads, drivers = classify(instances, components, nets, clock_nets, partition_power)
    modules, traced = assign_modules(instances, classes, loads, drivers)

    # Sum by class and by module, each partition at its own run's power
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_module = defaultdict(lambda: defaultdict(float))
    module_cells = defaultdict(int)
    for name, (cell, values) in instances.items():
        if classes[name] == "partitions":
            values = [0.0, 0.0, 0.0, partition_power[cell]]
        entry = by_class[classes[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
        by_module[modules[name]][classes[name]] += values[3]
        module_cells[modules[name]] += 1
    total = sum(entry[4] for entry in by_class.values())

    print(f".. Generated by flow/power_table.py from {run}")
    print()
    heading = f"Power of {title} by class"
    print(heading)
    print("-" * len(heading))
    print()
    rows = []
    for group in CLASSES:
        if group not in by_class:
            continue
        cells, internal, switching, leakage, group_total = by_class[group]
        rows.append([group, cells, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(group_total), f"{100 * group_total / total:.1f}"])
    rows.append(["total", len(instances), milliwatts(sum(e[1] for e in by_class.values())), milliwatts(sum(e[2] for e in by_class.values())),
                 milliwatts(sum(e[3] for e in by_class.values())), milliwatts(total), "100.0"])
    print(table(["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share (%)"], rows, "lrrrrrr"))
    print()

    heading = f"Power of {title} by module"
    print(heading)
    print("-" * len(heading))
    print()
    columns = [group for group in CLASSES if group in by_class and group != "antenna, fill and tap"]
    rows = []
    for module in sorted(by_module, key=lambda key: -sum(by_module[key].values())):
        powers = by_module[module]
        module_total = sum(powers.values())
        rows.append([module, module_cells[module]] + [milliwatts(powers[group]) if group in powers else "" for group in columns]
                    + [milliwatts(module_total), f"{100 * module_total / total:.1f}"])
    rows.append(["total", len(instances)] + [milliwatts(by_class[group][4]) for group in columns] + [milliwatts(total), "100.0"])
    print(table(["module", "cells"] + [f"{group} (mW)" for group in columns] + ["total (mW)", "share (%)"], rows, "lr" + "r" * (len(columns) + 2)))
    print()

    # Split the repair buffers by the step that added them
    kinds = defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in instances.items():
        if classes[name] == "repair buffers":
            kind = REPAIR_NAME.match(name).group(1)
            kinds[kind][0] += 1
            kinds[kind][1] += values[3]
    if kinds:
        heading = f"Repair buffers of {title} by name"
        print(heading)
        print("-" * len(heading))
        print()
        rows = [[f"{kind}*", cells, milliwatts(power)] for kind, (cells, power) in sorted(kinds.items(), key=lambda item: -item[1][1])]
        rows.append(["total", sum(entry[0] for entry in kinds.values()), milliwatts(sum(entry[1] for entry in kinds.values()))])
        print(table(["name", "cells", "total (mW)"], rows, "lrr"))
        print()

    # Check the sum against the report's own total
    difference = 100 * (total - report_total) / report_total
    passed = abs(difference) <= arguments.tolerance
    print(f"Sum of the table {total * 1e3:.4f} mW, report.json power_mw {report_total * 1e3:.4f} mW, "
          f"difference {difference:+.4f} % (limit {arguments.tolerance} %): {'PASS' if passed else 'FAIL'}.")
    print(f"Clock network: every cell other than a register whose output drives a net that the layout marks USE CLOCK "
          f"({len(clock_nets)} nets). Cells of the synthesized logic without a module in their name take the module "
          f"of the nearest named cell that they drive, through repair buffers ({traced} cells).")
    groups = ", ".join(f"{key[:-len('_power_mw')]} {read_power_figure(f'{run}/report.json', key):.3f}"
                       for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"))
    print(f"The report's own groups, in mW: {groups}.")
    if not passed:
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_table.py: {error}", file=sys.stderr)
        sys.exit(2)
