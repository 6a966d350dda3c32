#!/usr/bin/env python3
"""Join the row reports of the layout checks into one table and give their verdict."""

import argparse
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def read_report(path):
    if not Path(path).is_file():
        raise ReportError("missing report %s" % path)
    columns = None
    rows = []
    verdict = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if verdict is not None:
            raise ReportError("%s:%d: text after the verdict" % (path, number))
        if line.startswith("# columns:"):
            columns = line.split(":", 1)[1].split()
        elif line.startswith("#") or not line.strip():
            continue
        elif line.startswith("row\t"):
            fields = line.split("\t")[1:]
            if columns is None or len(fields) != len(columns):
                raise ReportError("%s:%d: row does not match its columns" % (path, number))
            rows.append(fields)
        elif line.startswith("verdict "):
            words = line.split(" ", 2)
            if words[1] not in ("PASS", "FAIL"):
                raise ReportError("%s:%d: unknown verdict %r" % (path, number, words[1]))
            verdict = (words[1], words[2] if len(words) > 2 else "")
        else:
            raise ReportError("%s:%d: cannot read %r" % (path, number, line))
    if verdict is None:
        raise ReportError("%s has no verdict: the run did not finish" % path)
    if not rows:
        raise ReportError("%s has no rows" % path)
    return columns, rows, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    try:
        reports = [(path,) + read_report(path) for path in args.reports]
    except ReportError as error:
        print("%s: cannot judge: %s" % (args.title, error))
        return 2

    columns = reports[0][1]
    for path, other, _, _ in reports:
        if other != columns:
            print("%s: cannot judge: %s has other columns" % (args.title, path))
            return 2
    rows = [row for _, _, report_rows, _ in reports for row in report_rows]
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    print(args.title)
    print("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
    for row in rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())

    failed = [(path, reason) for path, _, _, (word, reason) in reports if word == "FAIL"]
    for path, reason in failed:
        print("FAIL %s: %s" % (Path(path).stem, reason))
    if failed:
        print("%s: FAIL" % args.title)
        return 1
    print("%s: PASS" % args.title)
    return 0


if __name__ == "__main__":
    sys.exit(main())
