#!/usr/bin/env python3
"""Hold a level's floorplan and placed DEF to the floorplan and scan targets."""

import argparse
import bisect
import fnmatch
import math
import os
import re
import sys
import tomllib

FLUSH_TOLERANCE_UM = 0.001
UTILIZATION_TOLERANCE = 0.01
PLAIN_CHANNEL_MAX_UM = 10.0
TAP_MASTERS = ("TAPCELL_",)
PASS_THROUGH = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "INV": ("A", "Y", True)}
PARTITION_MASTERS = ("esinor_channel", "esinor_swizzler")
CHAIN_MAX_FLOPS = 1024
CHAIN_BALANCE = 0.01
SCAN_EDGES = {"esinor_channel": "left", "esinor_swizzler": "right", "esinor_top": "bottom"}
SCAN_PINS = ("scan_in*", "scan_out*", "scan_en")
SPARE_PREFIX = "spare_"
SPARE_PITCH_UM = 30.0
SPARE_MIN_AREA_UM2 = 30.0
SPARE_NAME = re.compile(r"^spare_x(\d+)y(\d+)_(\w+)$")
SPARE_GROUP = {"NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "XOR2x1": 1, "AO22x1": 1, "AOI22x1|OAI22x1": 1, "SDFHx1": 1}
SPARE_TIES = ("TIELOx1", "TIEHIx1")
SPARE_STATUS = ("FIRM", "FIXED")
ROW_HEIGHT_UM = 0.27


class CheckError(Exception):
    pass


# Inputs

def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    text = read_text(path)
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^\n]*\}|\{\n.*?\n\}|\S+)[ \t]*$", text, re.M | re.S):
        settings[match.group(1)] = match.group(2)
    return settings


def tcl_list(value):
    return re.findall(r"\{([^{}]*)\}|(\S+)", value.strip()[1:-1] if value.startswith("{") else value)


def words(value):
    return [first or second for first, second in tcl_list(value)]


def pin_sides(value):
    sides = {}
    for line in value.strip()[1:-1].strip().splitlines():
        side, patterns = line.strip().split(" ", 1)
        sides[side] = patterns.strip()[1:-1].split()
    return sides


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            block = re.search(r"CLASS BLOCK", match.group(2)) is not None
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def lef_inputs(paths):
    inputs = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION INPUT", match.group(2), re.M)
            inputs[match.group(1)] = pins
    return inputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": {},
              "regions": [], "scale": scale}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        width = int(count_x) * int(step_x) if int(step_x) else 0
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + width) / scale))

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "status": place.group(1) if place else None,
        }

    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1) if regions else ""):
        design["regions"].append(tuple(int(value) / scale for value in box))

    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][name.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "special": special,
        }

    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    design["nets"] = nets
    design["pin_net"] = {}
    for net, pins in nets.items():
        for component, pin in pins:
            design["pin_net"][(component, pin)] = net
    return design


def read_eco_spares(path):
    """Spare cells that a metal-only change takes over: {instance: master, function, input pins}."""
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4:
            raise CheckError(f"{path}:{number}: cannot read {line.strip()!r} (instance master function pins)")
        name, master, function, pins = fields
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        pins = pins.split(",")
        if not all(pins) or len(pins) != len(set(pins)):
            raise CheckError(f"{path}:{number}: cannot read the pins {fields[3]!r}")
        spares[name] = {"master": master, "function": function, "pins": set(pins)}
    if not spares:
        raise CheckError(f"{path} lists no cell")
    return spares


# Checks

def check_outline(floorplan, settings, limits, failures):
    name = "die_size" if "die_size" in settings else "outline"
    if name not in settings:
        raise CheckError("the flow settings have no outline or die_size")
    width, height = (float(value) for value in words(settings[name]))
    die = floorplan["die"]
    drawn = (die[2] - die[0], die[3] - die[1])
    print(f"outline {drawn[0]:.3f} x {drawn[1]:.3f} um (frozen {width:.3f} x {height:.3f} um)")
    if abs(drawn[0] - width) > FLUSH_TOLERANCE_UM or abs(drawn[1] - height) > FLUSH_TOLERANCE_UM:
        failures.append(f"outline {drawn[0]:.3f} x {drawn[1]:.3f} um is not the frozen {width:.3f} x {height:.3f} um")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals:
        raise CheckError("the limits have no die_area_um2 goal")
    for goal in goals:
        if drawn[0] * drawn[1] > goal["max"]:
            failures.append(f"die area {drawn[0] * drawn[1]:.1f} um2 is over the limit of {goal['max']} um2")


