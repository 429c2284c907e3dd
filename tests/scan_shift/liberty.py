"""Cell models from Liberty"""

import functools
import itertools
import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None

    def get(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        if token == "\n":
            yield ("newline", token)
        elif token.startswith('"'):
            yield ("string", token[1:-1])
        elif token in "{}();:,":
            yield ("punct", token)
        else:
            yield ("word", token)


def parse(text):
    # Keep line ends only where a simple attribute may end without a semicolon
    tokens = []
    for token in tokenize(text):
        if token[0] == "newline" and (not tokens or tokens[-1][0] == "newline"):
            continue
        tokens.append(token)
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "newline":
            position += 1

    def parse_group_body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                return
            kind, value = tokens[position]
            if (kind, value) == ("punct", "}"):
                position += 1
                return
            name = value
            position += 1
            skip_newlines()
            kind, value = tokens[position]
            if (kind, value) == ("punct", ":"):
                position += 1
                parts = []
                while tokens[position][0] == "newline":
                    position += 1
                while tokens[position] != ("punct", ";") and tokens[position][0] != "newline":
                    parts.append(tokens[position][1])
                    position += 1
                position += 1
                group.attributes[name] = " ".join(parts)
            elif (kind, value) == ("punct", "("):
                position += 1
                args = []
                while tokens[position] != ("punct", ")"):
                    if tokens[position][0] not in ("punct", "newline"):
                        args.append(tokens[position][1])
                    position += 1
                position += 1
                skip_newlines()
                if position < len(tokens) and tokens[position] == ("punct", "{"):
                    position += 1
                    child = Group(name, args)
                    parse_group_body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ("punct", ";"):
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"unexpected token {value!r} after {name!r}")

    root = Group("root", [])
    parse_group_body(root)
    return root


def read_cells(paths, wanted=None):
    """Return the cell groups of the given Liberty files, by name"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if wanted is not None and not any(name in text for name in wanted):
            continue
        for library in parse(text).find("library"):
            bus_types = {}
            for bus_type in library.find("type"):
                bus_types[bus_type.args[0]] = (int(bus_type.get("bit_from")), int(bus_type.get("bit_to")))
            for cell in library.find("cell"):
                name = cell.args[0]
                if wanted is None or name in wanted:
                    cell.bus_types = bus_types
                    cells.setdefault(name, cell)
    return cells


# Boolean functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]")


@functools.lru_cache(maxsize=None)
def parse_function(expression):
    """Parse a Liberty function into nested tuples"""
    tokens = FUNCTION_TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_term():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = or_term()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("name", token)

    tree = or_term()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {expression!r}")
    return tree


def to_verilog(expression):
    """Translate a Liberty function into a Verilog expression"""
    def emit(node):
        kind = node[0]
        if kind == "name":
            return node[1]
        if kind == "const":
            return f"1'b{node[1]}"
        if kind == "not":
            return f"~{emit(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({emit(node[1])} {operator} {emit(node[2])})"
    return emit(parse_function(expression))


def names_in(expression):
    found = set()

    def walk(node):
        if node[0] == "name":
            found.add(node[1])
        elif node[0] != "const":
            for child in node[1:]:
                walk(child)
    walk(parse_function(expression))
    return sorted(found)


def evaluate(expression, values):
    """Evaluate a Liberty function for 0 and 1 values"""
    def value(node):
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - value(node[1])
        left, right = value(node[1]), value(node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]
    return value(parse_function(expression))


def selected_input(expression, forced):
    """Name of the input that the function passes, with some pins forced, or None"""
    free = [name for name in names_in(expression) if name not in forced]
    for candidate in free:
        for polarity in (0, 1):
            if all(
                evaluate(expression, {**forced, **dict(zip(free, values))})
                == (dict(zip(free, values))[candidate] ^ polarity)
                for values in itertools.product((0, 1), repeat=len(free))
            ):
                return candidate, polarity
    return None


# Pins and their widths

def cell_pins(cell):
    """List (name, direction, msb, lsb) of a cell's signal pins; msb is None for a scalar"""
    pins = []
    for pin in cell.find("pin"):
        direction = pin.get("direction", "").strip()
        if direction in ("input", "output", "inout"):
            for name in pin.args:
                pins.append((name, direction, None, None))
    for bus in cell.find("bus"):
        direction = bus.get("direction", "").strip()
        msb, lsb = cell.bus_types[bus.get("bus_type").strip()]
        pins.append((bus.args[0], direction, msb, lsb))
    return pins


