#!/usr/bin/env python3
"""File list and clock period of the metal revision's DROPS saturation run, from the grade's design file."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the grade's design file")
    parser.add_argument("--rtl-dir", required=True, help="folder whose RTL files replace the design file's")
    parser.add_argument("--bench-dir", required=True, help="the metal copy's tb folder")
    parser.add_argument("--out", required=True, help="folder for files.f and period.txt")
    parser.add_argument("models", nargs="*", help="cell models, listed last")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # The saturation bench takes the place of the main bench, with its helpers from the metal copy.
    rtl = [args.rtl_dir + "/" + name.split("/")[-1] for name in design["files"]]
    bench = [args.bench_dir + "/" + name.split("/tb/", 1)[1] for name in design["bench"]["files"]
             if not name.endswith("/truss_pos_tb.sv")]
    bench.append(args.bench_dir + "/truss_pos_saturation_tb.sv")
    with open(args.out + "/files.f", "w") as stream:
        stream.write("".join(name + "\n" for name in rtl + bench + args.models))

    with open(args.out + "/period.txt", "w") as stream:
        stream.write(f"{design['clocks'][0]['period_ns']}\n")


if __name__ == "__main__":
    main()
