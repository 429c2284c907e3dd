#!/usr/bin/env python3
"""Register group activity on the workload.

monitor: finds every register bit of a netlist and the clock gate in front of
it, and writes a testbench top that counts, for each group, the core cycles in
which its value changes and the edges of its clock.
table: turns the counts that the simulation printed into a reStructuredText table.
"""

import argparse
import json
import re
import sys
from collections import OrderedDict, defaultdict

BENCH = "power_func_lo_tb"

TEMPLATE = """Register group activity on the workload
=======================================

This file is written by ``tests/power_func_lo/register_activity.py`` from
@SOURCE@. Do not edit it by hand.

Each group is a module instance, or for an instance of 200 bits or more one
of its registers of 8 bits or more. The registers and the clock gate in front
of each are those of the release's final netlists, and the values are those
of the RTL in the same simulation. A group changes in a core cycle when any of
its bits differs from the cycle before. The clock is enabled in a cycle when
the group's clock has an edge. Groups on the ungated core clock are enabled in
every cycle. The window is the search of the workload at func_lo rates, from
1 us after the move to func_lo to the end of the run, @CORE_EDGES@ core cycles.
Rows of the partition are those of ``u_channel0``. Registers in the
``clk_fe``, ``clk_trk`` and ``hclk`` domains are counted per core cycle too
and are marked by their domain.

Clock gates open in the window: @CLOCKS@.

@TABLE@

Core groups of 8 bits or more that change in under 10% of core cycles
---------------------------------------------------------------------

@QUIET@
"""
DUT = f"{BENCH}.wareham_acq_tb.dut"
FLOP = re.compile(r"^sg13g2_s?df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp")
DOMAIN_OF_SOURCE = {"u_fe_clock": "clk_fe", "u_trk_clock": "clk_trk", "u_ahb_clock": "hclk"}


def read_netlist(path):
    """Return the instances of the first module as (cell, name, pins)."""
    text = open(path).read()
    instances = []
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|acq_channel)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    for chunk in text.split(";"):
        match = statement.match(chunk)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def clock_sources(instances):
    """Map each flop to the clock gate or clock driver found above it."""
    drivers = {}
    for cell, name, pins in instances:
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)
    sources = {}
    for cell, name, pins in instances:
        if not FLOP.match(cell):
            continue
        net = pins.get("CLK")
        source = "port"
        for _ in range(64):
            if net not in drivers:
                break
            driver_cell, driver_name, driver_pins = drivers[net]
            if GATE.match(driver_cell):
                source = re.sub(r"\.u_\w+$", "", driver_name)
                break
            if not PASS_THROUGH.match(driver_cell):
                source = driver_name.split(".")[0]
                break
            net = driver_pins.get("A")
        sources[name] = source
    return sources


def split_register(name):
    """Register name and bit of a flop instance, as the RTL names them."""
    base = re.sub(r"\$.*$", "", name).strip()
    match = re.match(r"^(.*?)(\[\d+\])$", base)
    register = match.group(1) if match else base
    return register, base


def instance_of(register):
    parts = register.split(".")
    last = 0
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            last = index + 1
    return ".".join(parts[:last])


def reference(path):
    """Hierarchical reference to an RTL name with generate indices."""
    return ".".join(part if re.match(r"^[A-Za-z_][\w]*(\[\d+\])*$", part) else f"\\{part} " for part in path.split("."))


