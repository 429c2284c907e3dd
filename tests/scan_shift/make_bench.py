#!/usr/bin/env python3
"""Scan shift bench generator"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

CHECK_BITS = 16
Q_DELAY_NS = 0.1
RESET_PATTERN = re.compile(r"(rst\w*_n|reset\w*_n|resetn)$")
USED_HEADER = ["instance", "master", "group", "use"]


def default_liberty():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    paths += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "*_typ_1p20V_25C.lib")))
    return paths


def read_design(netlists, libraries, top, work):
    """Read the netlists into Yosys and return the design before and after flattening"""
    script = os.path.join(work, "read_netlists.ys")
    hierarchical = os.path.join(work, "hierarchy.json")
    flat = os.path.join(work, "flat.json")
    with open(script, "w") as handle:
        for path in libraries:
            handle.write(f"read_liberty -lib -ignore_miss_func {path}\n")
        for path in netlists:
            handle.write(f"read_verilog -noautowire {path}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write(f"write_json {hierarchical}\n")
        handle.write("flatten\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {flat}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"scan_shift: FAIL, the netlists could not be read (script {script})")
    with open(hierarchical) as handle:
        before = json.load(handle)["modules"]
    with open(flat) as handle:
        after = json.load(handle)["modules"][top]
    return before, after


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name, index)
        for name, cell in module["cells"].items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = ("cell", name, pin)
        self.constants = self.shift_constants()

    def lib_cell(self, cell_name):
        return self.cells.get(self.module["cells"][cell_name]["type"])

    def pin_bit(self, cell_name, pin):
        bits = self.module["cells"][cell_name]["connections"].get(pin)
        return bits[0] if bits else None

    def shift_constants(self):
        """Values that nets hold while shifting, from the held ports and tie cells"""
        values = {"0": 0, "1": 1}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input" and (name in ("test_mode", "scan_en") or RESET_PATTERN.search(name)):
                for bit in port["bits"]:
                    values[bit] = 1
        changed = True
        while changed:
            changed = False
            for name, cell in self.module["cells"].items():
                lib_cell = self.cells.get(cell["type"])
                if lib_cell is None or liberty.storage(lib_cell)[0] or liberty.is_clock_gate(lib_cell):
                    continue
                for pin in lib_cell.find("pin"):
                    function = pin.get("function")
                    if not function or pin.get("direction", "").strip() != "output":
                        continue
                    inputs = liberty.names_in(function)
                    known = {}
                    for input_pin in inputs:
                        bit = self.pin_bit(name, input_pin)
                        if bit in values:
                            known[input_pin] = values[bit]
                    if len(known) < len(inputs):
                        continue
                    out = self.pin_bit(name, pin.args[0])
                    if out is not None and out not in values:
                        values[out] = liberty.evaluate(function, known)
                        changed = True
        return values

    def forced_inputs(self, cell_name, names):
        forced = {}
        for pin in names:
            bit = self.pin_bit(cell_name, pin)
            if bit in self.constants:
                forced[pin] = self.constants[bit]
        return forced

    def step_back(self, cell_name, pin):
        """Return (input pin, inverts, is_register) that feeds an output pin while shifting"""
        lib_cell = self.lib_cell(cell_name)
        if lib_cell is None:
            return None
        kind, group = liberty.storage(lib_cell)
        function = None
        for pin_group in lib_cell.find("pin"):
            if pin_group.args[0] == pin:
                function = pin_group.get("function")
        if kind is not None:
            if function is None:
                return None
            selected = liberty.selected_input(function, {})
            if selected is None:
                return None
            state, inverts = selected
            if len(group.args) > 1 and state == group.args[1]:
                inverts ^= 1
            elif state != group.args[0]:
                return None
            data = group.get("next_state") if kind == "ff" else group.get("data_in")
            enables = [p.args[0] for p in lib_cell.find("pin") if p.get("nextstate_type", "").strip() == "scan_enable"]
            forced = {name: 1 for name in enables}
            selected = liberty.selected_input(data, forced)
            if selected is None:
                forced.update(self.forced_inputs(cell_name, [n for n in liberty.names_in(data) if n not in forced]))
                selected = liberty.selected_input(data, forced)
            if selected is None:
                return None
            return selected[0], inverts ^ selected[1], kind
        if function is None or liberty.is_clock_gate(lib_cell):
            return None
        selected = liberty.selected_input(function, self.forced_inputs(cell_name, liberty.names_in(function)))
        if selected is None:
            return None
        return selected[0], selected[1], None

    def trace(self, out_bit, in_bit):
        """Follow a chain back from its scan output; return (flops, inverted, error, storage cells with kinds)"""
        bit = out_bit
        inverted = 0
        registers = []
        storage = []
        visited = set()
        place = "scan_out"
        while True:
            if bit == in_bit:
                return registers, inverted, None, storage
            if isinstance(bit, str):
                return registers, inverted, f"reaches the constant {bit} at {place}, after {len(registers)} flops", storage
            driver = self.drivers.get(bit)
            if driver is None:
                return registers, inverted, f"reaches an undriven net at {place}, after {len(registers)} flops", storage
            if driver[0] == "port":
                return registers, inverted, f"reaches input port {driver[1]}[{driver[2]}]", storage
            _, cell_name, pin = driver
            if cell_name in visited:
                return registers, inverted, f"loops at {cell_name}", storage
            visited.add(cell_name)
            step = self.step_back(cell_name, pin)
            if step is None:
                cell_type = self.module["cells"][cell_name]["type"]
                return registers, inverted, f"passes {cell_name} ({cell_type}), which passes no scan data", storage
            input_pin, inverts, kind = step
            if kind == "ff":
                registers.append(cell_name)
            if kind is not None:
                storage.append((cell_name, kind))
            inverted ^= inverts
            bit = self.pin_bit(cell_name, input_pin)
            place = f"{cell_name} pin {input_pin}"
            if bit is None:
                return registers, inverted, f"{cell_name} pin {input_pin} is not connected", storage

    def clock_source(self, cell_name):
        """Clock gate, mux or port above a register's clock pin, through cells of one input"""
        clocked_on = liberty.storage(self.lib_cell(cell_name))[1].get("clocked_on")
        pins = liberty.names_in(clocked_on) if clocked_on else []
        bit = self.pin_bit(cell_name, pins[0]) if pins else None
        visited = set()
        while bit is not None and not isinstance(bit, str):
            driver = self.drivers.get(bit)
            if driver is None:
                return f"undriven net {bit}"
            if driver[0] == "port":
                return f"port {driver[1]}"
            name = driver[1]
            lib_cell = self.lib_cell(name)
            if name in visited or lib_cell is None or liberty.storage(lib_cell)[0] or liberty.is_clock_gate(lib_cell):
                return name
            visited.add(name)
            inputs = [pin.args[0] for pin in lib_cell.find("pin") if pin.get("direction", "").strip() == "input"]
            if len(inputs) != 1:
                return name
            bit = self.pin_bit(name, inputs[0])
        return f"constant {bit}" if bit is not None else "no clock"


