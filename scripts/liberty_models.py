#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a netlist uses, written from Liberty."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Flops and latches update this long after their clock edge, in ps. Combinational cells have no
# delay, so a flop behind a clock gate or clock buffer still samples before any neighbour changes.
CLOCK_TO_Q_PS = 1

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty groups
def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    index = start
    quoted = False
    while index < len(text):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif not quoted:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return index + 1
        index += 1
    raise ModelError("unbalanced braces in a Liberty group")


def subgroups(body, kind):
    """(name, body) of each direct or nested group of a kind, in order."""
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        end = group_end(body, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), body[match.end():end - 1]))
    return found


def attribute(body, name):
    match = re.search(r"(?<![\w])%s\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;" % name, body)
    if not match:
        return None
    return match.group(1).strip('"')


def parse_cells(path, wanted):
    text = strip_comments(read_text(path))
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        end = group_end(text, match.end() - 1)
        cells[name] = parse_cell(name, text[match.end():end - 1])
    return cells


def parse_cell(name, body):
    cell = {"name": name, "pins": [], "ff": None, "latch": None, "icg": attribute(body, "clock_gating_integrated_cell")}
    for pin_name, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction not in ("input", "output", "inout"):
            continue
        function = attribute(pin_body, "function")
        state_function = attribute(pin_body, "state_function")
        cell["pins"].append({"name": pin_name, "direction": direction, "function": function,
                             "state_function": state_function,
                             "gate_clock": attribute(pin_body, "clock_gate_clock_pin") == "true"})
    for kind in ("ff", "latch"):
        groups = subgroups(body, kind)
        if groups:
            variables, group_body = groups[0]
            names = [item.strip() for item in variables.split(",")]
            cell[kind] = {"variables": names, "body": group_body}
    return cell


# Boolean functions
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def tokenize(expression):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ModelError("cannot read function %r" % expression)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    return tokens


def to_verilog(expression):
    """Fully bracketed Verilog of a Liberty function. Liberty binds ! then ^ then AND then OR."""
    tokens = tokenize(expression)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ModelError("unbalanced brackets in %r" % expression)
            value = "(%s)" % inner
        elif token == "!":
            value = "(~%s)" % primary()
        elif token in ("0", "1"):
            value = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ModelError("unexpected %r in %r" % (token, expression))
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, conjunction())
        return value

    result = disjunction()
    if index != len(tokens):
        raise ModelError("cannot read function %r" % expression)
    return result


# Verilog
def cell_module(cell):
    pins = cell["pins"]
    ports = ", ".join(pin["name"] for pin in pins)
    lines = ["module %s (%s);" % (cell["name"], ports)]
    for pin in pins:
        lines.append("  %s %s;" % (pin["direction"], pin["name"]))

    if cell["icg"]:
        if not cell["icg"].startswith("latch_posedge"):
            raise ModelError("%s: clock gate style %s" % (cell["name"], cell["icg"]))
        clocks = [pin["name"] for pin in pins if pin["gate_clock"]]
        if len(clocks) != 1:
            raise ModelError("%s: clock gate without one clock pin" % cell["name"])
        clock = clocks[0]
        enables = [pin["name"] for pin in pins if pin["direction"] == "input" and pin["name"] != clock]
        output = [pin for pin in pins if pin["direction"] == "output"]
        if len(output) != 1:
            raise ModelError("%s: clock gate without one output" % cell["name"])
        lines.append("  reg IQ;")
        lines.append("  always @* if (!%s) IQ = %s;" % (clock, " | ".join(enables)))
        lines.append("  assign %s = %s & IQ;" % (output[0]["name"], clock))
        lines.append("endmodule")
        return "\n".join(lines)

    for kind in ("ff", "latch"):
        state = cell[kind]
        if not state:
            continue
        true_name, false_name = state["variables"]
        body = state["body"]
        lines.append("  reg %s;" % true_name)
        lines.append("  wire %s = ~%s;" % (false_name, true_name))
        if kind == "ff":
            clocked_on = attribute(body, "clocked_on")
            next_state = attribute(body, "next_state")
            clear = attribute(body, "clear")
            preset = attribute(body, "preset")
            if clocked_on is None or next_state is None:
                raise ModelError("%s: ff without clocked_on or next_state" % cell["name"])
            lines.append("  wire clock_edge = %s;" % to_verilog(clocked_on))
            events = ["posedge clock_edge"]
            if clear:
                lines.append("  wire clear = %s;" % to_verilog(clear))
                events.append("posedge clear")
            if preset:
                lines.append("  wire preset = %s;" % to_verilog(preset))
                events.append("posedge preset")
            lines.append("  always @(%s)" % " or ".join(events))
            statements = []
            if clear and preset:
                both = attribute(body, "clear_preset_var1")
                level = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
                statements.append("if (clear && preset) %s <= #%d %s;" % (true_name, CLOCK_TO_Q_PS, level))
            if clear:
                statements.append("if (clear) %s <= #%d 1'b0;" % (true_name, CLOCK_TO_Q_PS))
            if preset:
                statements.append("if (preset) %s <= #%d 1'b1;" % (true_name, CLOCK_TO_Q_PS))
            statements.append("%s <= #%d %s;" % (true_name, CLOCK_TO_Q_PS, to_verilog(next_state)))
            lines.append("    " + "\n    else ".join(statements))
        else:
            enable = attribute(body, "enable")
            data_in = attribute(body, "data_in")
            if enable is None or data_in is None:
                raise ModelError("%s: latch without enable or data_in" % cell["name"])
            lines.append("  always @* if (%s) %s <= #%d %s;" % (to_verilog(enable), true_name, CLOCK_TO_Q_PS,
                                                              to_verilog(data_in)))

    for pin in pins:
        if pin["direction"] != "output":
            continue
        function = pin["function"] or pin["state_function"]
        if function is None:
            raise ModelError("%s: output %s has no function" % (cell["name"], pin["name"]))
        lines.append("  assign %s = %s;" % (pin["name"], to_verilog(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    used = set()
    defined = set()
    for path in netlists:
        text = read_text(path)
        defined.update(MODULE.findall(text))
        for cell, _ in INSTANCE.findall(text):
            if cell not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                used.add(cell)
    return used, defined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog of macros, which wins over Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist + args.lib + args.model:
        if not Path(path).is_file():
            print("liberty_models: missing %s" % path, file=sys.stderr)
            return 2

    used, defined = used_cells(args.netlist)
    for path in args.model:
        defined.update(MODULE.findall(read_text(path)))
    wanted = used - defined
    if not wanted:
        print("liberty_models: the netlists instantiate no cell", file=sys.stderr)
        return 2

    cells = {}
    try:
        for path in args.lib:
            cells.update(parse_cells(path, wanted))
        modules = []
        empty = []
        for name in sorted(wanted):
            if name in cells:
                modules.append(cell_module(cells[name]))
            elif PHYSICAL_ONLY.match(name):
                modules.append("module %s;\nendmodule" % name)
                empty.append(name)
            else:
                raise ModelError("no Liberty cell or model for %s" % name)
    except ModelError as error:
        print("liberty_models: %s" % error, file=sys.stderr)
        return 2

    header = ["// Generated by scripts/liberty_models.py from %s" % ", ".join(Path(lib).name for lib in args.lib),
              "`timescale 1ps/1ps"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(header + modules) + "\n")
    print("liberty_models: %d cells from Liberty, %d physical-only, into %s" % (len(modules) - len(empty), len(empty),
                                                                             args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
