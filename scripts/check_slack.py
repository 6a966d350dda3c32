#!/usr/bin/env python3
"""Hold a level's layout slack (setup, and hold where the stage reports it) to zero, unless signoff/pending lists the miss."""
import argparse
import re
import sys
from pathlib import Path


def last_figure(text, label):
    found = re.findall(rf"^{label}\s+(-?[0-9.]+)\s*$", text, flags=re.M)
    return float(found[-1]) if found else None


def pending_rows(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, type=Path, help="log of the latest layout stage")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.log.exists():
        print(f"slack: cannot check {args.level}: {args.log} is missing")
        return 2
    text = args.log.read_text(errors="replace")
    setup = last_figure(text, "worst slack max")
    tns = last_figure(text, "tns max")
    hold = last_figure(text, "worst slack min")
    if setup is None or tns is None:
        print(f"slack: cannot check {args.level}: no 'worst slack max' and 'tns max' lines in {args.log}")
        return 2

    rows = pending_rows(args.pending)
    print(f"slack: {args.level} ({args.log.name}): setup WNS {setup:.1f} ps, TNS {tns:.1f} ps"
          + (f", hold WNS {hold:.1f} ps" if hold is not None else ""))
    failed = False
    for kind, figure in (("setup", setup), ("hold", hold)):
        if figure is None:
            continue
        key = f"layout_{kind}_{args.level}"
        listed = key in rows
        if figure < 0 and not listed:
            print(f"slack: FAIL {args.level}: negative {kind} slack, and {args.pending} has no row {key}")
            failed = True
        elif figure >= 0 and listed:
            print(f"slack: FAIL {args.level}: {kind} slack is met, so the row {key} must leave {args.pending}")
            failed = True
        elif listed:
            found = re.match(r"(-?[0-9.]+)\s*ps\b", rows[key])
            if not found:
                print(f"slack: FAIL {args.level}: the row {key} does not start with its figure in ps")
                failed = True
            elif figure < float(found.group(1)):
                print(f"slack: FAIL {args.level}: {kind} slack {figure:.1f} ps is worse than the row {key} ({found.group(1)} ps)")
                failed = True
            else:
                print(f"slack: {kind} miss listed as pending: {key} {rows[key]}")
    if failed:
        return 1
    print(f"slack: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