def read_used_spares(path, prefix):
    """Rows of the ECO's list of used spare cells by instance, and the lines that do not parse"""
    used = {}
    faults = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(",", 3)]
            if header is None:
                header = fields
                if fields != USED_HEADER:
                    faults.append(f"line {number} is not the header {','.join(USED_HEADER)}")
                continue
            match = re.fullmatch(re.escape(prefix) + r"(\d+)_\w+", fields[0])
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


def is_scan_flop(lib_cell):
    if lib_cell is None or liberty.storage(lib_cell)[0] != "ff":
        return False
    return any(p.get("nextstate_type", "").strip() == "scan_enable" for p in lib_cell.find("pin"))


def write_bench(path, top, ports, chains, clock, period):
    cycles = max(2 * len(chain["registers"]) + CHECK_BITS for chain in chains)
    lengths = ", ".join(str(len(chain["registers"])) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    lines = [
        f"// Scan shift through every chain of {top}",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        f"  localparam int CHECK_BITS = {CHECK_BITS};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam realtime PERIOD = {period};",
        "",
        "  logic [CHAINS-1:0] chain_in = '0;",
        "  wire [CHAINS-1:0] chain_out;",
        f"  logic {clock} = 1'b0;",
    ]

    # Port signals
    chain_of_in = {(c["in_port"], c["in_index"]): i for i, c in enumerate(chains)}
    chain_of_out = {(c["out_port"], c["out_index"]): i for i, c in enumerate(chains)}
    connections = []
    assigns = []
    for name, port in ports.items():
        width = len(port["bits"])
        range_text = f"[{width - 1}:0] " if width > 1 or port.get("upto") else ""
        if name == clock:
            pass
        elif port["direction"] == "input":
            if any((name, index) in chain_of_in for index in range(width)):
                lines.append(f"  wire {range_text}{name};")
                for index in range(width):
                    target = f"{name}[{index}]" if range_text else name
                    if (name, index) in chain_of_in:
                        assigns.append(f"  assign {target} = chain_in[{chain_of_in[(name, index)]}];")
                    else:
                        assigns.append(f"  assign {target} = 1'b0;")
            else:
                value = 1 if name in ("test_mode", "scan_en") or RESET_PATTERN.search(name) else 0
                fill = "'1" if value else "'0"
                lines.append(f"  logic {range_text}{name} = {fill};")
        else:
            lines.append(f"  wire {range_text}{name};")
            for index in range(width):
                if (name, index) in chain_of_out:
                    source = f"{name}[{index}]" if range_text else name
                    assigns.append(f"  assign chain_out[{chain_of_out[(name, index)]}] = {source};")
        connections.append(f"    .{name} ({name})")

    lines += ["", "  // chain ends"] + assigns
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines += BENCH_BODY.format(clock=clock).splitlines()
    lines += ["", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


BENCH_BODY = """\
  // pattern sent into each chain
  bit sent [CHAINS][CYCLES];
  bit [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int failed_chains;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1357_9bdf ^ (32'(k) * 32'h9e37_79b9);
      checked[k] = 0;
      errors[k] = 0;
    end
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // compare what left each chain after this many edges
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        index = cycle - LENGTH[k];
        if (index >= 0 && index < LENGTH[k] + CHECK_BITS) begin
          checked[k]++;
          if (chain_out[k] !== (sent[k][index] ^ INVERTED[k])) begin
            errors[k]++;
            if (errors[k] <= 5) begin
              $display("scan_shift: chain %0d cycle %0d: out %b, expected %b (bit %0d sent)",
                       k, cycle, chain_out[k], sent[k][index] ^ INVERTED[k], index);
            end
          end
        end
      end

      // drive the next bit
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {{lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]}};
        sent[k][cycle] = lfsr[k][0];
        chain_in[k] = lfsr[k][0];
      end

      #(PERIOD / 2) {clock} = 1'b1;
      #(PERIOD / 2) {clock} = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", k, LENGTH[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] != LENGTH[k] + CHECK_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("scan_shift: PASS");
      $finish;
    end else begin
      $display("scan_shift: FAIL, %0d chains", failed_chains);
      $fatal(1, "scan shift failed");
    end
  end"""


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift bench for a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then its blocks")
    parser.add_argument("--liberty", action="append", help="default: the kit's cells and SRAMs")
    parser.add_argument("--clock", help="shift clock port, default scan_clk or clk_core")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", default="spare_", help="spare flops, which stay off the chains")
    parser.add_argument("--used-spares", help="list of the spare cells that a metal-only change uses (CSV)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    libraries = args.liberty or default_liberty()
    for path in args.netlist:
        if not os.path.exists(path):
            raise SystemExit(f"scan_shift: FAIL, no netlist {path}")
    print(f"scan_shift: reading {', '.join(args.netlist)}")
    before, module = read_design(args.netlist, libraries, args.top, args.out)

    used = {cell["type"] for body in before.values() for cell in body.get("cells", {}).values()}
    used -= {name for name, body in before.items() if not body.get("attributes", {}).get("blackbox")}
    cells = liberty.read_cells(libraries, used)
    missing = sorted(used - set(cells))
    if missing:
        raise SystemExit(f"scan_shift: FAIL, no Liberty for {', '.join(missing)}")
    design = Design(module, cells)

    ports = module["ports"]
    clock = args.clock or next((name for name in ("scan_clk", "clk_core") if name in ports), None)
    if clock is None or clock not in ports:
        raise SystemExit("scan_shift: FAIL, no shift clock port")

    # Pair the scan ports and trace each chain
    chains = []
    broken = 0
    scan_in = ports.get("scan_in", {"bits": []})["bits"]
    scan_out = ports.get("scan_out", {"bits": []})["bits"]
    if not scan_out or len(scan_in) != len(scan_out):
        raise SystemExit("scan_shift: FAIL, scan_in and scan_out are missing or differ in width")
    for index, (in_bit, out_bit) in enumerate(zip(scan_in, scan_out)):
        registers, inverted, error, storage = design.trace(out_bit, in_bit)
        if error:
            print(f"scan_shift: chain {index} broken: from scan_out[{index}] it {error}")
            broken += 1
            continue
        print(f"scan_shift: chain {index}: {len(registers)} flops{', inverted' if inverted else ''}, "
              f"{registers[-1] if registers else '-'} to {registers[0] if registers else '-'}")
        chains.append({"in_port": "scan_in", "in_index": index, "out_port": "scan_out", "out_index": index,
                       "registers": registers, "inverted": inverted, "storage": storage})

    # Check the list of used spare cells against the top's own cells
    own_cells = before[args.top]["cells"]
    used = {}
    list_faults = []
    if args.used_spares:
        print(f"scan_shift: reading the used spare cells from {args.used_spares}")
        try:
            used, list_faults = read_used_spares(args.used_spares, args.spare_prefix)
        except OSError as error:
            list_faults = [f"cannot be read: {error.strerror}"]
        for name, row in used.items():
            if name not in own_cells:
                list_faults.append(f"{name} is not in the netlist of {args.top}")
            elif own_cells[name]["type"] != row["master"]:
                list_faults.append(f"{name} is {own_cells[name]['type']} in the netlist, {row['master']} in the list")
        for fault in list_faults:
            print(f"scan_shift: used spare list: {fault}")
        print(f"scan_shift: {len(used)} used spare cells listed, {len(list_faults)} faults in the list")

    # Scan flops of the top's own netlist that no chain reaches, counting used spare flops as registers
    on_chains = {name for chain in chains for name in chain["registers"]}
    own = [name for name, cell in own_cells.items() if is_scan_flop(cells.get(cell["type"]))]
    spares = [name for name in own if name.startswith(args.spare_prefix) and name not in used]
    used_flops = [name for name in own if name in used]
    own_missed = [name for name in own if name not in on_chains and name not in spares]
    chained_spares = [name for name in spares if name in on_chains]
    print(f"scan_shift: {len(own) - len(spares) - len(own_missed)} of {len(own) - len(spares)} scan flops of {args.top} on chains"
          + (f", {len(used_flops)} used spare flops among them" if args.used_spares else ""))
    if spares:
        print(f"scan_shift: {len(spares)} {'unused ' if args.used_spares else ''}spare flops ({args.spare_prefix}*), "
              f"{len(chained_spares)} of them on a chain")
    for name in own_missed[:10]:
        print(f"scan_shift: not on a chain: {name}")

    # Each used spare flop must sit between flops of its own clock branch, a lock-up latch or a chain end
    misplaced = []
    for index, chain in enumerate(chains):
        order = chain["storage"]
        for position, (name, _) in enumerate(order):
            if name not in used_flops:
                continue
            source = design.clock_source(name)
            neighbours = [order[p] for p in (position - 1, position + 1) if 0 <= p < len(order)]
            flops = [(other, design.clock_source(other)) for other, other_kind in neighbours if other_kind == "ff"]
            others = [f"{other} ({other_source})" for other, other_source in flops if other_source != source]
            beside = ", ".join(other for other, _ in flops) or "no flop"
            print(f"scan_shift: used spare flop {name} on chain {index}, clock from {source}, beside {beside}")
            if others or not flops:
                misplaced.append(name)
                print(f"scan_shift: {name} is beside {', '.join(others) or 'no flop of its own clock branch'}")

    plain = [name for name, cell in module["cells"].items()
             if cells.get(cell["type"]) is not None and liberty.storage(cells[cell["type"]])[0] == "ff"
             and not is_scan_flop(cells[cell["type"]])]
    if plain:
        print(f"scan_shift: note: {len(plain)} flops without scan, such as {plain[0]}")
    own_modules = {name for name, body in before.items() if not body.get("attributes", {}).get("blackbox")}
    blocks = sorted(name for name, cell in before[args.top]["cells"].items() if cell["type"] in own_modules)
    for block in blocks:
        inside = [name for name, cell in module["cells"].items()
                  if name.startswith(block + ".") and is_scan_flop(cells.get(cell["type"]))]
        reached = sum(name in on_chains for name in inside)
        print(f"scan_shift: note: {block}: {reached} of {len(inside)} scan flops on these chains")

    # Models of the cells in use, then the bench
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write("// Cell models from Liberty\n\n`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            handle.write(liberty.write_model(cells[name], Q_DELAY_NS) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    if chains:
        write_bench(bench, args.top, ports, chains, clock, args.period)
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        handle.write(os.path.join(args.out, "cells.v") + "\n")
        for path in args.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(bench + "\n")
    print(f"scan_shift: bench {bench}, shift clock {clock}")

    if broken or own_missed or chained_spares or not chains or list_faults or misplaced:
        print(f"scan_shift: FAIL, {broken} broken chains, {len(own_missed)} scan flops off the chains, "
              f"{len(chained_spares)} {'unused ' if args.used_spares else ''}spare flops on them"
              + (f", {len(list_faults)} faults in the used spare list, {len(misplaced)} used spare flops "
                 "off their clock branch" if args.used_spares else ""))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
