#!/usr/bin/env python3
"""Copy of a metal delta in which one gate's input is moved to the net on the same input of another gate."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delta", required=True)
    parser.add_argument("--gate", required=True, help="the gate whose input moves")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--to-gate", required=True, help="the gate whose input net it takes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.delta) as stream:
        delta = json.load(stream)

    inputs = {gate["name"]: gate["inputs"] for gate in delta["gates"]}
    current = inputs[args.gate][args.pin]
    net = inputs[args.to_gate][args.pin]
    if current == net:
        sys.exit(f"move_delta_input: {args.gate}/{args.pin} is already on {net}")
    inputs[args.gate][args.pin] = net
    with open(args.out, "w") as stream:
        json.dump(delta, stream, indent=1)


if __name__ == "__main__":
    main()
