#!/usr/bin/env python3
"""TopMetal2 space beside a wide line, on a chip GDS.

The kit's recommended rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider
than 5.0 um where the two run side by side for more than 50.0 um. The sign-off command of
this machine does not report it, so this check measures it: every pair of merged TopMetal2
edges closer than 5.0 um whose projection on each other is longer than 50.0 um, and of which
at least one lies on a part of the layer wider than 5.0 um, is a miss. It exits 1 on any
miss, and on a file or top cell that it cannot read or that has no TopMetal2.

--make-bad OUT writes a small GDS whose top cell holds two 8 um wide lines 4 um apart over
60 um, the damaged input that the check must fail on.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def make_bad(path, top):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    layer = layout.layer(*TOPMETAL2)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, 60.0, 8.0))
    cell.shapes(layer).insert(db.DBox(0.0, 12.0, 60.0, 20.0))
    layout.write(path)


def check(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        print(f"tm2 space: no cell {top_name} in {path}")
        return 1
    dbu = layout.dbu
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        print(f"tm2 space: {path} has no TopMetal2 layer {TOPMETAL2}")
        return 1
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"tm2 space: {top_name} has no TopMetal2 shape")
        return 1
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1, None)
    misses = []
    for pair in pairs.each():
        on_wide = [not wide_edges.interacting(db.Edges(edge)).is_empty()
                   for edge in (pair.first, pair.second)]
        if any(on_wide):
            misses.append(pair)
    print(f"tm2 space: {top_name} in {path}: {metal.count()} merged TopMetal2 shapes, "
          f"{wide.count()} parts wider than {WIDE_UM} um")
    for pair in misses:
        box = pair.bbox().to_dtype(dbu)
        first, second = pair.first.to_dtype(dbu), pair.second.to_dtype(dbu)
        run = min(first.length(), second.length())
        print(f"tm2 space: miss at ({box.center().x:.2f}, {box.center().y:.2f}): "
              f"space {pair.distance() * dbu:.3f} um between {first} and {second}, "
              f"run {run:.2f} um")
    print(f"tm2 space: {'FAIL' if misses else 'PASS'}, {len(misses)} miss(es) of {SPACE_UM} um "
          f"beside a line wider than {WIDE_UM} um over a run of more than {RUN_UM} um")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--make-bad", action="store_true",
                        help="write the damaged input to --gds instead of checking it")
    args = parser.parse_args()
    if args.make_bad:
        make_bad(args.gds, args.top)
        return 0
    return check(args.gds, args.top)


if __name__ == "__main__":
    sys.exit(main())