def check_utilization(floorplan, sizes, target, failures):
    die = floorplan["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"].startswith(TAP_MASTERS):
            continue
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height, _ = sizes[component["master"]]
        area += width * height
    utilization = area / core
    print(f"start utilization {utilization:.3f} (target {target:.2f}, core {core:.1f} um2, cells and macros {area:.1f} um2)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"start utilization {utilization:.3f} is not within {UTILIZATION_TOLERANCE} of {target}")


def macros_of(design, sizes):
    return {name: component for name, component in design["components"].items()
            if sizes.get(component["master"], (0, 0, False))[2]}


def macro_box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_macros(design, sizes, halo, failures):
    die = design["die"]
    for name, component in sorted(macros_of(design, sizes).items()):
        if component["master"].startswith(PARTITION_MASTERS):
            continue
        if not component["placed"]:
            failures.append(f"macro {name} is not placed")
            continue
        if component["orient"] not in ("N", "FN"):
            failures.append(f"macro {name} has orientation {component['orient']}, not N or FN")
        x1, y1, x2, y2 = macro_box(component, sizes)
        flush = [edge for edge, gap in (("west", x1 - die[0]), ("south", y1 - die[1]),
                                        ("east", die[2] - x2), ("north", die[3] - y2)) if abs(gap) <= FLUSH_TOLERANCE_UM]
        if not flush:
            failures.append(f"macro {name} is flush with no partition edge")
        print(f"macro {name} {component['master']} {component['orient']} at ({x1:.3f}, {y1:.3f}) flush {','.join(flush) or 'none'}")

        # Keep-out: no row inside the halo
        keep_out = (x1 - halo[0], y1 - halo[1], x2 + halo[0], y2 + halo[1])
        for row_x1, row_y, row_x2 in design["rows"]:
            row_y2 = row_y + 0.27
            if row_x1 < keep_out[2] - 1e-6 and row_x2 > keep_out[0] + 1e-6 and row_y < keep_out[3] - 1e-6 and row_y2 > keep_out[1] + 1e-6:
                failures.append(f"a row at y {row_y:.3f} from x {row_x1:.3f} enters the keep-out of {name}")
                break


def pin_side(pin, die):
    gaps = {"left": abs(pin["x"] - die[0]), "bottom": abs(pin["y"] - die[1]),
            "right": abs(die[2] - pin["x"]), "top": abs(die[3] - pin["y"])}
    return min(gaps, key=gaps.get), min(gaps.values())


def check_pins(design, sides, top_layer, supply_layer, failures):
    die = design["die"]
    layer_rank = lambda layer: int(layer[1:]) if layer and layer[1:].isdigit() else 99
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if pin["special"]:
            if supply_layer and pin["layer"] != supply_layer:
                failures.append(f"supply pin {name} is on {pin['layer']}, not {supply_layer}")
            continue
        if layer_rank(pin["layer"]) > layer_rank(top_layer):
            failures.append(f"pin {name} is on {pin['layer']}, above {top_layer}")
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            failures.append(f"pin {name} has no side in the floorplan settings")
            continue
        side, gap = pin_side(pin, die)
        if side != wanted[0] or gap > 0.5:
            failures.append(f"pin {name} is on the {side} edge, not {wanted[0]}")


def check_routing_layers(settings, limits, failures):
    top_layer = limits.get("routing", {}).get("top_layer")
    supply_layer = limits.get("routing", {}).get("top_supply_layer")
    if top_layer is None:
        raise CheckError("the limits have no routing.top_layer")
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            raise CheckError(f"the flow settings have no {key}")
        highest = settings[key].split("-")[-1]
        if highest != top_layer:
            failures.append(f"{key} reach {highest}, the specification's top layer is {top_layer}")
    if "supply_pin_layer" in settings and settings["supply_pin_layer"] != supply_layer:
        failures.append(f"supply pins on {settings['supply_pin_layer']}, the specification's supply layer is {supply_layer}")
    return top_layer, settings.get("supply_pin_layer")


def check_plain_channels(design, sizes, failures):
    partitions = {name: macro_box(component, sizes) for name, component in design["components"].items()
                  if component["master"].startswith(PARTITION_MASTERS)}
    channels = sorted((box for name, box in partitions.items()
                       if design["components"][name]["master"].startswith("esinor_channel")), key=lambda box: -box[1])
    if len(partitions) != 5:
        failures.append(f"the top holds {len(partitions)} partitions, not 5")
    for upper, lower in zip(channels, channels[1:]):
        gap = upper[1] - lower[3]
        print(f"plain channel between channels: {gap:.3f} um")
        if gap <= 0 or gap > PLAIN_CHANNEL_MAX_UM:
            failures.append(f"plain channel of {gap:.3f} um, limit {PLAIN_CHANNEL_MAX_UM} um")


def trace_source(design, net, inversions=0):
    for _ in range(64):
        pins = design["nets"].get(net, [])
        for component, pin in pins:
            if component == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin), inversions
        drivers = [(component, pin) for component, pin in pins
                   if component != "PIN" and pin in ("Y", "QN", "Q", "GCLK")]
        if not drivers:
            return None, inversions
        component, pin = drivers[0]
        master = design["components"][component]["master"]
        kind = next((kind for kind in PASS_THROUGH if re.match(kind + r"\d*x", master)), None)
        if kind is None or pin != PASS_THROUGH[kind][1]:
            return (component, pin), inversions
        inversions += PASS_THROUGH[kind][2]
        net = design["pin_net"].get((component, PASS_THROUGH[kind][0]))
        if net is None:
            return None, inversions
    return None, inversions


