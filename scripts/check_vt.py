#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells of each level, and of the whole chip."""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class VtError(Exception):
    pass


def count_def(path):
    """Cell counts by flavour of one DEF, with the physical-only cells and macros apart."""
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = {}
    declared = None
    seen = 0
    inside = False
    statement = ""
    for number, line in enumerate(Path(path).open(), 1):
        if not inside:
            match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if re.match(r"^\s*END\s+COMPONENTS", line):
            break
        statement += line
        if ";" not in line:
            continue
        text, statement = statement, ""
        match = COMPONENT.match(text)
        if not match:
            raise VtError("%s:%d: cannot read component %r" % (path, number, text.strip()))
        seen += 1
        master = match.group(2)
        flavour = CELL.search(master)
        if PHYSICAL_ONLY.match(master):
            physical += 1
        elif flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        elif "ASAP7" in master:
            raise VtError("%s:%d: %s has no known threshold flavour" % (path, number, master))
        else:
            macros[master] = macros.get(master, 0) + 1
    if declared is None:
        raise VtError("%s has no COMPONENTS section" % path)
    if seen != declared:
        raise VtError("%s declares %d components and lists %d" % (path, declared, seen))
    return counts, physical, macros


def share(counts, flavour):
    total = sum(counts.values())
    return 100.0 * counts[flavour] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME,DEF,INSTANCES: a level, its layout and how many times the chip holds it")
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    args = parser.parse_args()

    rows = []
    total = {name: 0 for name in FLAVOURS.values()}
    try:
        for item in args.level:
            fields = item.split(",")
            if len(fields) != 3:
                raise VtError("--level wants NAME,DEF,INSTANCES, got %r" % item)
            name, path, instances = fields[0], fields[1], int(fields[2])
            if not Path(path).is_file():
                raise VtError("%s: no layout %s" % (name, path))
            counts, physical, macros = count_def(path)
            if sum(counts.values()) == 0:
                raise VtError("%s: %s holds no standard cell" % (name, path))
            rows.append((name, path, instances, counts, physical, macros))
            for flavour in total:
                total[flavour] += instances * counts[flavour]
    except (VtError, ValueError) as error:
        print("check_vt: cannot check: %s" % error)
        return 2

    print("Cells by threshold flavour (standard cells; taps, fillers and decaps excluded)")
    print("%-16s %5s %9s %9s %9s %9s %7s %9s  %s" % ("level", "inst", "cells", "RVT", "LVT", "SLVT", "SLVT%",
                                                     "physical", "layout"))
    failures = []
    for name, path, instances, counts, physical, macros in rows:
        slvt = share(counts, "SLVT")
        print("%-16s %5d %9d %9d %9d %9d %6.1f%% %9d  %s" % (name, instances, sum(counts.values()), counts["RVT"],
                                                             counts["LVT"], counts["SLVT"], slvt, physical, path))
        if macros:
            print("%-16s       macros and partitions, not counted: %s" % ("", ", ".join(
                "%s x%d" % item for item in sorted(macros.items()))))
        if slvt > args.slvt_max_pct:
            failures.append("%s %.1f%%" % (name, slvt))
    slvt = share(total, "SLVT")
    print("%-16s %5s %9d %9d %9d %9d %6.1f%%" % ("chip", "", sum(total.values()), total["RVT"], total["LVT"],
                                                total["SLVT"], slvt))
    if slvt > args.slvt_max_pct:
        failures.append("chip %.1f%%" % slvt)

    if failures:
        print("check_vt: FAIL, SLVT over %.0f%% of cells: %s" % (args.slvt_max_pct, "; ".join(failures)))
        return 1
    print("check_vt: PASS, SLVT at most %.0f%% of cells at every level and over the chip" % args.slvt_max_pct)
    return 0


if __name__ == "__main__":
    sys.exit(main())