def storage(cell):
    ff = cell.first("ff")
    if ff is not None:
        return "ff", ff
    latch = cell.first("latch")
    if latch is not None:
        return "latch", latch
    return None, None


def is_clock_gate(cell):
    return cell.get("clock_gating_integrated_cell") is not None


# Verilog models

def write_model(cell, q_delay):
    """Verilog model of one cell, from its Liberty function"""
    name = cell.args[0]
    pins = cell_pins(cell)
    lines = []
    port_names = ", ".join(pin[0] for pin in pins)
    lines.append(f"module {name} ({port_names});")
    for pin_name, direction, msb, lsb in pins:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{pin_name};")

    kind, group = storage(cell)
    functions = {pin.args[0]: pin for pin in cell.find("pin")}

    if is_clock_gate(cell):
        # Latch the enables while the clock is low, then AND with the clock
        enables = [p.args[0] for p in cell.find("pin")
                   if p.get("clock_gate_enable_pin") or p.get("clock_gate_test_pin")]
        clock = [p.args[0] for p in cell.find("pin") if p.get("clock_gate_clock_pin")][0]
        output = [p.args[0] for p in cell.find("pin") if p.get("clock_gate_out_pin")][0]
        lines.append("  reg enable_latched;")
        lines.append(f"  always @(*) if (!{clock}) enable_latched = {' | '.join(enables)};")
        lines.append(f"  assign {output} = {clock} & enable_latched;")
    elif kind is not None:
        state, state_n = group.args[0], group.args[1] if len(group.args) > 1 else None
        lines.append(f"  reg {state};")
        clear = group.get("clear")
        preset = group.get("preset")
        if clear:
            lines.append(f"  wire clear = {to_verilog(clear)};")
        if preset:
            lines.append(f"  wire preset = {to_verilog(preset)};")
        if kind == "ff":
            clocked_on = to_verilog(group.get("clocked_on"))
            lines.append(f"  wire clock = {clocked_on};")
            events = ["posedge clock"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
            lines.append(f"  always @({' or '.join(events)})")
            branches = []
            if clear:
                branches.append(f"if (clear) {state} <= #{q_delay} 1'b0;")
            if preset:
                branches.append(f"if (preset) {state} <= #{q_delay} 1'b1;")
            branches.append(f"{state} <= #{q_delay} {to_verilog(group.get('next_state'))};")
            lines.append("    " + "\n    else ".join(branches))
        else:
            enable = to_verilog(group.get("enable"))
            data = to_verilog(group.get("data_in"))
            lines.append(f"  wire enable = {enable};")
            lines.append("  always @(*)")
            branches = []
            if clear:
                branches.append(f"if (clear) {state} <= #{q_delay} 1'b0;")
            if preset:
                branches.append(f"if (preset) {state} <= #{q_delay} 1'b1;")
            branches.append(f"if (enable) {state} <= #{q_delay} {data};")
            lines.append("    " + "\n    else ".join(branches))
        if state_n:
            lines.append(f"  wire {state_n} = ~{state};")

    for pin_name, direction, msb, lsb in pins:
        if direction != "output" or is_clock_gate(cell):
            continue
        pin = functions.get(pin_name)
        function = pin.get("function") if pin is not None else None
        if function is None:
            # Outputs with no function (memories) are unknown
            lines.append(f"  assign {pin_name} = 'x;")
            continue
        value = to_verilog(function)
        three_state = pin.get("three_state")
        if three_state:
            value = f"({to_verilog(three_state)}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin_name} = {value};")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"