def clock_root(design, component):
    net = design["pin_net"].get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source, _ = trace_source(design, net)
        if source is None or source[0] == "PIN":
            return source[1] if source else None
        driver, pin = source
        if pin != "GCLK":
            return None
        net = design["pin_net"].get((driver, "CLK"))
    return None


def first_stage(design, component, asynchronous_inputs, pattern):
    if fnmatch.fnmatchcase(component.replace("\\", ""), pattern):
        return True
    net = design["pin_net"].get((component, "D"))
    source, _ = trace_source(design, net) if net else (None, 0)
    if source is None:
        return False
    if source[0] == "PIN":
        return source[1] in asynchronous_inputs
    driver = source[0]
    return (design["components"][driver]["master"].startswith("SDF")
            and clock_root(design, driver) != clock_root(design, component))


def scan_ports(value):
    """(clock, scan_in, scan_out) of every chain that the settings ask for. An entry is either
    {clock scan_in scan_out} or {clock first_bit last_bit bands}."""
    expected = []
    for entry in (first or second for first, second in tcl_list(value)):
        fields = words(entry)
        if len(fields) == 3:
            expected.append(tuple(fields))
        elif len(fields) == 4 and fields[1].isdigit() and fields[2].isdigit():
            expected += [(fields[0], f"scan_in[{bit}]", f"scan_out[{bit}]") for bit in range(int(fields[1]), int(fields[2]) + 1)]
        else:
            raise CheckError(f"cannot read the scan chain setting {entry!r}")
    return expected


