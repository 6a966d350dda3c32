#!/usr/bin/env python3
"""Fill-error change on the routed channel: taps, spare cells and chain hop

The logic is taken from the patched RTL's synthesized netlist: its new register's next state and the
changed read bit are the targets. The taps are nets of the 1.2 netlist found by their values over
random register states, with the ring packet fields biased so that the register decode is hit. The
gates are spare cells of the nearest groups. The plan is proved here by simulation against the
targets on the same patterns, and later by the sign-off's equivalence check.
"""

import argparse
import json
import os
import random
import re
import sys

import eco_netlist

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# Ring packet fields (esinor_pkg ring_packet_t)
PACKET = "u_meta.u_regs.u_node.incoming_q"
ADDRESS_BIT = 32
NODE_BIT = 42
WRITE_BIT = 45
RESPONSE_BIT = 46
META_CONTROL = 0x020

NEW_REGISTER = "u_meta.u_regs.fill_error_q"
READ_REGISTER = "u_meta.u_regs.u_node.outgoing_q[1]"


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed 1.2 netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed 1.2 DEF")
    parser.add_argument("--chains", required=True, help="1.2 scan chain list")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--plan", required=True, help="JSON plan for the database edit")
    parser.add_argument("--spares", required=True, help="list of the spare cells taken over")
    parser.add_argument("--chains-out", required=True, help="scan chain list after the change")
    parser.add_argument("--read-slack", required=True, help="1.2 setup slack through the gates before the read bit")
    return parser.parse_args()


