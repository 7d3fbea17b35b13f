#!/usr/bin/env python3
"""File list and runs of the chip's testbench with the clock-gate rule check bound in, from a design file."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl-dir", required=True, help="folder whose RTL files replace the design file's")
    parser.add_argument("--out", required=True, help="folder for files.f and runs.txt")
    parser.add_argument("extra", nargs="*", help="files after the bench's, such as the checker and cell models")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    rtl = [args.rtl_dir + "/" + name.split("/")[-1] for name in design["files"]]
    files = list(dict.fromkeys(rtl + design["bench"]["files"] + args.extra))
    with open(args.out + "/files.f", "w") as stream:
        stream.write("".join(name + "\n" for name in files))

    period = f" +period_ns={design['clocks'][0]['period_ns']}"
    with open(args.out + "/runs.txt", "w") as stream:
        stream.write("".join(run + period + "\n" for run in design["bench"]["plusargs"]))


if __name__ == "__main__":
    main()
