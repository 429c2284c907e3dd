#!/usr/bin/env python3
"""Two-state Verilog models of the kit's standard cells, from their Liberty.

The kit's own Verilog models build their flops from primitive tables, whose
asynchronous resets a two-state simulator does not apply, so a netlist
simulated with them never leaves its random start. These models take each
cell's function, flop, latch or clock gate from the Liberty instead, with no
delays. Only the cells that the given netlists use are written.
"""

import argparse
import re
import sys


def groups(text, kind):
    """Yield (name, body) of every top-level group of a kind in text."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1], match.start()


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(text):
    """Liberty Boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced: {text}")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"cannot read {text}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read {text}")
    return result


def model(name, body):
    pins = {}
    functions = {}
    for pin, pin_body, start in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output") and pin not in pins:
            pins[pin] = direction
            function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            if direction == "output" and function:
                functions[pin] = function
    # The outer flop or latch, not the one of the test_cell group
    storage = None
    test_start = body.find("test_cell")
    for kind in ("ff", "latch"):
        for names, group_body, start in groups(body, kind):
            if test_start < 0 or start < test_start:
                storage = (kind, names.split(",")[0].strip(), group_body, names.split(",")[1:])
                break
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]
    state = None
    if "clock_gating_integrated_cell" in body:
        # Enable latch open while CLK is low, ANDed with CLK
        enables = [pin for pin in inputs if pin != "CLK"]
        lines.append("  reg int_GATE;")
        lines.append(f"  always @* if (!CLK) int_GATE = {' | '.join(enables)};")
        state = "int_GATE"
    elif storage:
        kind, state, group_body, others = storage
        lines.append(f"  reg {state};")
        for state_n in others:
            lines.append(f"  wire {state_n.strip()} = ~{state};")
        clear = attribute(group_body, "clear")
        preset = attribute(group_body, "preset")
        if kind == "ff":
            clock = expression(attribute(group_body, "clocked_on"))
            next_state = expression(attribute(group_body, "next_state"))
            lines.append(f"  wire clock_edge = {clock};")
            events = ["posedge clock_edge"]
            if clear:
                lines.append(f"  wire clear_level = {expression(clear)};")
                events.append("posedge clear_level")
            if preset:
                lines.append(f"  wire preset_level = {expression(preset)};")
                events.append("posedge preset_level")
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if clear:
                branches.append(f"if (clear_level) {state} <= 1'b0;")
            if preset:
                branches.append(f"if (preset_level) {state} <= 1'b1;")
            branches.append(f"{state} <= {next_state};")
            lines.append("    " + " else ".join(branches))
        else:
            enable = expression(attribute(group_body, "enable"))
            data = expression(attribute(group_body, "data_in"))
            branches = []
            if clear:
                branches.append(f"if ({expression(clear)}) {state} = 1'b0;")
            if preset:
                branches.append(f"if ({expression(preset)}) {state} = 1'b1;")
            branches.append(f"if ({enable}) {state} = {data};")
            lines.append("  always @* " + " else ".join(branches))
    for pin in outputs:
        if pin not in functions:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used.update(re.findall(r"^\s*(sg13g2_\w+)\s", open(netlist).read(), re.M))
    library = open(args.liberty).read()
    written = []
    text = ["// Cell models from " + args.liberty + ", written by cell_models.py", "`timescale 1ns/1ps", ""]
    for name, body, start in groups(library, "cell"):
        if name in used:
            text.append(model(name, body))
            text.append("")
            written.append(name)
    missing = sorted(used - set(written))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {', '.join(missing)}")
    open(args.out, "w").write("\n".join(text))
    print(f"cell_models: {len(written)} cells written to {args.out}")


if __name__ == "__main__":
    main()