class Patterns:
    """Random register states and inputs, shared by both netlists."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def word(self, probability=0.5):
        value = 0
        for bit in range(PATTERNS):
            if self.random.random() < probability:
                value |= 1 << bit
        return value


def flops(netlist, cells):
    return {name: (master, pins) for name, (master, pins) in netlist.instances.items()
            if cells.get(master, {}).get("kind") == "ff"}


def register_name(instance):
    """RTL register bit of a flop instance (the synthesis suffix dropped)."""
    return instance.split("$")[0].replace("\\", "")


def sources(netlist, cells, inputs, states, macro_words):
    """Values of ports, flop outputs, clock gate and macro outputs."""
    values = dict(inputs)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            for pin, net in pins.items():
                if (name, pin) in macro_words:
                    values[net] = macro_words[(name, pin)]
            continue
        if cell["kind"] == "ff":
            state = states[register_name(name)]
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = (~state & MASK) if function == "IQN" else state
        elif cell["kind"] in ("icg", "latch"):
            for pin in cell["outputs"]:
                if pin in pins:
                    values[pins[pin]] = 0
    return values


def main():
    args = parse_args()
    cells = eco_netlist.liberty_cells(args.lib)
    old = eco_netlist.Netlist(args.netlist)
    new = eco_netlist.Netlist(args.reference)
    failures = []

    # Registers of both netlists by RTL name
    old_flops = {register_name(name): name for name in flops(old, cells)}
    new_flops = {register_name(name): name for name in flops(new, cells)}
    added = sorted(set(new_flops) - set(old_flops))
    removed = sorted(set(old_flops) - set(new_flops) - {name for name in old_flops if name.startswith("spare_")})
    print(f"registers: {len(old_flops)} routed, {len(new_flops)} patched, added {added}, removed {removed}")
    if added != [NEW_REGISTER] or removed:
        sys.exit(f"eco plan: the patched netlist should add exactly {NEW_REGISTER} and remove none")

    # Macro outputs: every net that a cell without a function drives reads random
    patterns = Patterns(1)
    inputs = {}
    for port, direction in old.ports.items():
        if direction == "input":
            inputs[port] = patterns.word()
    inputs["scan_en"] = 0
    inputs["test_mode"] = 0
    inputs["rst_sync_n"] = patterns.word(0.75)

    # Ring packets aimed at this node's registers, META_CONTROL in half of them
    index = [inputs["channel_index[0]"], inputs["channel_index[1]"]]
    packet = [0] * 48
    for bit in range(PATTERNS):
        channel = ((index[0] >> bit) & 1) | (((index[1] >> bit) & 1) << 1)
        node = (channel + 1) & 7 if patterns.random.random() < 0.6 else patterns.random.randrange(8)
        draw = patterns.random.random()
        address = META_CONTROL if draw < 0.5 else patterns.random.randrange(1024)
        response = 0 if patterns.random.random() < 0.75 else 1
        value = (patterns.random.getrandbits(1) << 47) | (response << RESPONSE_BIT) | \
            (patterns.random.getrandbits(1) << WRITE_BIT) | (node << NODE_BIT) | \
            (address << ADDRESS_BIT) | patterns.random.getrandbits(32)
        for field in range(48):
            if (value >> field) & 1:
                packet[field] |= 1 << bit
    states = {name: patterns.word() for name in sorted(set(old_flops) | set(new_flops))}

    # SRAM read data: one random word for each macro pin, the same in both netlists
    macro_words = {}
    for name, (master, pins) in sorted(old.instances.items()):
        if master.startswith("fake"):
            for pin in sorted(pins):
                if pin.startswith("rd_out"):
                    macro_words[(name, pin)] = patterns.word()

    # The packet register and the node number take the values that their flops would capture.
    for field in range(48):
        states[f"{PACKET}[{field}]"] = packet[field]
    node_id = [~index[0] & MASK, index[1] ^ index[0], index[1] & index[0]]
    for bit in range(3):
        states[f"u_meta.u_regs.node_id_q[{bit}]"] = node_id[bit]

    old_values, old_drivers = eco_netlist.simulate(old, cells, sources(old, cells, inputs, states, macro_words), MASK)
    new_values, _ = eco_netlist.simulate(new, cells, sources(new, cells, inputs, states, macro_words), MASK)

    # Every register but the changed ones loads the same in both netlists.
    def d_value(netlist, values, instance):
        return values.get(netlist.instances[instance][1]["D"], 0)

    differ = [register for register in sorted(old_flops) if register in new_flops and
              d_value(old, old_values, old_flops[register]) != d_value(new, new_values, new_flops[register])]
    print(f"registers whose next state differs: {differ}")
    if differ != [READ_REGISTER]:
        failures.append(f"expected only {READ_REGISTER} to change, found {differ}")

    positions = placements(args.def_file)

    # Taps: nets of the 1.2 netlist with the values that the change reads
    def state(register):
        return states[register]

    def inverse(value):
        return ~value & MASK

    packet_field = [state(f"{PACKET}[{field}]") for field in range(48)]
    node_match = MASK
    for bit in range(3):
        node_match &= inverse(packet_field[NODE_BIT + bit] ^ state(f"u_meta.u_regs.node_id_q[{bit}]"))
    control_select = MASK
    for bit in range(10):
        field = packet_field[ADDRESS_BIT + bit]
        control_select &= field if (META_CONTROL >> bit) & 1 else inverse(field)
    wanted = {
        "addressed": inverse(packet_field[RESPONSE_BIT]) & node_match,
        "control_select": control_select,
        "advance": state("u_meta.u_regs.u_node.incoming_valid_q") & inverse(state("u_meta.u_regs.u_node.outgoing_valid_q")),
        "write_n": inverse(packet_field[WRITE_BIT]),
        "data1_n": inverse(packet_field[1]),
        "r_valid_n": inverse(state("u_resp.r_valid_q")),
        "rid0_n": inverse(state("u_resp.rid_q[0]")),
        "rresp0_n": inverse(state("u_resp.rresp_q[0]")),
        "rresp1_n": inverse(state("u_resp.rresp_q[1]")),
        "reset": inverse(inputs["rst_sync_n"]),
    }
    by_value = {}
    for net, value in old_values.items():
        by_value.setdefault(value, []).append(net)
    drivers = {}
    for name, (master, pins) in old.instances.items():
        for pin, net in pins.items():
            if pin in cells.get(master, {}).get("outputs", {}):
                drivers[net] = name
    sinks = {}
    for name, (master, pins) in old.instances.items():
        for pin, net in pins.items():
            if pin not in cells.get(master, {}).get("outputs", {}):
                sinks.setdefault(net, []).append(name)
    candidates = {}
    for literal, value in wanted.items():
        nets = [net for net in by_value.get(value, []) if net in drivers or net in old.ports]
        nets = [net for net in nets if not net.startswith("clknet") and len(sinks.get(net, [])) < 40]
        if not nets:
            failures.append(f"no net of the 1.2 netlist carries {literal}")
        candidates[literal] = nets
        print(f"tap {literal}: {len(nets)} nets")
    if failures:
        sys.exit("eco plan: " + "; ".join(failures))

    # Spare groups and their free cells
    groups = {}
    for name, (x, y, master) in positions.items():
        match = SPARE.match(name)
        if match:
            group = groups.setdefault(match.group(1), {"cells": {}, "x": 0.0, "y": 0.0})
            group["cells"][match.group(2)] = (name, master, x, y)
    for group in groups.values():
        group["x"], group["y"] = group["cells"]["flop"][2], group["cells"]["flop"][3]

    def position(name):
        x, y, _ = positions[name]
        return x, y

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest_tap(literal, anchor):
        return min(candidates[literal], key=lambda net: (distance(position(drivers[net]), anchor)
                                                          if net in drivers else 1e9, net))

    read_flop = old_flops[READ_REGISTER]
    read_clock = old.instances[read_flop][1]["CLK"]
    gate_enable = None
    for name, (master, pins) in old.instances.items():
        if cells.get(master, {}).get("kind") == "icg" and pins.get("GCLK") == read_clock:
            gate_enable = old_values.get(pins["ENA"], 0)
    if gate_enable != wanted["advance"]:
        sys.exit(f"eco plan: the clock gate of {READ_REGISTER} is not enabled by the ring node's advance")

    # Anchors: the decode next to the register node's select logic, the flag between the AXI R
    # register and the decode
    decode_anchor = position(drivers[nearest_tap("control_select", (0, 0))])
    set_anchor = position(old_flops["u_resp.r_valid_q"])
    flag_anchor = ((decode_anchor[0] + set_anchor[0]) / 2, (decode_anchor[1] + set_anchor[1]) / 2)

    # Read bit: where the term joins the read data
    # At the ring's output register, 200 um from the decode, the term's x1 gates gave 0.58 ns of slew
    # and, repeated by spare inverters, missed setup by 9 ps. So the term joins the read multiplexer
    # itself, at a gate output with a single load in the register's fan-in where forcing the term
    # gives the patched netlist's read bit: an AND with the term's inverse, or an OR with it. Of those
    # points, the one with the most setup slack in the 1.2 timing is taken.
    read_term = wanted["control_select"] & wanted["write_n"] & states[NEW_REGISTER]
    target_read = d_value(new, new_values, new_flops[READ_REGISTER]) & gate_enable
    cut = cut_point(old, cells, old_values, old.instances[read_flop][1]["D"], read_term, target_read,
                    gate_enable, read_slack(args.read_slack), sinks)
    if cut is None:
        sys.exit(f"eco plan: no gate output in the fan-in of {READ_REGISTER} takes the read term")
    cut_net, cut_operation, cut_slack = cut
    cut_anchor = position(drivers[cut_net])
    cut_sink, cut_pin = sinks_pins(old, cells, cut_net)[0]
    print(f"read term: {cut_operation} at {cut_net} (driven by {drivers[cut_net]}, {cut_slack:.1f} ps of setup slack in 1.2)")

    # Gates: function, kind, inputs by pin (a literal, an earlier gate, "HIGH" for the tie), anchor
    gates = [
        ("fill_error_q", "flop", {}, flag_anchor),
        ("select_n", "nand2", {"A": "addressed", "B": "control_select"}, decode_anchor),
        ("write_one", "nor2", {"A": "write_n", "B": "data1_n"}, decode_anchor),
        ("clear_n", "nand2", {"A": "advance", "B": "write_one"}, decode_anchor),
        ("clear", "nor2", {"A": "select_n", "B": "clear_n"}, decode_anchor),
        ("read_enable_n", "nand2", {"A": "control_select", "B": "write_n"}, decode_anchor),
        ("read_enable", "nor2", {"A": "read_enable_n", "B": "fill_error_q"}, cut_anchor),
        ("response_error", "nand2", {"A": "rresp0_n", "B": "rresp1_n"}, set_anchor),
        ("metadata_beat", "nor2", {"A": "r_valid_n", "B": "rid0_n"}, set_anchor),
        ("set_n", "nand2", {"A": "response_error", "B": "metadata_beat"}, flag_anchor),
        ("keep_n", "ao22", {"A1": "fill_error_q", "A2": "HIGH", "B1": "clear", "B2": "HIGH"}, flag_anchor),
        ("next", "aoi22", {"A1": "set_n", "A2": "keep_n", "B1": "reset", "B2": "HIGH"}, flag_anchor),
    ]
    if cut_operation == "and_not":
        gates += [("read_cut_n", "inv", {"A": "CUT"}, cut_anchor),
                  ("read_data", "nor2", {"A": "read_cut_n", "B": "read_enable"}, cut_anchor)]
    else:
        gates += [("read_data", "ao22", {"A1": "CUT", "A2": "HIGH", "B1": "read_enable", "B2": "HIGH"}, cut_anchor)]
    taken = {}
    for function, kind, _, anchor in gates:
        best = None
        for label, group in sorted(groups.items()):
            for cell_kind in sorted(group["cells"]):
                if cell_kind.rstrip("_01") != kind or (label, cell_kind) in taken.values():
                    continue
                cost = distance((group["x"], group["y"]), anchor)
                if best is None or cost < best[0]:
                    best = (cost, label, cell_kind)
        if best is None:
            sys.exit(f"eco plan: no spare {kind} left for {function}")
        taken[function] = (best[1], best[2])
    cell_of = {function: groups[label]["cells"][kind][0] for function, (label, kind) in taken.items()}
    master_of = {function: groups[label]["cells"][kind][1] for function, (label, kind) in taken.items()}

    # Nets: the flop's QN carries the inverted flag, as every flop of this library does.
    net_of = {function: f"eco_{function}" for function in cell_of}
    net_of["fill_error_q"] = "eco_fill_error_n"
    output_pin = {"flop": "QN"}
    connections = []
    tapped = set()
    for function, kind, pins, anchor in gates:
        instance = cell_of[function]
        for pin, source in pins.items():
            if source == "HIGH":
                continue
            if source == "CUT":
                net = cut_net
            elif source in net_of:
                net = net_of[source]
            else:
                net = nearest_tap(source, position(instance))
                tapped.add(net)
            connections.append((instance, pin, net))
        connections.append((instance, output_pin.get(kind, "Y"), net_of[function]))
    flop = cell_of["fill_error_q"]
    connections.append((flop, "D", net_of["next"]))
    connections.append((cut_sink, cut_pin, net_of["read_data"]))

    # Clock leaf and chain hop
    # The flag must be clocked in every cycle, so its leaf hangs below the clock port through
    # buffers alone. The hop's two flops are on that leaf, so that both shift hops see no skew.
    chains = read_chains(args.chains)
    leaf_of = {name: pins.get("CLK") for name, (master, pins) in old.instances.items()
               if cells.get(master, {}).get("kind") == "ff"}
    free_leaves = {net for net in set(leaf_of.values()) if free_running(net, old, cells, drivers)}
    flop_position = position(flop)
    best = None
    for chain in chains:
        members = chain["flops"]
        for index in range(len(members) - 1):
            before, after = members[index], members[index + 1]
            if before.startswith("spare_") or after.startswith("spare_"):
                continue
            leaf = leaf_of.get(before)
            if leaf != leaf_of.get(after) or leaf not in free_leaves:
                continue
            cost = distance(position(before), flop_position) + distance(position(after), flop_position)
            if best is None or cost < best[0]:
                best = (cost, chain, index, leaf)
    if best is None:
        sys.exit("eco plan: no chain hop on a free-running leaf")
    _, chain, index, leaf = best
    before, after = chain["flops"][index], chain["flops"][index + 1]
    shift_net = old.instances[after][1]["SI"]
    enable_net = old.instances[after][1]["SE"]
    connections += [(flop, "CLK", leaf), (flop, "SE", enable_net), (flop, "SI", shift_net),
                    (after, "SI", net_of["fill_error_q"])]
    chain["flops"].insert(index + 1, flop)
    print(f"chain {chain['scan_out']}: {before} -> {flop} -> {after} on {leaf}, "
          f"{len(chain['flops'])} flops")

    # The plan proved on the same patterns
    edited = eco_netlist.Netlist.__new__(eco_netlist.Netlist)
    edited.ports = old.ports
    edited.instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    for instance, pin, net in connections:
        edited.instances[instance][1][pin] = net
    states[flop] = states[NEW_REGISTER]
    edited_values, _ = eco_netlist.simulate(edited, cells, sources(edited, cells, inputs, states, macro_words), MASK)
    flag_next = d_value(edited, edited_values, flop)
    if flag_next != d_value(new, new_values, new_flops[NEW_REGISTER]):
        failures.append("the flag's next state differs from the patched netlist's")
    read_next = d_value(edited, edited_values, read_flop) & gate_enable
    if read_next != d_value(new, new_values, new_flops[READ_REGISTER]) & gate_enable:
        failures.append(f"{READ_REGISTER} differs from the patched netlist's while its clock runs")
    moved = [register for register in sorted(old_flops) if register not in (READ_REGISTER, flop) and
             d_value(edited, edited_values, old_flops[register]) != d_value(old, old_values, old_flops[register])]
    if moved:
        failures.append(f"the edit changes other registers: {moved[:5]}")
    hits = {"set": bin(inverse(edited_values[net_of["set_n"]])).count("1"),
            "clear": bin(edited_values[net_of["clear"]]).count("1"),
            "read": bin(edited_values[net_of["read_enable"]]).count("1")}
    print(f"patterns that set, clear and read the flag: {hits}")
    if min(hits.values()) < 16:
        failures.append(f"too few patterns reach the change: {hits}")
    if failures:
        sys.exit("eco plan: " + "; ".join(failures))
    print("plan: the flag and the read bit equal the patched netlist's on every pattern")

    # Nets that the router must take again: new ones, and every old one that gains or loses a pin
    changed = set(net_of.values()) | {leaf, enable_net, shift_net, cut_net} | tapped
    for instance, pin, _ in connections:
        previous = old.instances[instance][1].get(pin)
        if previous:
            changed.add(previous)
    plan = {
        "connections": [list(item) for item in connections],
        "new_nets": sorted(net_of.values()),
        "changed_nets": sorted(changed),
        "cells": {function: {"instance": cell_of[function], "master": master_of[function]} for function in cell_of},
        "chain": {"scan_out": chain["scan_out"], "before": before, "after": after, "leaf": leaf},
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    folder = os.path.dirname(args.plan)
    with open(os.path.join(folder, "connections.txt"), "w") as handle:
        handle.write("# instance pin net\n")
        for instance, pin, net in connections:
            handle.write(f"{instance} {pin} {net}\n")
    with open(os.path.join(folder, "changed_nets.txt"), "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    with open(os.path.join(folder, "flag.txt"), "w") as handle:
        handle.write(f"{flop} {after} {read_flop}\n")

    taken_pins = {}
    for instance, pin, net in connections:
        if instance.startswith("spare_") and pin not in ("Y", "QN"):
            taken_pins.setdefault(instance, []).append(pin)
    with open(args.spares, "w") as handle:
        handle.write("# Spare cells taken over by the fill-error change, and the input pins taken off their ties.\n")
        handle.write("# Generated by scripts/eco_plan.py (make eco-plan); do not edit.\n")
        handle.write("# instance master function pins\n")
        for function, _, _, _ in gates:
            instance = cell_of[function]
            name = NEW_REGISTER if function == "fill_error_q" else function
            handle.write(f"{instance} {master_of[function]} {name} {','.join(sorted(taken_pins[instance]))}\n")
    write_chains(args.chains, args.chains_out, chains)
    print(f"plan: {len(cell_of)} spare cells, {len(plan['new_nets'])} new nets, "
          f"{len(plan['changed_nets'])} nets to route")


SPARE = re.compile(r"^spare_(x\d+y\d+)_(\w+)$")


def read_slack(path):
    slack = {}
    for line in open(path):
        if not line.startswith("#") and line.strip():
            instance, _, value = line.split()
            slack[instance] = float(value)
    return slack


def sinks_pins(netlist, cells, net):
    return [(name, pin) for name, (master, pins) in sorted(netlist.instances.items()) for pin, other in pins.items()
            if other == net and pin not in (cells.get(master, {}).get("outputs") or {})]


def cut_point(netlist, cells, values, root, term, target, enable, slack, sinks):
    """Gate output of the root's fan-in where forcing the term gives the target; most slack first."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell and cell["kind"] == "comb":
            for pin in cell["outputs"]:
                if pin in pins:
                    drivers[pins[pin]] = (name, master, pin)
    order = []
    seen = set()

    def visit(net):
        if net in seen or net not in drivers:
            return
        seen.add(net)
        name, master, _ = drivers[net]
        for pin in cells[master]["inputs"]:
            visit(netlist.instances[name][1][pin])
        order.append(net)

    visit(root)
    compiled = {}

    def evaluate(forced):
        local = {}
        for net in order:
            if net in forced:
                local[net] = forced[net]
                continue
            name, master, pin = drivers[net]
            pins = netlist.instances[name][1]
            if (master, pin) not in compiled:
                compiled[(master, pin)] = eco_netlist.compile_function(cells[master]["outputs"][pin], MASK)
            local[net] = compiled[(master, pin)]({i: local.get(pins[i], values.get(pins[i], 0))
                                                  for i in cells[master]["inputs"]})
        return local[root]

    if evaluate({}) != values.get(root):
        sys.exit("eco plan: the read bit's fan-in does not evaluate to its simulated value")
    found = []
    for net in order:
        if len(sinks.get(net, [])) != 1 or drivers[net][0] not in slack:
            continue
        for operation, value in (("and_not", values[net] & ~term & MASK), ("or", values[net] | term)):
            if evaluate({net: value}) & enable == target:
                found.append((slack[drivers[net][0]], net, operation))
    if not found:
        return None
    best = max(found, key=lambda item: (item[0], item[1]))
    return best[1], best[2], best[0]