def make_monitor(args):
    registers = OrderedDict()
    groups = OrderedDict()
    levels = [("", args.top_netlist), (args.partition + ".", args.channel_netlist)]
    for prefix, netlist in levels:
        level = "partition" if prefix else "top"
        instances = read_netlist(netlist)
        sources = clock_sources(instances)
        bits = defaultdict(int)
        clocks = defaultdict(set)
        for cell, name, pins in instances:
            if FLOP.match(cell):
                register, bit = split_register(name)
                bits[register] += 1
                clocks[register].add(sources[name])
        if not bits:
            sys.exit(f"register_activity: no flops in {netlist}")
        by_instance = defaultdict(list)
        for register in sorted(bits):
            registers[prefix + register] = {"level": level, "bits": bits[register], "clocks": sorted(clocks[register])}
            by_instance[instance_of(register)].append(register)

        # One row an instance, and one a register of the larger instances
        for instance, names in sorted(by_instance.items()):
            full_instance = prefix + instance if instance else (args.partition + " (own)" if prefix else "(top own)")
            width = sum(bits[name] for name in names)
            groups[f"{level}:{full_instance}"] = {
                "level": level, "instance": full_instance, "register": "", "width": width,
                "members": [prefix + name for name in names],
                "clocks": sorted({source for name in names for source in clocks[name]})}
            if width < args.split_bits:
                continue
            for name in names:
                if bits[name] >= args.register_bits:
                    groups[f"{level}:{full_instance}:{name}"] = {
                        "level": level, "instance": full_instance, "register": name[len(instance) + 1 if instance else 0:],
                        "width": bits[name], "members": [prefix + name], "clocks": sorted(clocks[name])}

    # Edges of every clock gate, counted while the window is open
    sources = sorted({(group["level"], source) for group in groups.values() for source in group["clocks"]})
    lines = ["// Register group activity, written by register_activity.py", "`timescale 1ns/1ps", "",
             "module register_activity_tb;", "", f"  {BENCH} {BENCH} ();", "",
             f"  wire core_clock = {DUT}.clk_core;", "  bit window_open = 1'b0;", "  longint core_edges = 0;", ""]
    clock_index = {}
    counted = []
    for index, (level, source) in enumerate(sources):
        clock_index[(level, source)] = index
        if source == "port" or "clock_mux" in source or source in DOMAIN_OF_SOURCE:
            continue
        prefix = args.partition + "." if level == "partition" else ""
        counted.append(index)
        lines.append(f"  longint clock_edges_{index} = 0;")
        lines.append(f"  always @(posedge {DUT}.{reference(prefix + source)}.gated_clk) if (window_open) clock_edges_{index}++;")
    lines.append("")

    # Each register whole, packed, so that arrays count as one value
    register_index = {}
    for index, register in enumerate(registers):
        register_index[register] = index
        target = f"{DUT}.{reference(register)}"
        lines.append(f"  wire [$bits({target})-1:0] value_{index} = {{>>{{{target}}}}};")
        lines.append(f"  logic [$bits({target})-1:0] last_{index};")
        lines.append(f"  bit changed_{index};")
    lines += [f"  longint changes_{index} = 0;" for index in range(len(groups))]
    lines += ["", "  // Open the window with the power run's", "  initial begin",
              f"    wait ({BENCH}.window_start >= 0.0);"]
    lines += [f"    last_{index} = value_{index};" for index in range(len(registers))]
    lines += ["    window_open = 1'b1;", "  end", "",
              "  // Count the cycles in which each group differs from the cycle before",
              "  always @(posedge core_clock) begin", "    if (window_open) begin", "      core_edges++;"]
    for index in range(len(registers)):
        lines.append(f"      changed_{index} = value_{index} != last_{index};")
        lines.append(f"      last_{index} = value_{index};")
    for index, group in enumerate(groups.values()):
        condition = " || ".join(f"changed_{register_index[member]}" for member in group["members"])
        lines.append(f"      if ({condition}) changes_{index}++;")
    lines += ["    end", "  end", "", "  final begin", '    $display("ACTIVITY core_edges %0d", core_edges);']
    lines += [f'    $display("ACTIVITY clock {index} %0d", clock_edges_{index});' for index in counted]
    lines += [f'    $display("ACTIVITY group {index} %0d", changes_{index});' for index in range(len(groups))]
    lines += ["  end", "", "endmodule", ""]
    open(args.out, "w").write("\n".join(lines))
    description = {"groups": [{key: value for key, value in group.items() if key != "members"} for group in groups.values()],
                   "clocks": [{"index": index, "level": level, "source": source} for (level, source), index in clock_index.items()]}
    json.dump(description, open(args.groups, "w"), indent=1)
    print(f"register_activity: {len(registers)} registers in {len(groups)} groups, {len(counted)} clock gates, monitor {args.out}")