def check_chains(design, chains_path, expected, asynchronous_inputs, pattern, failures, eco_spares=None):
    text = read_text(chains_path)
    chains = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 5:
                raise CheckError(f"{chains_path}:{number}: cannot read {line!r}")
            _, clock, scan_in, scan_out, length = fields
            chains.append({"clock": clock, "scan_in": scan_in, "scan_out": scan_out, "length": int(length), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip() and not line.startswith("#"):
            raise CheckError(f"{chains_path}:{number}: cannot read {line!r}")
    if not chains:
        raise CheckError(f"{chains_path} lists no chain")
    found = sorted((chain["clock"], chain["scan_in"], chain["scan_out"]) for chain in chains)
    if found != sorted(expected):
        extra = sorted(set(found) - set(expected))
        absent = sorted(set(expected) - set(found))
        failures.append(f"chains differ from the settings: {len(extra)} not asked for, such as {extra[:2]}, "
                        f"{len(absent)} missing, such as {absent[:2]}")

    # Membership
    # Spare flops are on no chain, so they are left out here and held to their ties in check_spares.
    # One that a metal-only change took over is held to a chain of its own below.
    unescape = lambda name: name.replace("\\", "")
    by_name = {unescape(name): name for name in design["components"]}
    sdf = {unescape(name) for name, component in design["components"].items() if component["master"].startswith("SDF")}
    scan_flops = {name for name in sdf if not name.startswith(SPARE_PREFIX)}
    on_chains = [unescape(flop) for chain in chains for flop in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        failures.append(f"{len(on_chains) - len(set(on_chains))} flops stand on two chains or twice on one")
    eco_spares = eco_spares or {}
    for chain in chains:
        stitched = [flop for flop in chain["flops"]
                    if unescape(flop).startswith(SPARE_PREFIX) and unescape(flop) not in eco_spares]
        for flop in stitched:
            failures.append(f"spare flop {flop} is on chain {chain['scan_out']}")

    # A spare flop that the change takes over belongs on exactly one chain
    taken_flops = sorted(name for name, entry in eco_spares.items() if entry["master"].startswith("SDF"))
    for name in taken_flops:
        holding = [chain["scan_out"] for chain in chains for flop in chain["flops"] if unescape(flop) == name]
        if not holding:
            failures.append(f"listed flop {name} is on no chain")
        elif len(holding) > 1:
            failures.append(f"listed flop {name} stands {len(holding)} times on the chains ({', '.join(holding)})")
    missing = sorted(scan_flops - set(on_chains))
    unknown = sorted(set(on_chains) - sdf)
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if unknown:
        failures.append(f"{len(unknown)} chain entries are no scan flop, such as {unknown[0]}")
    print(f"chains: {len(chains)}, {len(set(on_chains))} flops on chains, {len(scan_flops)} functional scan flops, "
          f"{len(sdf) - len(scan_flops)} spare flops" + (f", {len(taken_flops)} of them taken over" if eco_spares else ""))

    # Lengths
    by_clock = {}
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            failures.append(f"chain {chain['scan_out']} lists {len(chain['flops'])} flops, not {chain['length']}")
        if len(chain["flops"]) > CHAIN_MAX_FLOPS:
            failures.append(f"chain {chain['scan_out']} holds {len(chain['flops'])} flops, over {CHAIN_MAX_FLOPS}")
        by_clock.setdefault(chain["clock"], []).append(len(chain["flops"]))
    for clock, lengths in sorted(by_clock.items()):
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 0.0
        print(f"chains on {clock}: {len(lengths)}, {min(lengths)} to {max(lengths)} flops ({100 * spread:.2f}% apart)")
        if spread > CHAIN_BALANCE:
            failures.append(f"chains on {clock} run from {min(lengths)} to {max(lengths)} flops, "
                            f"more than {100 * CHAIN_BALANCE:.0f}% apart")

    # Links
    for chain in chains:
        broken = 0
        inverted_buffers = 0
        previous = ("PIN", chain["scan_in"])
        for flop in chain["flops"]:
            component = by_name.get(unescape(flop))
            net = design["pin_net"].get((component, "SI"))
            source, inversions = trace_source(design, net) if net else (None, 0)
            expected_source = previous if previous[0] == "PIN" else (previous[0], "QN")
            if source != expected_source:
                broken += 1
            inverted_buffers += inversions
            enable_net = design["pin_net"].get((component, "SE"))
            enable, _ = trace_source(design, enable_net) if enable_net else (None, 0)
            if enable != ("PIN", "scan_en"):
                broken += 1
            previous = (component, "QN")
        out_net = next((net for net, pins in design["nets"].items() if ("PIN", chain["scan_out"]) in pins), None)
        source, inversions = trace_source(design, out_net) if out_net else (None, 0)
        if source != previous:
            broken += 1
        print(f"chain {chain['scan_in']} -> {chain['scan_out']} ({chain['clock']}): {len(chain['flops'])} flops, "
              f"{broken} broken links, {inverted_buffers + inversions} inverters on links")
        if broken:
            failures.append(f"chain {chain['scan_out']} has {broken} broken links")
        clocks = {clock_root(design, by_name.get(unescape(flop))) for flop in chain["flops"]}
        if clocks != {chain["clock"]}:
            failures.append(f"chain {chain['scan_out']} holds flops of clocks {sorted(map(str, clocks))}")
        if chain["flops"] and first_stage(design, by_name.get(unescape(chain["flops"][-1])), asynchronous_inputs, pattern):
            failures.append(f"chain {chain['scan_out']} ends on a synchronizer first stage, {chain['flops'][-1]}")


def check_scan_pins(design, level, failures):
    edge = SCAN_EDGES[level]
    pins = [name for name in design["pins"]
            if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in SCAN_PINS)]
    if not pins:
        raise CheckError("the layout has no scan pins")
    wrong = []
    for name in sorted(pins):
        pin = design["pins"][name]
        side = pin_side(pin, design["die"])[0] if pin["x"] is not None else None
        if side != edge:
            wrong.append(f"{name} ({side})")
    print(f"scan pins: {len(pins)}, {len(pins) - len(wrong)} on the {edge} edge")
    if wrong:
        failures.append(f"{len(wrong)} scan pins are off the {edge} edge: {', '.join(wrong[:8])}")


# Spare groups

def master_kind(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def spare_tiles(floorplan, sizes, placement_regions):
    """Tile grid over the core and the free row area of each tile, as the floorplan leaves it."""
    scale = floorplan["scale"]
    dbu = lambda value: int(round(value * scale))
    rows = [(dbu(x1), dbu(y), dbu(x2)) for x1, y, x2 in floorplan["rows"]]
    if not rows:
        raise CheckError("the floorplan has no rows")
    height = dbu(ROW_HEIGHT_UM)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)
    width_core, height_core = core[2] - core[0], core[3] - core[1]
    columns = math.ceil(width_core / scale / SPARE_PITCH_UM - 1e-9)
    tile_rows = math.ceil(height_core / scale / SPARE_PITCH_UM - 1e-9)

    # Taken intervals by row: placed cells and macros other than spares, and placement regions
    taken = {}
    boxes = [macro_box(component, sizes) for name, component in floorplan["components"].items()
             if component["placed"] and not name.replace("\\", "").startswith(SPARE_PREFIX)]
    boxes += floorplan["regions"] + placement_regions
    row_ys = sorted({row[1] for row in rows})
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = dbu(x1), dbu(y1), dbu(x2), dbu(y2)
        for row_y in row_ys[bisect.bisect_right(row_ys, y1 - height):bisect.bisect_left(row_ys, y2)]:
            taken.setdefault(row_y, []).append((x1, x2))
    for intervals in taken.values():
        intervals.sort()

    tiles = {}
    for column in range(columns):
        for tile_row in range(tile_rows):
            x1 = core[0] + (column * width_core) // columns
            x2 = core[0] + ((column + 1) * width_core) // columns
            y1 = core[1] + (tile_row * height_core) // tile_rows
            y2 = core[1] + ((tile_row + 1) * height_core) // tile_rows
            area = 0
            for row_x1, row_y, row_x2 in rows:
                if row_y < y1 or row_y + height > y2 or row_x2 <= x1 or row_x1 >= x2:
                    continue
                start, end = max(x1, row_x1), min(x2, row_x2)
                for a, b in taken.get(row_y, []):
                    if b <= start or a >= end:
                        continue
                    if a > start:
                        area += (a - start) * height
                    start = max(start, b)
                if end > start:
                    area += (end - start) * height
            tiles[(column, tile_row)] = {"box": (x1 / scale, y1 / scale, x2 / scale, y2 / scale),
                                         "area": area / scale / scale}
    return tiles, columns, tile_rows


def check_eco_spares(placed, inputs, eco_spares, failures):
    by_name = {name.replace("\\", ""): name for name in placed["components"]}
    for name, entry in sorted(eco_spares.items()):
        component = placed["components"].get(by_name.get(name))
        if component is None or not SPARE_NAME.match(name):
            failures.append(f"listed cell {name} is no spare cell of the layout")
            continue
        if component["master"] != entry["master"]:
            failures.append(f"listed cell {name} is a {component['master']} in the layout, not {entry['master']}")
            continue
        unknown = sorted(entry["pins"] - set(inputs.get(entry["master"], [])))
        if unknown:
            failures.append(f"listed cell {name} has no input {', '.join(unknown)} ({entry['master']})")
    taken_flops = [name for name, entry in eco_spares.items() if entry["master"].startswith("SDF")]
    print(f"spare cells taken over: {len(eco_spares)}, {len(taken_flops)} of them flops")


def check_spares(floorplan, placed, sizes, inputs, placement_regions, failures, eco_spares=None):
    tiles, columns, tile_rows = spare_tiles(floorplan, sizes, placement_regions)
    groups = {}
    for name, component in placed["components"].items():
        plain = name.replace("\\", "")
        if not plain.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(plain)
        if not match:
            failures.append(f"spare cell {plain} has no tile in its name (spare_x<column>y<row>_<cell>)")
            continue
        groups.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)

    # Spares that the flow removed, resized or moved after the floorplan
    placed_spares = {name for members in groups.values() for name in members}
    planned = {name: component for name, component in floorplan["components"].items()
               if name.replace("\\", "").startswith(SPARE_PREFIX)}
    if not planned:
        failures.append("the floorplan holds no spare cell")
    for name, component in sorted(planned.items()):
        later = placed["components"].get(name)
        if later is None:
            failures.append(f"spare cell {name} of the floorplan is gone from the placed layout")
        elif (later["master"], later["x"], later["y"], later["orient"]) != \
                (component["master"], component["x"], component["y"], component["orient"]):
            failures.append(f"spare cell {name} changed after the floorplan: {component['master']} at "
                            f"({component['x']}, {component['y']}) is now {later['master']} at ({later['x']}, {later['y']})")
    for name in sorted(placed_spares - set(planned)):
        failures.append(f"spare cell {name} is not in the floorplan")

    # One complete group in every tile with free rows
    needing = [tile for tile, data in tiles.items() if data["area"] >= SPARE_MIN_AREA_UM2]
    for tile in sorted(needing):
        if tile not in groups:
            failures.append(f"tile x{tile[0]}y{tile[1]} has {tiles[tile]['area']:.1f} um2 of free rows and no spare group")
    for tile in sorted(groups):
        if tile not in tiles:
            failures.append(f"spare group x{tile[0]}y{tile[1]} names a tile outside the {columns} x {tile_rows} grid")
    print(f"spare groups: {len(groups)} in {columns} x {tile_rows} tiles, {len(needing)} tiles with "
          f"{SPARE_MIN_AREA_UM2:.0f} um2 of free rows or more")

    incomplete = 0
    for tile, members in sorted(groups.items()):
        label = f"x{tile[0]}y{tile[1]}"
        problems = []
        counts = {}
        ties = {}
        for name in members:
            component = placed["components"][name]
            kind = master_kind(component["master"])
            counts[kind] = counts.get(kind, 0) + 1
            if kind in SPARE_TIES:
                ties[name] = component
            elif not any(kind in pattern.split("|") for pattern in SPARE_GROUP):
                problems.append(f"{name} is a {component['master']}, no spare master")
            if component["status"] not in SPARE_STATUS:
                problems.append(f"{name} is {component['status'] or 'unplaced'}, not FIRM or FIXED")
            if tile in tiles and component["placed"] and component["master"] in sizes:
                x1, y1, x2, y2 = macro_box(component, sizes)
                bx1, by1, bx2, by2 = tiles[tile]["box"]
                if x1 < bx1 - 1e-6 or y1 < by1 - 1e-6 or x2 > bx2 + 1e-6 or y2 > by2 + 1e-6:
                    problems.append(f"{name} at ({x1:.3f}, {y1:.3f}) lies outside its tile")
        for pattern, wanted in SPARE_GROUP.items():
            found = sum(counts.get(kind, 0) for kind in pattern.split("|"))
            if found != wanted:
                problems.append(f"{found} of {pattern.replace('|', ' or ')}, not {wanted}")
        if not ties:
            problems.append("no tie cell")

        # Every input of a spare gate or flop on a tie net of its own group, with nothing outside the group
        # Inputs that the change took over are the exception, and they must have left the tie net.
        for name in members:
            component = placed["components"][name]
            if master_kind(component["master"]) in SPARE_TIES:
                continue
            if component["master"] not in inputs:
                raise CheckError(f"no LEF pins for {component['master']}")
            taken = (eco_spares or {}).get(name.replace("\\", ""), {}).get("pins", set())
            for pin in inputs[component["master"]]:
                net = placed["pin_net"].get((name, pin))
                pins = placed["nets"].get(net, []) if net else []
                drivers = [member for member, _ in pins if member in ties]
                strangers = [member for member, _ in pins if member not in members]
                if pin in taken:
                    if drivers:
                        problems.append(f"{name}/{pin} is taken over by the change and still on the tie net {net}")
                elif not drivers:
                    problems.append(f"{name}/{pin} is on {net or 'no net'}, not on a tie cell of its group")
                elif pin == "CLK" and not master_kind(placed["components"][drivers[0]]["master"]).startswith("TIELO"):
                    problems.append(f"{name}/CLK is tied high")
                elif strangers:
                    problems.append(f"{name}/{pin} shares {net} with {strangers[0]}, outside the group")
        if problems:
            incomplete += 1
            failures.append(f"spare group {label}: " + "; ".join(problems[:6]) +
                            (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    print(f"spare groups with a fault: {incomplete}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan DEF (start utilization)")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--eco-spares", help="spare cells taken over by a metal-only change (instance master function pins)")
    args = parser.parse_args()

    failures = []
    try:
        settings = read_settings(args.settings)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        sizes = lef_sizes(args.lef)
        inputs = lef_inputs(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        eco_spares = read_eco_spares(args.eco_spares) if args.eco_spares else {}

        top_layer, supply_layer = check_routing_layers(settings, limits, failures)
        check_outline(floorplan, settings, limits, failures)
        if "utilization" in settings:
            check_utilization(floorplan, sizes, float(settings["utilization"]), failures)
        halo = [float(value) for value in words(settings.get("macro_halo", "{0 0}"))]
        check_macros(placed, sizes, halo, failures)
        if "pin_sides" not in settings:
            raise CheckError("the flow settings have no pin_sides")
        check_pins(placed, pin_sides(settings["pin_sides"]), top_layer, supply_layer, failures)
        if args.level == "esinor_top":
            check_plain_channels(placed, sizes, failures)
        expected = scan_ports(settings["scan_chains"])
        asynchronous_inputs = words(settings.get("asynchronous_inputs", "{}"))
        if eco_spares:
            check_eco_spares(placed, inputs, eco_spares, failures)
        check_chains(placed, args.chains, expected, asynchronous_inputs, settings.get("first_stage_pattern", "{}")[1:-1], failures,
                     eco_spares)
        check_scan_pins(placed, args.level, failures)
        regions = words(settings.get("placement_regions", "{}"))
        placement_regions = [tuple(float(value) for value in box.split()) for box in regions[2::3]]
        check_spares(floorplan, placed, sizes, inputs, placement_regions, failures, eco_spares)
        unplaced = [name for name, component in placed["components"].items() if not component["placed"]]
        if unplaced:
            failures.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan {args.level}: cannot check: {error}")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