def free_running(net, netlist, cells, drivers):
    """True if the net reaches the clock port through buffers and inverters alone."""
    seen = 0
    while net != "clk":
        driver = drivers.get(net)
        if driver is None or seen > 40:
            return False
        master, pins = netlist.instances[driver]
        cell = cells.get(master)
        if cell is None or cell["kind"] != "comb" or len(cell["inputs"]) != 1:
            return False
        net = pins[cell["inputs"][0]]
        seen += 1
    return True


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            _, clock, scan_in, scan_out, _ = line.split()
            chains.append({"clock": clock, "scan_in": scan_in, "scan_out": scan_out, "flops": []})
        elif line.startswith("  "):
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    return chains


def write_chains(path, out, chains):
    header = [line for line in open(path) if line.startswith("#")]
    with open(out, "w") as handle:
        handle.writelines(header)
        handle.write("# with the fill-error flag stitched in by metal (scripts/eco_plan.py)\n")
        for chain in chains:
            handle.write(f"chain {chain['clock']} {chain['scan_in']} {chain['scan_out']} {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                handle.write("  " + re.sub(r"([\[\]])", r"\\\1", flop) + "\n")


def placements(path):
    """Instance origins in um, from the COMPONENTS section of a DEF."""
    positions = {}
    with open(path) as handle:
        units = 1000
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = \
                    (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return positions


if __name__ == "__main__":
    main()
