#!/usr/bin/env python3
"""Pad list of the chip, read from the routed DEF and held to the pad ring script's slots."""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SIDES = ("west", "north", "east", "south")
PADS_PER_SIDE = 14


def fail(message):
    print(f"pad_list: FAIL {message}")
    sys.exit(1)


def def_sections(path):
    """The DEF's statements by section, each statement as one string."""
    sections = {}
    current = None
    statement = []
    units = None
    die = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                current = words[0]
                sections[current] = []
            continue
        if words[0] == "END" and words[1:] == [current]:
            current = None
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            sections[current].append(" ".join(statement))
            statement = []
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"{path} has no {name} section")
    return units, die, sections


def ring_slots(path):
    """The slot lists of the pad ring script, side by side."""
    text = Path(path).read_text()
    slots = {}
    for side in SIDES:
        match = re.search(rf"set {side}_slots \{{([^}}]*)\}}", text)
        if not match:
            fail(f"{path} has no {side}_slots list")
        slots[side] = match.group(1).split()
    return slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the chip's routed DEF")
    parser.add_argument("--pad-ring", required=True, help="the pad ring script with the slot lists")
    parser.add_argument("--bond-pad", default="bondpad_70x70")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, sections = def_sections(args.def_file)

    # Pad cells and their bond pads
    pads = {}
    bond_pads = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            continue
        name, master, x, y, _ = match.groups()
        if master.startswith("sg13g2_IOPad"):
            pads[name] = master
        elif master == args.bond_pad:
            bond_pads[name] = (int(x), int(y))

    # Signal pads by the port net on their pad pin. The pad ring makes the port nets special.
    ports = {re.match(r"- (\S+)", statement).group(1) for statement in sections["PINS"]}
    signals = {}
    for statement in sections["SPECIALNETS"] + sections["NETS"]:
        net = re.match(r"- (\S+)", statement).group(1)
        if net not in ports:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if instance in pads and pin == "pad":
                if instance in signals:
                    fail(f"pad {instance} is on two ports, {signals[instance]} and {net}")
                signals[instance] = net

    # Side and place of every pad, from its bond pad's centre
    size = 70.0 * units
    rows = []
    for instance, master in sorted(pads.items()):
        bond = bond_pads.get(f"IO_BOND_{instance}")
        if bond is None:
            fail(f"pad {instance} has no bond pad")
        x = (bond[0] + size / 2) / units
        y = (bond[1] + size / 2) / units
        width = die[0] / units
        height = die[1] / units
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(gaps, key=gaps.get)
        if master in SUPPLY_CELLS:
            signal = SUPPLY_CELLS[master]
        elif instance in signals:
            signal = signals[instance]
        else:
            fail(f"signal pad {instance} ({master}) is on no port")
        rows.append({"side": side, "signal": signal, "instance": instance, "cell": master, "x_um": x, "y_um": y})

    # West and east count from south to north, north and south from west to east.
    listed = []
    slots = ring_slots(args.pad_ring)
    misses = []
    for side in SIDES:
        along = "y_um" if side in ("west", "east") else "x_um"
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row[along])
        if len(on_side) != PADS_PER_SIDE:
            misses.append(f"{side} side has {len(on_side)} pads, not {PADS_PER_SIDE}")
        placed = [row["signal"] for row in on_side]
        if placed != slots[side]:
            misses.append(f"{side} side is placed as {placed}, but the pad ring script lists {slots[side]}")
        supplies = sum(row["cell"] in SUPPLY_CELLS for row in on_side)
        if supplies < 3:
            misses.append(f"{side} side has {supplies} supply pads")
        for order, row in enumerate(on_side, start=1):
            listed.append(dict(row, order=order))
    if misses:
        fail("; ".join(misses))
    missing = ports - {row["signal"] for row in rows} - set(SUPPLY_CELLS.values())
    if missing:
        fail(f"ports without a pad: {sorted(missing)}")

    with open(args.out, "w", newline="") as out:
        out.write(f"# pad list of the chip, from {args.def_file}\n")
        writer = csv.writer(out)
        writer.writerow(["pad", "side", "order", "cell", "signal", "bond_pad_x_um", "bond_pad_y_um"])
        for row in listed:
            writer.writerow([row["instance"], row["side"], row["order"], row["cell"], row["signal"],
                             f"{row['x_um']:.1f}", f"{row['y_um']:.1f}"])
    print(f"pad_list: {len(listed)} pads, {sum(row['cell'] not in SUPPLY_CELLS for row in listed)} signal pads")


if __name__ == "__main__":
    main()
