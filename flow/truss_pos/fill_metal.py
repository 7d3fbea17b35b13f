#!/usr/bin/env python3
"""Metal1 to Metal5 fill of the chip top's core, where the kit's metal fill leaves it sparse."""

import argparse
import time

import klayout.db as db

# Layers (GDS layer number), each filled on datatype 22
METALS = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67}
FILLER = 22
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Kit rules, um: filler width 1 to 5 (MFil.a1, a2), filler to filler 0.42 (MFil.b), filler
# to metal 0.42 (MFil.c) and to TRANS 1.0 (MFil.d).
SPACE = 0.42
TRANS_SPACE = 1.0

# Fill is added only to the 100 um tiles whose metal covers less than the global minimum of
# 35%. Denser tiles are left alone, so that the global maximum of 60% and the 75% window
# maximum keep their margin.
TILE = 100.0
SPARSE = 0.35

# Standard-cell rows: 3.78 um high on one grid from the core's corner, tiles included
ROW_HEIGHT = 3.78

# Fill patterns (width, height, x step, y step, x offset, y offset), um, largest first. Each
# later pattern fills what the earlier ones left, and the last size comes at four offsets,
# because small via pads leave the free area of the routing layers in narrow pieces.
# Metal1 starts with strips centred between the rails of a row (0.44 um rails leave 2.5 um
# after the spacing), stepping with the rows.
SQUARES = [(3.0, 3.0, 4.5, 4.5, 0.0, 0.0), (1.2, 1.2, 2.0, 2.0, 0.0, 0.0)] + [
    (1.0, 1.0, 1.5, 1.5, x, y) for x, y in ((0.0, 0.0), (0.75, 0.0), (0.0, 0.75), (0.75, 0.75))]
PATTERNS = {
    "metal1": [(4.0, 2.0, 4.8, ROW_HEIGHT, 0.0, (ROW_HEIGHT - 2.0) / 2)] + SQUARES[1:],
    "metal2": SQUARES,
    "metal3": SQUARES,
    "metal4": SQUARES,
    "metal5": SQUARES,
}


def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, FILLER)).insert(db.DBox(0, 0, width, height))
    return cell


def free_area(layout, top, number, area, threads):
    """Free area of one metal layer in the sparse tiles, clear of every shape by the spacing."""
    dbu = layout.dbu
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0, 0)
    processor.tile_border(TRANS_SPACE + 1, TRANS_SPACE + 1)

    # Every datatype of the layer counts as metal here: drawing, pin, nofill, slit, fill.
    sources = []
    for info in layout.layer_infos():
        if info.layer == number:
            sources.append(f"metal{info.datatype}")
            processor.input(sources[-1], layout, top.cell_index(), layout.find_layer(info))
    processor.input("trans", layout, top.cell_index(), layout.layer(*TRANS))
    processor.input("blocked", layout, top.cell_index(), layout.layer(*NO_METAL_FILL))
    area_region = db.Region(area)
    processor.input("area", area_region)
    free = db.Region()
    processor.output("free", free)
    processor.var("space", int(round(SPACE / dbu)))
    processor.var("half_space", int(round(SPACE / 2 / dbu)))
    processor.var("trans_space", int(round(TRANS_SPACE / dbu)))
    processor.var("sparse", SPARSE)

    # Tiles are shrunk by half the spacing, so fill in neighbouring tiles keeps it too.
    processor.queue(f"""
        var used = ({' + '.join(sources)}).merged;
        var tile = _tile & area;
        var sparse_tile = to_f((used & _tile).area) < sparse * to_f(_tile.area);
        _output(free, sparse_tile ? tile.sized(-half_space) - used.sized(space) - trans.sized(trans_space) - blocked : Region.new)
    """)
    processor.execute(f"free area of {number}")
    return free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area to fill, um (the core)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu
    area = db.DBox(*args.area).to_itype(dbu)

    # Patterns start at the core's corner, on the rows' grid and the kit's 5 nm grid.
    corner = db.DPoint(*args.area[:2])
    for name, number in METALS.items():
        free = free_area(layout, top, number, area, args.threads)
        free_um2 = free.area() * dbu * dbu
        shapes = 0
        filled_um2 = 0.0
        cells = {}
        for width, height, x_step, y_step, x_offset, y_offset in PATTERNS[name]:
            if (width, height) not in cells:
                cells[width, height] = fill_cell(layout, f"truss_pos_{name}_fill_{len(cells)}", number, width, height)
            cell = cells[width, height]
            footprint = db.DBox(0, 0, width, height).to_itype(dbu)
            origin = (corner + db.DVector(x_offset, y_offset)).to_itype(dbu)
            rest = db.Region()
            top.fill_region(free, cell.cell_index(), footprint,
                            db.DVector(x_step, 0).to_itype(dbu), db.DVector(0, y_step).to_itype(dbu),
                            origin, rest, db.DVector(SPACE, SPACE).to_itype(dbu), None)
            free = rest
        for (width, height), cell in cells.items():
            placed = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
            shapes += placed
            filled_um2 += placed * width * height
        print(f"{name}: {shapes} shapes, {filled_um2 / 1e6:.3f} mm2 in {free_um2 / 1e6:.3f} mm2 of free area "
              f"({time.time() - start:.0f} s)", flush=True)

    layout.write(args.output)


if __name__ == "__main__":
    main()
