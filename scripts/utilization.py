#!/usr/bin/env python3
"""Utilization by the plan's formula: every level's synthesized cells plus the SRAMs, over the top's core."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
PAD = re.compile(r"sg13g2_IOPad")


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def count_cells(path, top):
    counts = Counter()
    module = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            module = words[1].split("(")[0]
            continue
        if module != top:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] += 1
    if not counts:
        fail(f"no cell instances of {top} in {path}")
    return counts


def core_area(args):
    if args.def_file:
        rows = []
        units = None
        for line in Path(args.def_file).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["ROW"]:
                rows.append(words)
        if not rows or not units:
            fail(f"no rows or units in {args.def_file}")
        # ROW name site x y orient DO columns BY rows STEP dx dy
        boxes = []
        for words in rows:
            x, y = float(words[3]), float(words[4])
            columns, count = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]), float(words[12])
            boxes.append((x, y, x + max(columns * step_x, step_x), y + max(count * step_y, step_y)))
        # Each row's height is its site's, which the DEF does not give: use the row pitch.
        ys = sorted({box[1] for box in boxes})
        pitch = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0.0
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[1] for box in boxes) + pitch
        return (x1 - x0) * (y1 - y0) / units ** 2, f"rows of {args.def_file}"

    for line in Path(args.floorplan).read_text().splitlines():
        match = re.match(r"\s*(export\s+)?CORE_AREA\s*\??=\s*(.*)", line)
        if match:
            values = [float(value) for value in match.group(2).split()]
            if len(values) != 4:
                fail(f"CORE_AREA in {args.floorplan} is not four numbers")
            return (values[2] - values[0]) * (values[3] - values[1]), f"CORE_AREA of {args.floorplan}"
    fail(f"no CORE_AREA in {args.floorplan}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="truss_pos")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile", default="score_tile")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF")
    parser.add_argument("--floorplan", help="the top's floorplan.mk with CORE_AREA")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, whose rows give the core")
    parser.add_argument("--target-pct", type=float, default=54.0)
    parser.add_argument("--band-pct", type=float, nargs=2, default=[50.0, 58.0])
    args = parser.parse_args()

    for path in [args.top_netlist, args.tile_netlist] + args.lef + [args.floorplan or args.def_file or ""]:
        if not Path(path).is_file():
            fail(f"{path or 'a floorplan or DEF'} not found")
    sizes = read_lef_sizes(args.lef)

    # cells of each level
    levels = {}
    for name, path in ((args.top, args.top_netlist), (args.tile, args.tile_netlist)):
        counts = count_cells(path, name)
        cells = area = 0.0
        macros = Counter()
        for cell, count in counts.items():
            if cell == args.tile or PAD.match(cell):
                macros[cell] += count
            elif cell.startswith("sg13g2_") and cell in sizes:
                cells += count
                area += count * sizes[cell]
            elif cell in sizes:
                macros[cell] += count
            else:
                fail(f"{path}: no size for cell {cell}")
        levels[name] = (cells, area, macros)

    tiles = levels[args.top][2][args.tile]
    if tiles == 0:
        fail(f"{args.top} instantiates no {args.tile}")
    srams = {cell: count for cell, count in levels[args.tile][2].items() if not PAD.match(cell)}
    if not srams:
        fail(f"{args.tile} holds no SRAM")
    sram_area = tiles * sum(count * sizes[cell] for cell, count in srams.items())
    sram_count = tiles * sum(srams.values())

    top_cells, top_area, _ = levels[args.top]
    tile_cells, tile_area, _ = levels[args.tile]
    total = top_area + tiles * tile_area + sram_area
    core, core_source = core_area(args)
    utilization = 100.0 * total / core

    print(f"utilization: {args.top} own cells {top_cells:.0f}, {top_area / 1e6:.4f} mm2")
    print(f"utilization: {tiles} x {args.tile} cells {tile_cells:.0f}, {tiles * tile_area / 1e6:.4f} mm2")
    print(f"utilization: {sram_count} SRAMs {sram_area / 1e6:.4f} mm2")
    print(f"utilization: core {core / 1e6:.4f} mm2 ({core_source})")
    low, high = args.band_pct
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"utilization: {verdict} {utilization:.1f}% (plan {args.target_pct:.0f}%, accepted {low:.0f} to {high:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
