#!/usr/bin/env python3
"""The frozen top's final netlist in the terms of a synthesized one, as the start of the ECO patch."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cone_patch  # noqa: E402

INSTANCE = re.compile(r"^ *(?P<cell>\S+) (?P<name>\\\S+ |\S+) ?\((?P<pins>.*?)\);\n", re.S | re.M)


def fail(message):
    print(f"top_start_netlist: FAIL {message}")
    sys.exit(1)


def driver_cell(netlist, net, start):
    """The first cell in front of a net that the frozen netlist has too, over buffers."""
    for _ in range(100):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] != "cell":
            return None
        _, instance, pin = driver
        if instance in start.instances:
            return instance, pin
        cell_name, pins = netlist.instances[instance]
        cell = netlist.cells[cell_name]
        inputs = [name for name, direction in cell.directions.items() if direction == "input"]
        if len(inputs) != 1 or cell.functions.get(pin, "").strip("() ") != inputs[0]:
            return None
        net = pins[inputs[0]]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the frozen top's final netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", required=True, help="master of the hardened blocks")
    parser.add_argument("--scan-cells", required=True, help="pattern of the cells that scan stitching added")
    parser.add_argument("--scan-pin", required=True, help="the blocks' scan input pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cone_patch.read_liberty(path, cells)
    cone_patch.read_lef_directions(args.lef, cells)
    start = cone_patch.Netlist(args.start, cells, args.top)
    new = cone_patch.Netlist(args.new, cells, args.top)
    scan_cells = re.compile(args.scan_cells)

    # Connections of each block that the start netlist is to get
    changes = {}
    for name, (cell_name, pins) in new.instances.items():
        if cell_name != args.block:
            continue
        if name not in start.instances:
            fail(f"block {name} is not in the frozen netlist")
        start_pins = start.instances[name][1]
        added = [pin for pin in pins if pin not in start_pins]
        scan = driver_cell(new, pins[args.scan_pin], start)
        if scan is None or scan[0] not in start.instances:
            fail(f"{name}/{args.scan_pin} is not driven by a cell of the frozen netlist")
        scan_net = start.instances[scan[0]][1].get(scan[1])
        if scan_net is None:
            fail(f"{scan[0]}/{scan[1]} is open in the frozen netlist")
        changes[name] = (added, scan_net)

    # Text of the start netlist with the edits
    text = Path(args.start).read_text()
    removed = []
    edited = []

    def edit(match):
        name = match.group("name").strip().lstrip("\\")
        if scan_cells.fullmatch(name):
            removed.append(name)
            return ""
        if name not in changes:
            return match.group(0)
        added, scan_net = changes[name]
        pins = re.sub(rf"\.{args.scan_pin}\([^()]*\)", f".{args.scan_pin}({escape(scan_net)})", match.group("pins"))
        ties = "".join(f".{base}({width}'b0),\n    " for base, width in buses(added))
        edited.append(name)
        return f" {match.group('cell')} {match.group('name')}({ties}{pins});\n"

    text = INSTANCE.sub(edit, text)
    if sorted(edited) != sorted(changes):
        fail(f"blocks edited: {' '.join(edited)}, expected {' '.join(changes)}")
    Path(args.out).write_text(text)
    bits = sum(len(added) for added, _ in changes.values())
    print(f"top_start_netlist: {len(edited)} blocks, {bits} new pins tied low, "
          f"scan inputs as synthesized, {len(removed)} scan cells left out")


def buses(pins):
    """Base names and widths of pins given bit by bit."""
    widths = {}
    for pin in pins:
        base, _, bit = pin.partition("[")
        widths[base] = max(widths.get(base, 0), int(bit.rstrip("]") or 0) + 1)
    return sorted(widths.items())


def escape(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name.split("[")[0]) else name


if __name__ == "__main__":
    main()
