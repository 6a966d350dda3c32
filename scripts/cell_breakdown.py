#!/usr/bin/env python3
"""Table of the cells added after synthesis, from the per-level reports of cell_breakdown.tcl."""

import argparse
import sys
from pathlib import Path

LEVELS = [("esinor_channel", "Channel", 4), ("esinor_swizzler", "Swizzler", 1), ("esinor_top", "Top", 1)]
ADDED = [
    ("scan", "Scan enable tree (scan_en buffers)"),
    ("port_buffer", "Port buffers (input, output)"),
    ("setup_repair", "Setup repair (rebuffer, remap)"),
    ("electrical_repair", "Slew and length repair (load_slew, max_length)"),
    ("hold", "Hold buffers (hold)"),
    ("clock_tree", "Clock tree (clkbuf)"),
    ("spare", "Spare cells with their tie cells (spare)"),
    ("tie", "Tie cells split per load"),
    ("rest", "Other"),
]
KINDS = ["synthesized"] + [key for key, _ in ADDED]
TAKEN = ("spare_taken", "Spare cells taken over by the change")
UNUSED_SPARE_LABEL = "Unused spare cells with their tie cells (spare)"


class BreakdownError(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise BreakdownError("%s is missing" % path)
    values = {}
    kinds = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "kind" and len(fields) == 3:
            kinds[fields[1]] = int(fields[2])
        elif fields[0] in ("rest_pattern", "hold_end", "hold_start", "hold_port") and len(fields) == 3:
            values.setdefault(fields[0], {})[fields[1]] = int(fields[2])
        elif len(fields) == 2:
            values[fields[0]] = fields[1]
        else:
            raise BreakdownError("%s:%d: cannot read %r" % (path, number, line))
    for key in ("total", "synthesized_cells", "removed", "resized", "scan_swapped", "verdict"):
        if key not in values:
            raise BreakdownError("%s has no %s line" % (path, key))
    missing = [kind for kind in KINDS if kind not in kinds]
    if missing:
        raise BreakdownError("%s has no count for %s" % (path, ", ".join(missing)))
    if values["verdict"] != "PASS":
        raise BreakdownError("%s says %s" % (path, values["verdict"]))
    for key in ("total", "synthesized_cells", "removed", "resized", "scan_swapped"):
        values[key] = int(values[key])
    values["kinds"] = kinds
    return values


def check(level, report, eco):
    kept = report["synthesized_cells"] - report["removed"]
    if kept != report["kinds"]["synthesized"]:
        raise BreakdownError("%s keeps %d synthesized cells, but %d less %d removed is %d"
                             % (level, report["kinds"]["synthesized"], report["synthesized_cells"], report["removed"], kept))

    # Spare cells taken over by a change
    # Only the levels named with --eco-level may carry them, so that a table never mixes in a stale count.
    counted = TAKEN[0] in report["kinds"] and "eco_spares" in report
    if eco and not counted:
        raise BreakdownError("%s was counted without a spare list" % level)
    if not eco and (TAKEN[0] in report["kinds"] or "eco_spares" in report):
        raise BreakdownError("%s was counted with the spare list %s" % (level, report.get("eco_spares", "of a change")))
    added = sum(report["kinds"][key] for key, _ in ADDED) + report["kinds"].get(TAKEN[0], 0)
    if kept + added != report["total"]:
        raise BreakdownError("%s: %d kept and %d added make %d, not the %d cells of its database"
                             % (level, kept, added, kept + added, report["total"]))


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder of LEVEL.txt reports")
    parser.add_argument("--eco-level", action="append", default=[],
                        help="a level counted with the spare list of a metal-only change")
    args = parser.parse_args()

    try:
        unknown = sorted(set(args.eco_level) - {level for level, _, _ in LEVELS})
        if unknown:
            raise BreakdownError("no level %s" % ", ".join(unknown))
        reports = {level: read_report(args.reports / ("%s.txt" % level)) for level, _, _ in LEVELS}
        for level, _, _ in LEVELS:
            check(level, reports[level], level in args.eco_level)
    except BreakdownError as error:
        print("cell breakdown: FAIL, %s" % error)
        return 1

    def row(label, value):
        cells = [label]
        chip = 0
        for level, _, copies in LEVELS:
            number = value(reports[level])
            chip += copies * number
            cells.append("{:,}".format(number))
        cells.append("{:,}".format(chip))
        return cells

    rows = [["Cells", "Channel", "Swizzler", "Top", "Chip (4 channels)"]]
    rows.append(row("Synthesized", lambda report: report["synthesized_cells"]))
    rows.append(row("Removed after synthesis", lambda report: -report["removed"]))
    for key, label in ADDED:
        if key == "spare" and args.eco_level:
            rows.append(row(UNUSED_SPARE_LABEL, lambda report: report["kinds"]["spare"]))
            rows.append(row(TAKEN[1], lambda report: report["kinds"].get(TAKEN[0], 0)))
            continue
        rows.append(row(label, lambda report, key=key: report["kinds"][key]))
    rows.append(row("Routed", lambda report: report["total"]))
    print(table(rows))
    print()

    rows = [["Synthesized cells kept", "Channel", "Swizzler", "Top", "Chip (4 channels)"]]
    rows.append(row("Scan flop swap only", lambda report: report["scan_swapped"]))
    rows.append(row("Resized or Vt-swapped", lambda report: report["resized"]))
    print(table(rows))
    print()

    ends = ["port", "macro", "register", "scan_input", "logic"]
    rows = [["Hold buffers", "Channel", "Swizzler", "Top", "Chip (4 channels)"]]
    rows.append(row("Chain from an input port", lambda report: report.get("hold_start", {}).get("port", 0)))
    for end in ends:
        rows.append(row("Chain ends on %s" % end.replace("_", " "),
                        lambda report, end=end: report.get("hold_end", {}).get(end, 0)))
    print(table(rows))
    print()

    for level, _, _ in LEVELS:
        ports = reports[level].get("hold_port", {})
        listed = ", ".join("%s %d" % (port, count) for port, count in sorted(ports.items(), key=lambda item: -item[1]))
        print("%s hold chains by input port: %s" % (level, listed or "none"))
        for pattern, count in sorted(reports[level].get("rest_pattern", {}).items()):
            print("%s other cells: %s %d" % (level, pattern, count))
    print("cell breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
