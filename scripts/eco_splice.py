#!/usr/bin/env python3
"""Copy the routing of an ECO's nets from the router's scratch DEF into the patched DEF."""

import argparse
import re
import sys

ROUTING_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
VIA_FOLLOWERS = {"(", ")", "NEW", "RECT", "MASK", "VIRTUAL", ";", "+"}


class SpliceError(Exception):
    pass


def read_net_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if not name or name.startswith("#"):
                continue
            if name in names:
                raise SpliceError(f"{path}: net {name} is listed twice")
            names.append(name)
    if not names:
        raise SpliceError(f"{path}: no net listed")
    return names


def entry_name(line):
    match = re.match(r"\s*-\s+(\S+)", line)
    if not match:
        raise SpliceError(f"unexpected line in NETS: {line.rstrip()}")
    return match.group(1)


def iter_entries(lines, path):
    """Yield (name, lines) for each NETS entry, and (None, [line]) for every other line."""
    section = False
    entry = []
    for line in lines:
        stripped = line.strip()
        if not section:
            if re.match(r"NETS\s+\d+\s*;", stripped):
                section = True
            yield None, [line]
            continue
        if entry:
            entry.append(line)
            if stripped.endswith(";"):
                yield entry_name(entry[0]), entry
                entry = []
            continue
        if stripped == "END NETS":
            section = False
            yield None, [line]
            continue
        if not stripped.startswith("-"):
            raise SpliceError(f"{path}: unexpected line in NETS: {stripped}")
        entry = [line]
        if stripped.endswith(";"):
            yield entry_name(line), entry
            entry = []
    if entry or section:
        raise SpliceError(f"{path}: NETS section does not end")


def split_entry(name, lines, path):
    """Header lines (connections and attributes, without the closing ';') and routing lines."""
    start = None
    for index, line in enumerate(lines):
        if line.strip().startswith(ROUTING_KEYWORDS):
            start = index
            break
    if start is None:
        header = lines[:-1] + [re.sub(r"\s*;\s*$", "", lines[-1]) + "\n"]
        return header, []
    for line in lines[start + 1:]:
        if line.strip().startswith("+"):
            raise SpliceError(f"{path}: net {name} has an attribute after its routing: {line.strip()}")
    return lines[:start], lines[start:]


def header_fields(name, header, path):
    """Connections as a sorted list, and the other attributes in order."""
    text = " ".join(line.strip() for line in header)
    text = re.sub(r"^-\s+\S+", "", text)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
    rest = text.split("+", 1)[0]
    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip():
        raise SpliceError(f"{path}: net {name} has an unparsed connection list: {rest.strip()}")
    attributes = ["+ " + part.strip() for part in text.split("+")[1:]]
    return sorted(connections), attributes


def via_names(routing):
    tokens = " ".join(line.strip() for line in routing).split()
    names = set()
    for previous, token in zip(tokens, tokens[1:]):
        if previous == ")" and token not in VIA_FOLLOWERS:
            names.add(token)
    return names


def read_vias(path):
    """Via definitions of the VIAS section, as name to text."""
    vias = {}
    with open(path) as handle:
        section = False
        current = None
        for line in handle:
            stripped = line.strip()
            if not section:
                if re.match(r"VIAS\s+\d+\s*;", stripped):
                    section = True
                elif stripped.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                    break
                continue
            if stripped == "END VIAS":
                break
            if stripped.startswith("-"):
                current = entry_name(line)
                vias[current] = line
            elif current is not None:
                vias[current] += line
    return vias


def read_routed(path, names):
    wanted = set(names)
    routed = {}
    with open(path) as handle:
        for name, lines in iter_entries(handle, path):
            if name in wanted:
                if name in routed:
                    raise SpliceError(f"{path}: net {name} appears twice")
                routed[name] = lines
    missing = [name for name in names if name not in routed]
    if missing:
        raise SpliceError(f"{path}: nets not found: {' '.join(missing)}")
    return routed


def splice(input_path, routed_path, list_path, output_path):
    names = read_net_list(list_path)
    routed = read_routed(routed_path, names)

    # Routing of each listed net, checked against the patched net
    routing = {}
    with open(input_path) as handle:
        for name, lines in iter_entries(handle, input_path):
            if name not in routed:
                continue
            if name in routing:
                raise SpliceError(f"{input_path}: net {name} appears twice")
            header, _ = split_entry(name, lines, input_path)
            routed_header, routed_lines = split_entry(name, routed[name], routed_path)
            connections, attributes = header_fields(name, header, input_path)
            routed_connections, routed_attributes = header_fields(name, routed_header, routed_path)
            if connections != routed_connections:
                only_input = sorted(set(connections) - set(routed_connections))
                only_routed = sorted(set(routed_connections) - set(connections))
                raise SpliceError(f"net {name} connects differently: only in {input_path}: {only_input}, "
                                  f"only in {routed_path}: {only_routed}")
            if attributes != routed_attributes:
                raise SpliceError(f"net {name} has other attributes: {attributes} in {input_path}, "
                                  f"{routed_attributes} in {routed_path}")
            if not routed_lines and len(connections) > 1:
                raise SpliceError(f"net {name} has {len(connections)} connections and no routing in {routed_path}")
            routing[name] = (header, routed_lines)
    missing = [name for name in names if name not in routing]
    if missing:
        raise SpliceError(f"{input_path}: nets not found: {' '.join(missing)}")

    # Vias that the router defined in its own DEF go into the VIAS section
    input_vias = read_vias(input_path)
    routed_vias = read_vias(routed_path)
    new_vias = {}
    for name, (_, lines) in routing.items():
        for via in via_names(lines):
            if via in input_vias:
                if via in routed_vias and routed_vias[via].split() != input_vias[via].split():
                    raise SpliceError(f"via {via} of net {name} is defined differently in the two DEFs")
            elif via in routed_vias:
                new_vias[via] = routed_vias[via]
    if new_vias and not input_vias:
        raise SpliceError(f"{input_path} has no VIAS section for the new vias {' '.join(sorted(new_vias))}")

    # Patched DEF with the new routing
    with open(input_path) as source, open(output_path, "w") as output:
        in_vias = False
        for name, lines in iter_entries(source, input_path):
            if name in routing:
                header, routed_lines = routing[name]
                if routed_lines:
                    output.writelines(header + routed_lines)
                else:
                    output.writelines(header[:-1] + [header[-1].rstrip("\n") + " ;\n"])
                continue
            line = lines[0] if name is None else None
            if line is not None and new_vias:
                stripped = line.strip()
                count = re.match(r"VIAS\s+(\d+)\s*;", stripped)
                if count:
                    in_vias = True
                    line = re.sub(r"\d+", str(int(count.group(1)) + len(new_vias)), line, count=1)
                elif in_vias and stripped == "END VIAS":
                    in_vias = False
                    output.writelines(new_vias[via] for via in sorted(new_vias))
                output.write(line)
                continue
            output.writelines(lines)

    for via in sorted(new_vias):
        print(f"eco splice: via {via} added to VIAS")
    print(f"eco splice: {len(routing)} nets spliced into {output_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="patched DEF, the ECO's nets unrouted or with old routing")
    parser.add_argument("--routed", required=True, help="DEF written by the ECO routing session")
    parser.add_argument("--nets", required=True, help="nets of the ECO, one a line, as named in the DEF")
    parser.add_argument("--output", required=True, help="DEF to write")
    args = parser.parse_args()
    try:
        splice(args.input, args.routed, args.nets, args.output)
    except (SpliceError, OSError) as error:
        sys.exit(f"eco splice: {error}")


if __name__ == "__main__":
    main()
