#!/usr/bin/env python3
"""Copy of a sign-off report with one figure removed or one input's digest zeroed, for the checks' companions."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("out")
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--remove-figure", metavar="NAME")
    damage.add_argument("--zero-input", metavar="SUFFIX", help="the first input whose path ends in SUFFIX")
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)

    if args.remove_figure is not None:
        if args.remove_figure not in report["figures"]:
            sys.exit(f"damaged_report: {args.report} has no figure {args.remove_figure}")
        del report["figures"][args.remove_figure]
    else:
        names = [name for name in report["inputs"] if name.endswith(args.zero_input)]
        if not names:
            sys.exit(f"damaged_report: {args.report} has no input ending in {args.zero_input}")
        report["inputs"][names[0]] = "0" * 64

    with open(args.out, "w") as stream:
        json.dump(report, stream)


if __name__ == "__main__":
    main()
