#!/usr/bin/env python3
"""File list, runs and top of the tile's own testbench, from a sign-off configuration's first [[extra_bench]]."""

import argparse
import json
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of a tile level")
    parser.add_argument("--out", required=True, help="folder for files.f, runs.txt and top.txt")
    parser.add_argument("--rtl-dir", default="", help="folder whose RTL files replace the design file's; empty keeps them")
    args = parser.parse_args()

    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
    with open(config["design"]) as stream:
        design = json.load(stream)
    bench = config["extra_bench"][0]

    if args.rtl_dir:
        rtl = [args.rtl_dir + "/" + name.split("/")[-1] for name in design["files"]]
    else:
        rtl = design["files"]
    with open(args.out + "/files.f", "w") as stream:
        stream.write("".join(name + "\n" for name in rtl + bench["files"]))

    period = f" +period_ns={design['clocks'][0]['period_ns']}"
    with open(args.out + "/runs.txt", "w") as stream:
        stream.write("".join(run + period + "\n" for run in bench["plusargs"]))

    with open(args.out + "/top.txt", "w") as stream:
        stream.write(bench["top"] + "\n")


if __name__ == "__main__":
    main()