def clock_name(source):
    if source == "port" or "clock_mux" in source:
        return "clk_core"
    return DOMAIN_OF_SOURCE.get(source, source.split(".")[-1])


def domain(source):
    if source in DOMAIN_OF_SOURCE:
        return DOMAIN_OF_SOURCE[source]
    return "core"


def make_table(args):
    description = json.load(open(args.groups))
    counts = {}
    clock_counts = {}
    core_edges = None
    for line in open(args.log):
        fields = line.split()
        if fields[:2] == ["ACTIVITY", "core_edges"]:
            core_edges = int(fields[2])
        elif fields[:2] == ["ACTIVITY", "group"]:
            counts[int(fields[2])] = int(fields[3])
        elif fields[:2] == ["ACTIVITY", "clock"]:
            clock_counts[int(fields[2])] = int(fields[3])
    if not core_edges or len(counts) != len(description["groups"]):
        sys.exit(f"register_activity: the log {args.log} holds {len(counts)} of {len(description['groups'])} groups"
                 f" and {core_edges} core edges")
    clock_of = {(clock["level"], clock["source"]): clock["index"] for clock in description["clocks"]}

    def enabled(group):
        shares = []
        for source in group["clocks"]:
            index = clock_of[(group["level"], source)]
            shares.append(clock_counts[index] / core_edges if index in clock_counts else 1.0)
        return min(shares), max(shares)

    rows = []
    quiet = []
    for index, group in enumerate(description["groups"]):
        changed = counts[index] / core_edges
        low, high = enabled(group)
        gates = ", ".join(clock_name(source) for source in group["clocks"])
        domains = sorted({domain(source) for source in group["clocks"]})
        enable_text = f"{100 * low:.1f}" if low == high else f"{100 * low:.1f} to {100 * high:.1f}"
        name = group["instance"] if not group["register"] else f"{group['instance']}.{group['register']}"
        rows.append([group["level"], name, str(group["width"]), gates, ", ".join(domains),
                     f"{100 * changed:.2f}", enable_text])
        if changed < 0.10 and domains == ["core"] and group["width"] >= 8:
            quiet.append((group, changed, low))

    headers = ["level", "group", "bits", "clock", "domain", "changes (% of core cycles)", "clock enabled (%)"]
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    text = TEMPLATE
    quiet_lines = [f"- {group['instance']}{('.' + group['register']) if group['register'] else ''}"
                   f" ({group['width']} bits): changes in {100 * changed:.2f}% of core cycles,"
                   f" clock enabled in {100 * low:.1f}%" for group, changed, low in quiet]
    result = text.replace("@TABLE@", "\n".join(out)).replace("@CORE_EDGES@", f"{core_edges:,}")
    result = result.replace("@QUIET@", "\n".join(quiet_lines)).replace("@SOURCE@", args.source)
    result = result.replace("@CLOCKS@", ", ".join(f"{clock['source']} {100 * clock_counts[clock['index']] / core_edges:.1f}%"
                                                    for clock in description["clocks"] if clock["index"] in clock_counts))
    open(args.out, "w").write(result)
    print(f"register_activity: {len(rows)} rows over {core_edges} core cycles, {len(quiet)} core groups under 10%,"
          f" table {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor")
    monitor.add_argument("--top-netlist", required=True)
    monitor.add_argument("--channel-netlist", required=True)
    monitor.add_argument("--partition", default="u_channel0")
    monitor.add_argument("--split-bits", type=int, default=200, help="instances of this many bits get a row a register")
    monitor.add_argument("--register-bits", type=int, default=8, help="smallest register given a row")
    monitor.add_argument("--out", required=True)
    monitor.add_argument("--groups", required=True)
    table = commands.add_parser("table")
    table.add_argument("--groups", required=True)
    table.add_argument("--log", required=True)
    table.add_argument("--source", required=True, help="what was simulated, for the text")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    make_monitor(args) if args.command == "monitor" else make_table(args)


if __name__ == "__main__":
    main()
