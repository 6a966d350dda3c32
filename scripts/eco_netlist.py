"""Flat gate netlists, cell functions and bit-parallel simulation for the ECO stage"""

import gzip
import re

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def plain(name):
    """Netlist name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: ports, and instances with their pin nets."""

    def __init__(self, path):
        text = open(path).read()
        module = text.index(");", text.index("module "))
        self.ports = {}
        for direction, _, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = plain(name)
                if high:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        body = text[module + 2:]
        for master, name, pins in CELL.findall(body):
            if master in ("input", "output", "wire", "inout", "module", "assign"):
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for number, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{number}]"] = bit
                elif net.strip():
                    connections[pin] = plain(net)
            self.instances[plain(name)] = (master, connections)


def liberty_cells(paths):
    """Output functions of every cell: {cell: {"outputs": {pin: expr}, "inputs": [..], "kind": ...}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            kind = "comb"
            if re.search(r"\bff\s*\(", body):
                kind = "ff"
            elif "clock_gating_integrated_cell" in body:
                kind = "icg"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            outputs = {}
            inputs = []
            pins = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)]
            for number, (pin_start, pin) in enumerate(pins):
                pin_body = body[pin_start:pins[number + 1][0] if number + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"[^_]function\s*:\s*\"([^\"]+)\"", pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin)
            cells[name] = {"outputs": outputs, "inputs": inputs, "kind": kind}
    return cells


def compile_function(expression, mask):
    """Python evaluator of a Liberty function over bit vectors (ints of the given mask)."""
    constant = expression.strip().strip("()")
    if constant in ("0", "1"):
        value = mask if constant == "1" else 0
        return lambda v: value
    code = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    return eval(f"lambda v: ({code}) & {mask}")


def simulate(netlist, cells, sources, mask, stop=()):
    """Values of every net driven by combinational cells, from the values in sources.

    sources holds ports, flop outputs and macro outputs already; unknown inputs read 0.
    """
    values = dict(sources)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell["kind"] != "comb":
            continue
        for pin, expression in cell["outputs"].items():
            if expression and pin in pins:
                drivers[pins[pin]] = (name, master, pin)
    compiled = {}
    stack = []
    for net in list(drivers):
        if net in values:
            continue
        stack.append(net)
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            name, master, pin = drivers[top]
            pins = netlist.instances[name][1]
            missing = [pins[i] for i in cells[master]["inputs"]
                       if i in pins and pins[i] not in values and pins[i] in drivers]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cells[master]["outputs"][pin], mask)
            inputs = {i: values.get(pins.get(i), 0) for i in cells[master]["inputs"]}
            values[top] = compiled[key](inputs)
            stack.pop()
    return values, drivers
