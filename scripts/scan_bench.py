#!/usr/bin/env python3
"""Write a shift-mode testbench that flushes a stream of its own through every scan chain of a netlist."""

import argparse
import re
import sys
from pathlib import Path

MARGIN_CYCLES = 64
CHECKS_PER_TASK = 500
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
CHAIN = re.compile(r"^chain\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
BIT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
SPARE_PREFIX = "spare_"

# Chain n of a run is fed bits n * TOTAL to (n + 1) * TOTAL - 1 of one maximal-length sequence
# (x^20 + x^3 + 1), so no two chains share a stream. Contents are read on SNAPSHOTS consecutive cycles.
# Any two positions of the sequence differ somewhere in 21 consecutive bits and are never complements
# there, so a flop that holds the bit meant for any other flop of the run, inverted or not, is caught.
SEQUENCE_DEGREE = 20
SEQUENCE_TAP = 3
SNAPSHOTS = SEQUENCE_DEGREE + 1


class BenchError(Exception):
    pass


def module_text(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise BenchError("%s defines no module %s" % (netlist, module))
    end = text.find("endmodule", start.end())
    if end < 0:
        raise BenchError("%s: module %s has no endmodule" % (netlist, module))
    return text[start.end():end]


def read_ports(body, module):
    # Declarations end at the first instance
    first_instance = re.search(r"^\s*[A-Za-z_][\w$]*\s+\\?\S+\s*\(", body[body.find(";") + 1:], re.M)
    header = body if first_instance is None else body[:body.find(";") + 1 + first_instance.start()]
    ports = []
    for direction, _, msb, lsb, names in PORT.findall(header):
        for name in names.split(","):
            ports.append((direction, name.strip(), msb, lsb))
    if not ports:
        raise BenchError("no ports found for %s" % module)
    return ports


def scan_flops(body, taken=()):
    """Names of the scan flops that the module instantiates, spare flops aside unless a change took them over."""
    flops = set()
    for cell, name in INSTANCE.findall(body):
        name = name.replace("\\", "")
        if cell.startswith("SDF") and (not name.startswith(SPARE_PREFIX) or name in taken):
            flops.add(name)
    return flops


def read_eco_spares(path):
    """Spare cells that a metal-only change takes over, each with its master."""
    if not Path(path).is_file():
        raise BenchError("missing spare list %s" % path)
    spares = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not all(fields[3].split(",")):
            raise BenchError("%s:%d: cannot read %r (instance master function pins)" % (path, number, line.strip()))
        if fields[0] in spares:
            raise BenchError("%s:%d: %s is listed twice" % (path, number, fields[0]))
        spares[fields[0]] = fields[1]
    if not spares:
        raise BenchError("%s lists no cell" % path)
    return spares


def check_eco_spares(body, spares):
    """A listed cell must be a spare instance of the netlist with the listed master."""
    masters = {name.replace("\\", ""): cell for cell, name in INSTANCE.findall(body)}
    failures = []
    for name, master in sorted(spares.items()):
        if not name.startswith(SPARE_PREFIX) or name not in masters:
            failures.append("listed cell %s is no spare instance of the netlist" % name)
        elif masters[name] != master:
            failures.append("listed cell %s is a %s in the netlist, not %s" % (name, masters[name], master))
    return failures


def read_chains(path):
    """Chains of a chain file, each with its ports, its length and its flops from scan_in to scan_out."""
    if not Path(path).is_file():
        raise BenchError("missing chain file %s" % path)
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN.match(line)
        if match:
            current = {"clock": match.group(1), "in": match.group(2), "out": match.group(3),
                       "length": int(match.group(4)), "flops": [], "inner": False}
            chains.append(current)
        elif line.startswith((" ", "\t")) and current is not None:
            current["flops"].append(line.strip().replace("\\", ""))
        else:
            raise BenchError("%s:%d: cannot read %r" % (path, number, line))
    if not chains:
        raise BenchError("%s lists no chain" % path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise BenchError("%s: chain %s says %d flops and lists %d" % (path, chain["out"], chain["length"],
                                                                          len(chain["flops"])))
    return chains


def port_bit(name):
    match = BIT.match(name)
    if not match:
        raise BenchError("cannot read port %s" % name)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else 0


def inner_chains(own, partitions):
    """A partition's chain k takes the level's scan port pair base + k, partitions in the given order after
    the level's own chains."""
    base = len(own)
    if partitions and sorted(port_bit(chain["in"])[1] for chain in own) != list(range(base)):
        raise BenchError("the level's own chains do not take scan ports 0 to %d" % (base - 1))
    chains = []
    for instance, path in partitions:
        inner = read_chains(path)
        bits = sorted(port_bit(chain["in"])[1] for chain in inner)
        if bits != list(range(len(inner))):
            raise BenchError("%s: chain inputs are bits %s, not 0 to %d" % (path, bits, len(inner) - 1))
        for chain in inner:
            bit = port_bit(chain["in"])[1]
            if port_bit(chain["out"])[1] != bit:
                raise BenchError("%s: chain %s ends on %s" % (path, chain["in"], chain["out"]))
            chains.append(dict(chain, inner=True, instance=instance, pin=chain["out"],
                               **{"in": "scan_in[%d]" % (base + bit), "out": "scan_out[%d]" % (base + bit)}))
        base += len(inner)
    return chains


def sequence(length):
    state = (1 << SEQUENCE_DEGREE) - 1
    bits = bytearray(length)
    for index in range(length):
        bits[index] = state & 1
        feedback = (state ^ (state >> SEQUENCE_TAP)) & 1
        state = (state >> 1) | (feedback << (SEQUENCE_DEGREE - 1))
    return bits


def streams(count, length):
    period = (1 << SEQUENCE_DEGREE) - 1
    if count * length > period:
        raise BenchError("%d chains of %d cycles need more than one period of the sequence" % (count, length))
    bits = sequence(count * length)
    return [bits[index * length:(index + 1) * length] for index in range(count)]


def hex_literal(bits):
    value = 0
    for bit in reversed(bits):
        value = (value << 1) | bit
    return "%d'h%x" % (len(bits), value)


def reference(name):
    """Hierarchical reference to a flop's QN pin, escaping names that are not plain identifiers."""
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return "dut.%s.QN" % name
    return "dut.\\%s .QN" % name


def bench(module, ports, chains, clocks, period_ps):
    names = {name: (msb, lsb) for _, name, msb, lsb in ports}
    for clock in clocks:
        if clock not in names:
            raise BenchError("%s has no clock port %s" % (module, clock))
    for chain in chains:
        for key in ("in", "out"):
            name, bit = port_bit(chain[key])
            if name not in names:
                raise BenchError("%s has no port %s" % (module, chain[key]))
            msb, lsb = names[name]
            if ("[" in chain[key]) != bool(msb) or (msb and not min(int(msb), int(lsb)) <= bit <= max(int(msb), int(lsb))):
                raise BenchError("%s has no port %s" % (module, chain[key]))
    ends = [chain[key] for chain in chains for key in ("in", "out")]
    if len(ends) != len(set(ends)):
        raise BenchError("two chains share a scan port")

    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    total = cycles + SNAPSHOTS
    data = streams(len(chains), total)
    flop_count = sum(chain["length"] for chain in chains if not chain["inner"])
    bits = sum((total - chain["length"]) * (2 if chain["inner"] else 1) for chain in chains)
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1", "rst_sync_n": "1'b1"}
    lines = ["// Generated by scripts/scan_bench.py: shift-mode flush of every chain of %s" % module,
             "`timescale 1ps/1ps",
             "module scan_tb;",
             "",
             "  localparam int HALF_PS = %d;" % (period_ps // 2),
             "  localparam int CHAINS = %d;" % len(chains),
             "  localparam int CYCLES = %d;" % cycles,
             "  localparam int TOTAL = %d;" % total,
             ""]
    for direction, name, msb, lsb in ports:
        vector = "[%s:%s] " % (msb, lsb) if msb else ""
        if name in clocks:
            lines.append("  wire %s;" % name)
        elif direction == "input":
            value = held.get(name, "'0")
            lines.append("  logic %s%s = %s;" % (vector, name, value))
        else:
            lines.append("  wire %s%s;" % (vector, name))
    lines.append("")
    connections = ",\n".join("    .%s(%s)" % (name, name) for _, name, _, _ in ports)
    lines += ["  %s dut (" % module, connections, "  );", ""]

    lines += ["  // Shift clocks, all in phase",
              "  logic shift_clk = 1'b0;",
              "  always #HALF_PS shift_clk = ~shift_clk;"]
    for clock in clocks:
        lines.append("  assign %s = shift_clk;" % clock)
    lines.append("")

    lines += ["  // Streams, bit i enters at cycle i"]
    lines.append("  logic [TOTAL-1:0] stream [CHAINS];")
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        lines.append("    stream[%d] = %s;  // %s" % (index, hex_literal(data[index]), chain["in"]))
    lines += ["  end",
              "",
              "  int mismatches = 0;",
              "  int compared = 0;",
              "  int now;",
              "",
              "  task automatic compare(int chain, string port, int length, logic actual);",
              "    logic expected;",
              "    if (now < length) return;",
              "    expected = stream[chain][now - length] ^ logic'(length & 1);",
              "    compared++;",
              "    if (actual !== expected) begin",
              "      mismatches++;",
              "      if (mismatches <= 20)",
              "        $error(\"scan: %s bit %0d of the stream of chain %0d is %b, expected %b\", port, now - length, chain, "
              "actual, expected);",
              "    end",
              "  endtask",
              "",
              "  int flops_checked = 0;",
              "  int flops_wrong = 0;",
              "",
              "  // Flop k of a chain holds the bit that entered k cycles ago, inverted k times",
              "  function automatic void check_flop(int chain, int position, logic actual, string name);",
              "    logic expected;",
              "    expected = stream[chain][now - position] ^ logic'(position & 1);",
              "    flops_checked++;",
              "    if (actual !== expected) begin",
              "      flops_wrong++;",
              "      if (flops_wrong <= 20)",
              "        $error(\"scan: flop %0d of chain %0d (%s) holds %b at cycle %0d, expected %b\", position, chain, name, "
              "actual, now, expected);",
              "    end",
              "  endfunction",
              ""]
    # The flop checks are split into small tasks, which compile far faster than one long one.
    # A partition's flops are checked at the partition's own level, on the same netlist. Here only its
    # streams are, because hierarchical references into every instance make the simulator slow.
    checks = []
    for index, chain in enumerate(chains):
        if chain["inner"]:
            continue
        for position, name in enumerate(chain["flops"], 1):
            checks.append("    check_flop(%d, %d, %s, \"%s\");" % (index, position, reference(name), name))
    parts = [checks[start:start + CHECKS_PER_TASK] for start in range(0, len(checks), CHECKS_PER_TASK)]
    for number, part in enumerate(parts):
        lines += ["  task automatic check_contents_%d();" % number] + part + ["  endtask", ""]
    lines += ["  task automatic check_contents();"]
    lines += ["    check_contents_%d();" % number for number in range(len(parts))]
    lines += ["  endtask", ""]

    lines += ["  task automatic compare_outputs();"]
    for index, chain in enumerate(chains):
        lines.append("    compare(%d, \"%s\", %d, %s);" % (index, chain["out"], chain["length"], chain["out"]))
        if chain["inner"]:
            pin = "dut.%s.%s" % (chain["instance"], chain["pin"])
            lines.append("    compare(%d, \"%s\", %d, %s);" % (index, pin, chain["length"], pin))
    lines += ["  endtask", "",
              "  task automatic drive_inputs();"]
    for index, chain in enumerate(chains):
        lines.append("    %s = stream[%d][now];" % (chain["in"], index))
    lines += ["  endtask",
              "",
              "  initial begin",
              "    for (now = 0; now < TOTAL; now++) begin",
              "      @(negedge shift_clk);",
              "      compare_outputs();",
              "      if (now >= CYCLES) check_contents();",
              "      drive_inputs();",
              "    end",
              "",
              "    if (compared != %d) $error(\"scan: %%0d bits compared, expected %d\", compared);" % (bits, bits),
              "    if (flops_checked != %d) $error(\"scan: %%0d flop reads, expected %d\", flops_checked);" %
              (flop_count * SNAPSHOTS, flop_count * SNAPSHOTS),
              "    $display(\"scan: %%0d chains, %%0d cycles, %%0d bits compared, %%0d mismatches, %%0d of %%0d flop reads "
              "wrong (%d flops, %d reads each)\", CHAINS, TOTAL, compared, mismatches, flops_wrong, flops_checked);" %
              (flop_count, SNAPSHOTS),
              "    if (mismatches == 0 && compared == %d && flops_wrong == 0 && flops_checked == %d) $display(\"SCAN PASS\");"
              % (bits, flop_count * SNAPSHOTS),
              "    else $display(\"SCAN FAIL\");",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", required=True, help="the level's own chain file")
    parser.add_argument("--inner", action="append", default=[],
                        help="MODULE=CHAIN_FILE: a partition whose chains are reached through the level's ports. Its instances "
                             "take the scan ports after the level's own chains, in the order given and then by name")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--period-ps", type=int, default=10000)
    parser.add_argument("--eco-spares", help="spare cells taken over by a metal-only change: its flops are scan flops of the "
                                             "level's own chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not Path(args.netlist).is_file():
            raise BenchError("missing netlist %s" % args.netlist)
        body = module_text(args.netlist, args.module)
        ports = read_ports(body, args.module)
        chains = read_chains(args.chains)
        eco_spares = read_eco_spares(args.eco_spares) if args.eco_spares else {}
        partitions = []
        for item in args.inner:
            master, _, path = item.partition("=")
            if not master or not path:
                raise BenchError("--inner wants MODULE=CHAIN_FILE, got %r" % item)
            instances = re.findall(r"^\s*%s\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(" % re.escape(master), body, re.M)
            if not instances:
                raise BenchError("%s instantiates no %s" % (args.module, master))
            instances.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
            partitions += [(instance, path) for instance in instances]
        chains += inner_chains(chains, partitions)
        text = bench(args.module, ports, chains, args.clock, args.period_ps)
    except BenchError as error:
        print("scan_bench: cannot run: %s" % error, file=sys.stderr)
        return 2

    # Chain file against the netlist
    listed = [flop for chain in chains if not chain["inner"] for flop in chain["flops"]]
    taken = {name for name, master in eco_spares.items() if master.startswith("SDF")}
    present = scan_flops(body, taken)
    failures = check_eco_spares(body, eco_spares)
    if len(listed) != len(set(listed)):
        failures.append("%d flops stand twice in the chain file" % (len(listed) - len(set(listed))))
    missing = sorted(present - set(listed))
    unknown = sorted(set(listed) - present)
    if missing:
        failures.append("%d scan flops of the netlist are on no chain, such as %s" % (len(missing), missing[0]))
    if unknown:
        failures.append("%d chain entries are no scan flop of the netlist, such as %s" % (len(unknown), unknown[0]))
    for failure in failures:
        print("scan_bench: FAIL %s" % failure, file=sys.stderr)
    if failures:
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    for index, chain in enumerate(chains):
        print("scan_bench: chain %d %s -> %s, %s, %d flops, %s" % (
            index, chain["in"], chain["out"], chain["clock"], chain["length"],
            "stream at the port and at %s.%s" % (chain["instance"], chain["pin"]) if chain["inner"]
            else "stream and every flop"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
