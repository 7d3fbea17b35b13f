#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as a table for a run record."""

import argparse
import pathlib
import re
import sys


def read_paths(report):
    paths = []
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            sys.exit(f"worst_paths: unparsed path in {report} starting at {start}")
        paths.append((float(slack.group(1)), group.group(1), start, end.group(1)))
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    args = parser.parse_args()

    rows = []
    for mode in sorted(path.name for path in args.timing.iterdir() if path.is_dir()):
        for corner in args.corners:
            for check in ("setup", "hold"):
                report = args.timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: missing {report}")
                for slack, group, start, end in read_paths(report)[:args.count]:
                    rows.append((mode, corner.split("_")[0], check, f"{slack:.3f}", group, start, end))

    header = ("mode", "corner", "check", "slack", "group", "startpoint", "endpoint")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
