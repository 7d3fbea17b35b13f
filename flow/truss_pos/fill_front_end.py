#!/usr/bin/env python3
"""Activ and GatPoly fill of the chip top's GDS, outside every placed cell.

The kit's own fill script takes far too long for these two layers on a die of this size, so
we fill them here in squares: GatPoly in the strip between the seal ring and the bond pads,
Activ in the rest of the free area around the core. The metal fill comes before this step.
"""

import argparse

import klayout.db as db

# Layers (layer, datatype)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
FILLER = 22

# Fill squares and their pitch, um: both layers allow 5 um squares, and 1 um of space meets
# the spacing rules of either filler to its own kind.
SQUARE = 5.0
PITCH = 6.0

# Keep-outs, um. Every cell's outline is grown by the largest filler spacing to the drawn
# layers (1.1 um to Cont and GatPoly), and the fill stays clear of the seal ring.
CELL_KEEPOUT = 1.2
SEAL_RING_INNER = 37.5
BOND_PAD_OFFSET = 70.0

# The seal ring's inner edge is chamfered at the die corners and reaches further in there,
# so the fill leaves out a square at each corner.
CORNER_KEEPOUT = 100.0


def fill_cell(layout, name, layer):
    cell = layout.create_cell(name)
    inset = (PITCH - SQUARE) / 2
    box = db.DBox(inset, inset, inset + SQUARE, inset + SQUARE)
    cell.shapes(layout.layer(*layer)).insert(box)
    return cell


def shrunk(box, distance, dbu):
    d = int(round(distance / dbu))
    return db.Region(db.Box(box.left + d, box.bottom + d, box.right - d, box.top - d))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input", help="GDS with the seal ring")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()

    # Free area inside the seal ring
    # Vias of the routing and the metal fill are cells too, and carry no front-end layer.
    drawn = [index for index in layout.layer_indexes() if layout.get_info(index).datatype != FILLER]
    outlines = db.Region()
    for inst in top.each_inst():
        cell = inst.cell
        if cell.name.startswith(("sealring", "VIA_")):
            continue
        if all(cell.bbox(index).empty() for index in drawn):
            continue
        outlines.insert(inst.bbox())
    outlines.merge()
    keepout = outlines.sized(int(round(CELL_KEEPOUT / dbu)))
    free = shrunk(die, SEAL_RING_INNER, dbu) - keepout
    corner = int(round(CORNER_KEEPOUT / dbu))
    for x, y in ((die.left, die.bottom), (die.right - corner, die.bottom),
                 (die.left, die.top - corner), (die.right - corner, die.top - corner)):
        free -= db.Region(db.Box(x, y, x + corner, y + corner))

    # GatPoly outside the bond pads' line, Activ inside it
    pad_line = shrunk(die, BOND_PAD_OFFSET - CELL_KEEPOUT, dbu)
    zones = {
        "gatpoly": (free - pad_line, fill_cell(layout, "truss_pos_gatpoly_fill", GATPOLY_FILLER)),
        "activ": (free & pad_line, fill_cell(layout, "truss_pos_activ_fill", ACTIV_FILLER)),
    }

    pitch = int(round(PITCH / dbu))
    footprint = db.Box(0, 0, pitch, pitch)
    for name, (zone, cell) in zones.items():
        top.fill_region(zone, cell.cell_index(), footprint, None)
        squares = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        area = zone.area() * dbu * dbu / 1e6
        print(f"{name}: {squares} squares, {squares * SQUARE * SQUARE / 1e6:.3f} mm2 in {area:.3f} mm2 of free area")

    layout.write(args.output)


if __name__ == "__main__":
    main()
