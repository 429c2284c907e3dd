#!/usr/bin/env python3
# Layout figures of one level

import argparse
import collections
import os
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie")
CLOCK_GATE = "sg13g2_slgcp_1"
MUX_GATE = "sg13g2_lgcp_1"
LOCKUP = "scan_lockup_"
LATCH = re.compile(r"sg13g2_dllrq_\d+$")
SPARE = "spare_"
HOLD = "hold"


class Missing(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def read_lef(path):
    """Size, class and pin directions of every macro in a LEF file."""
    macros = {}
    name = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"class": "", "area": None, "outputs": set()}
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macros[name]["area"] = float(words[1]) * float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
            macros[name]["outputs"].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    if not macros:
        raise Missing(f"{path} holds no macro")
    return macros


def read_def(path):
    """Components and net connections of a DEF file."""
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not (design and components and nets):
        raise Missing(f"{path} lacks DESIGN, COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(2), re.M))
    if len(masters) != int(components.group(1)):
        raise Missing(f"{path} declares {components.group(1)} components and lists {len(masters)}")
    connections = {}
    for entry in re.split(r"^\s*- ", nets.group(2), flags=re.M)[1:]:
        head = entry.split("+", 1)[0]
        name = head.split(None, 1)[0]
        connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if len(connections) != int(nets.group(1)):
        raise Missing(f"{path} declares {nets.group(1)} nets and lists {len(connections)}")
    return design.group(1), masters, connections


def congestion(path):
    """Overflowing gcells of a congestion report: (overflow, direction, capacity, usage, box)."""
    entries = []
    pattern = re.compile(
        r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    text = read_text(path)
    for match in pattern.finditer(text):
        direction, capacity, usage, over = match.group(1), *map(int, match.group(2, 3, 4))
        box = tuple(float(value) for value in match.group(5, 6, 7, 8))
        entries.append((over, direction, capacity, usage, box))
    if text.count("violation type:") != len(entries):
        raise Missing(f"{path}: {text.count('violation type:')} entries, {len(entries)} read")
    return entries


def main():
    parser = argparse.ArgumentParser(description="Print the layout figures of one level's build folder.")
    parser.add_argument("build", help="build folder of the level, such as build/low_power/wareham_acq")
    parser.add_argument("--top", action="store_true", help="the level is the top, with partition instances")
    parser.add_argument("--hot", type=int, default=5, help="hot gcells and regions to list")
    parser.add_argument("--region", type=float, default=50.0, help="side of a congestion region in um")
    parser.add_argument("--window", type=float, default=300.0,
                        help="seconds before the end of global_route.log in which its reports must be written")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
    arguments = parser.parse_args()
    build = arguments.build
    missing = []

    def figure(name, value):
        print(f"{name:34s} {value}")

    def attempt(step):
        try:
            step()
        except Missing as error:
            missing.append(str(error))
            print(f"missing: {error}")

    print(f"layout_figures: {build}")

    # Overflow before and after the hold repair at global route
    # The router writes a congestion report only where some gcell overflows and
    # leaves an earlier run's report in place otherwise, so a report is read only
    # if it was written in the last minutes of the stage's log.
    route_log = os.path.join(build, "global_route.log")

    def fresh(path):
        return os.path.isfile(path) and os.path.isfile(route_log) \
            and 0 <= os.path.getmtime(route_log) - os.path.getmtime(path) <= arguments.window

    def overflow():
        log = read_text(route_log)
        if not re.search(r"^Saved \S*global_route\.odb", log, re.M):
            raise Missing(f"{build}/global_route.log did not reach the end of the stage")
        table = re.search(r"Final congestion report:.*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)",
                          log, re.M | re.S)
        if not table:
            raise Missing(f"{build}/global_route.log has no congestion table of the first route")
        before = []
        if int(table.group(1)) > 0:
            path = os.path.join(build, "reports/congestion.rpt")
            if not fresh(path):
                raise Missing(f"{path} is missing or was not written by the route in {route_log}")
            before = congestion(path)
        tracks = sum(entry[0] for entry in before)
        if tracks != int(table.group(1)):
            raise Missing(f"congestion.rpt sums to {tracks} tracks, the log's table to {table.group(1)}")
        figure("overflow_before_repair_tracks", tracks)
        figure("overflow_before_repair_gcells", len(before))

        # Hot gcells and regions
        hottest = sorted(before, key=lambda entry: (-entry[0], entry[4]))[:arguments.hot]
        for over, direction, capacity, usage, box in hottest:
            print(f"  hot gcell ({box[0]:.1f}, {box[1]:.1f}) {direction.lower()}, capacity {capacity}, "
                  f"usage {usage}, {over} over")
        regions = collections.Counter()
        side = arguments.region
        for over, direction, capacity, usage, box in before:
            regions[(int(box[0] // side), int(box[1] // side))] += over
        for (column, row), over in regions.most_common(arguments.hot):
            print(f"  hot region x {column * side:.0f} to {(column + 1) * side:.0f} um, "
                  f"y {row * side:.0f} to {(row + 1) * side:.0f} um: {over} tracks over")
        if before:
            figure("hot_gcell_overflow", hottest[0][0])
            figure("hot_region_tracks", regions.most_common(1)[0][1])
        else:
            print("  no hot gcell")

        # The incremental route runs only where repair at global route ran
        if re.search(r"^after repair: setup", log, re.M):
            path = os.path.join(build, "reports/congestion_repair.rpt")
            if fresh(path):
                after = congestion(path)
                figure("overflow_after_repair_tracks", sum(entry[0] for entry in after))
                figure("overflow_after_repair_gcells", len(after))
            else:
                figure("overflow_after_repair_tracks", "0 (the route wrote no congestion report)")
        elif re.search(r"^global route: setup", log, re.M):
            figure("overflow_after_repair_tracks", "no repair at global route")
        else:
            raise Missing(f"{build}/global_route.log has no slack note of the global route")

    attempt(overflow)

    # Final layout
    try:
        lef = read_lef(arguments.lef)
        design, masters, connections = read_def(os.path.join(build, "final.def"))
    except Missing as error:
        missing.append(str(error))
        print(f"missing: {error}")
        lef = masters = None
    if masters is not None:
        print(f"layout_figures: {design}, {len(masters)} components, {len(connections)} nets")
        blocks = collections.Counter(master for master in masters.values() if master not in lef)
        partitions = [master for master in blocks if not master.startswith("RM_IHPSG13_")]
        if arguments.top and not partitions:
            missing.append(f"{design} holds no partition instance, so it is not a top")
        if not arguments.top and partitions:
            missing.append(f"{design} holds partition instances ({', '.join(partitions)}): give --top")
        for master, count in sorted(blocks.items()):
            print(f"  macro {master}: {count}")

        def cell_figures():
            cells = [name for name, master in masters.items()
                     if master in lef and not master.startswith("sg13g2_fill")]
            area = sum(lef[masters[name]]["area"] for name in cells)
            figure("standard_cells", len(cells))
            figure("cell_area_um2", f"{area:.0f}")
            report = os.path.join(build, "reports/final.rpt")
            if os.path.isfile(report):
                noted = re.search(r"standard cells (\d+), area (\d+) um2", read_text(report))
                if not noted or int(noted.group(1)) != len(cells) or abs(int(noted.group(2)) - area) > 1:
                    raise Missing(f"{report} does not agree with the DEF ({len(cells)} cells, {area:.0f} um2)")
            logic = [name for name in cells
                     if not (PHYSICAL.match(masters[name]) or BUFFER.match(masters[name])
                             or TIE.match(masters[name]) or name.startswith(SPARE))]
            figure("logic_cells", len(logic))
            gates = sum(1 for master in masters.values() if master == CLOCK_GATE)
            figure("clock_gates", gates)
            figure("clock_mux_gates", sum(1 for master in masters.values() if master == MUX_GATE))
            spares = [name for name in masters if name.startswith(SPARE)]
            figure("spare_cells", len(spares))
            figure("spare_area_um2", f"{sum(lef[masters[name]]['area'] for name in spares):.0f}")
            figure("lockup_latches", sum(1 for name, master in masters.items()
                                         if name.startswith(LOCKUP) and LATCH.match(master)))

        attempt(cell_figures)

        # Hold buffers, by where their chain ends
        # A chain of hold buffers that reaches a scan input or a lockup latch
        # counts on a shift path, even where it also feeds functional pins.
        def hold_figures():
            pins = collections.defaultdict(dict)
            for net, ends in connections.items():
                for instance, pin in ends:
                    if instance != "PIN":
                        pins[instance][pin] = net
            holds = [name for name in masters if name.startswith(HOLD)]
            latches = {name for name, master in masters.items() if name.startswith(LOCKUP) and LATCH.match(master)}

            def sinks(name, seen):
                master = lef[masters[name]]
                ends = []
                for pin in master["outputs"]:
                    net = pins[name].get(pin)
                    for instance, sink_pin in connections.get(net, []):
                        if instance == name:
                            continue
                        if instance.startswith(HOLD) and instance not in seen:
                            seen.add(instance)
                            ends += sinks(instance, seen)
                        elif instance != "PIN" and sink_pin not in lef.get(masters[instance], {}).get("outputs", ()):
                            ends.append((instance, sink_pin))
                        elif instance == "PIN":
                            ends.append(("PIN", sink_pin))
                return ends

            shift = functional = 0
            for name in holds:
                ends = sinks(name, {name})
                if not ends:
                    raise Missing(f"hold buffer {name} drives nothing in the DEF")
                if any((sink_pin == "SCD" and SCAN_FLOP.match(masters[instance]))
                       or (sink_pin == "D" and instance in latches)
                       for instance, sink_pin in ends if instance != "PIN"):
                    shift += 1
                else:
                    functional += 1
            figure("hold_buffers", len(holds))
            figure("hold_buffers_shift", shift)
            figure("hold_buffers_functional", functional)

        attempt(hold_figures)

    # Scan chains
    def chain_figures():
        path = os.path.join(build, "reports/scan_chains.rpt")
        chains = re.findall(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\d+) flops", read_text(path), re.M)
        if not chains:
            raise Missing(f"{path} lists no chain")
        domains = collections.defaultdict(list)
        for scan_in, scan_out, domain, flops in chains:
            domains[domain].append(int(flops))
        figure("scan_chains", len(chains))
        figure("scan_flops", sum(int(chain[3]) for chain in chains))
        for domain, lengths in domains.items():
            spread = (max(lengths) - min(lengths)) / max(lengths) * 100
            print(f"  chains on {domain}: {len(lengths)}, lengths {', '.join(map(str, lengths))}, "
                  f"spread {spread:.1f}%")
        figure("chain_lengths", " ".join(chain[3] for chain in chains))
        latches = len(re.findall(r"^lockup latch ", read_text(path), re.M))
        print(f"  lockup latches in the chain report: {latches}")

    attempt(chain_figures)

    if missing:
        print(f"layout_figures: FAIL, {len(missing)} figures or inputs missing")
        for error in missing:
            print(f"  {error}")
        return 1
    print("layout_figures: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
