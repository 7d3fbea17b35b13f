#!/usr/bin/env python3
"""Copy of a design file in which one RTL file is replaced by a file of the same name from elsewhere."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--replace", required=True, help="takes the place of every design file of its name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    ending = "/" + os.path.basename(args.replace)
    design["files"] = [args.replace if name.endswith(ending) else name for name in design["files"]]
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=1)


if __name__ == "__main__":
    main()
