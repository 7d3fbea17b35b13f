#!/usr/bin/env python3
"""DC electromigration of the supply grid against the technology LEF's DCCURRENTDENSITY limits."""

import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPE_COLUMNS = ["net", "kind", "layer", "cuts", "xmin", "ymin", "xmax", "ymax", "owner"]
BIN_UM = 10.0
TOLERANCE_UM = 0.005
# The solver merges grid nodes closer than its node pitch, so a via connection can end a
# few microns away from the cut that it stands for.
VIA_REACH_UM = 3.0
SKIPPED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")


def fail(message):
    print(f"em_check: FAIL {message}")
    sys.exit(1)


def read_tech_lef(path):
    """Layer order, types and DC current limits (mA per um or per cut)."""
    layers = []
    kinds = {}
    limits = {}
    layer = None
    text = "\n".join(line.split("#")[0] for line in Path(path).read_text(errors="replace").splitlines())
    words = text.replace(";", " ; ").split()
    position = 0
    while position < len(words):
        word = words[position]
        if layer is None and word.upper() in SKIPPED_BLOCKS:
            name = word.upper() if word.upper() in ("UNITS", "PROPERTYDEFINITIONS") else words[position + 1]
            position += 1
            while not (words[position] == "END" and words[position + 1] in (name, word)):
                position += 1
            position += 2
            continue
        if word == "LAYER" and layer is None:
            layer = words[position + 1]
            layers.append(layer)
            position += 2
            continue
        if layer and word == "END" and words[position + 1] == layer:
            layer = None
            position += 2
            continue
        if layer and word == "TYPE":
            kinds[layer] = words[position + 1]
        elif layer and word == "DCCURRENTDENSITY" and words[position + 1] == "AVERAGE":
            position += 2
            if words[position] != ";":
                # a single value
                if words[position] not in ("WIDTH", "CUTAREA"):
                    limits[layer] = [(0.0, float(words[position]))]
                    position += 1
                    continue
                # a table over width or cut area
                end = words.index(";", position)
                keys = [float(value) for value in words[position + 1:end]]
                if words[end + 1] != "TABLEENTRIES":
                    raise ValueError(f"{layer}: DCCURRENTDENSITY table without TABLEENTRIES")
                table_end = words.index(";", end + 1)
                values = [float(value) for value in words[end + 2:table_end]]
                if len(keys) != len(values):
                    raise ValueError(f"{layer}: DCCURRENTDENSITY table of unequal lengths")
                limits[layer] = list(zip(keys, values))
                position = table_end + 1
                continue
        position += 1
    return layers, kinds, limits


def limit_at(table, size):
    """The entry of the largest width (or cut area) not above size; the first entry below it."""
    value = table[0][1]
    for key, entry in table:
        if size >= key:
            value = entry
    return value


class BoxIndex:
    """Boxes of one layer, binned on a square grid."""

    def __init__(self):
        self.boxes = []
        self.bins = defaultdict(list)

    def add(self, box, owner):
        number = len(self.boxes)
        self.boxes.append((box, owner))
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(column, row)].append(number)

    def near(self, xmin, ymin, xmax, ymax):
        found = set()
        for column in range(int(xmin // BIN_UM), int(xmax // BIN_UM) + 1):
            for row in range(int(ymin // BIN_UM), int(ymax // BIN_UM) + 1):
                found.update(self.bins.get((column, row), ()))
        return [self.boxes[number] for number in found]


class Shapes:
    """Drawn metal of one net: conductors by routing layer, via cuts by cut layer, pad obstructions."""

    def __init__(self):
        self.metal = defaultdict(BoxIndex)
        self.cuts = defaultdict(BoxIndex)
        self.obstructions = defaultdict(BoxIndex)
        self.counts = defaultdict(int)


def read_shapes(path, nets):
    shapes = {net: Shapes() for net in nets}
    obstructions = defaultdict(BoxIndex)
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != SHAPE_COLUMNS:
            fail(f"{path}: not a table of em_shapes.tcl")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(SHAPE_COLUMNS):
                fail(f"{path}:{line}: line not read: {row}")
            net, kind, layer = row[0], row[1], row[2]
            try:
                box = tuple(float(value) for value in row[4:8])
            except ValueError:
                fail(f"{path}:{line}: line not read: {row}")
            if kind == "obstruction":
                obstructions[layer].add(box, row[8])
                continue
            if net not in shapes:
                continue
            if kind in ("wire", "pin"):
                shapes[net].metal[layer].add(box, row[8])
            elif kind == "cut":
                shapes[net].cuts[layer].add(box, row[8])
            elif kind != "via":
                fail(f"{path}:{line}: unknown kind {kind}")
            shapes[net].counts[kind] += 1
    for net in nets:
        shapes[net].obstructions = obstructions
    return shapes


def clip(box, x0, y0, dx, dy):
    """The part of the segment (x0, y0) + t (dx, dy), t in [0, 1], inside box grown by the tolerance."""
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((x0, dx, box[0], box[2]), (y0, dy, box[1], box[3])):
        lower -= TOLERANCE_UM
        upper += TOLERANCE_UM
        if step == 0.0:
            if not lower <= start <= upper:
                return None
            continue
        first, second = (lower - start) / step, (upper - start) / step
        low, high = max(low, min(first, second)), min(high, max(first, second))
        if low > high:
            return None
    return low, high


def cross_section(index, x0, y0, x1, y1):
    """Narrowest width of drawn metal along the segment, across its direction.

    Returns (width, owner) or, where some part of the segment lies on no drawn metal,
    (None, (x, y)) with the first such point.
    """
    dx, dy = x1 - x0, y1 - y0
    candidates = index.near(min(x0, x1) - TOLERANCE_UM, min(y0, y1) - TOLERANCE_UM,
                            max(x0, x1) + TOLERANCE_UM, max(y0, y1) + TOLERANCE_UM)
    spans = []
    for box, owner in candidates:
        span = clip(box, x0, y0, dx, dy)
        if span is not None:
            spans.append((span, box, owner))

    # metal held over each stretch between box edges
    edges = sorted({0.0, 1.0} | {value for span, _, _ in spans for value in span if 0.0 < value < 1.0})
    narrowest = None
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        holding = [(box, owner) for span, box, owner in spans if span[0] <= middle <= span[1]]
        if not holding:
            return None, (x0 + middle * dx, y0 + middle * dy)
        across_x = max(box[2] for box, _ in holding) - min(box[0] for box, _ in holding)
        across_y = max(box[3] for box, _ in holding) - min(box[1] for box, _ in holding)
        # A slanted connection of the solver is measured across its main direction.
        if abs(dx) > abs(dy):
            width = across_y
            owner = max(holding, key=lambda item: item[0][3] - item[0][1])[1]
        elif abs(dy) > abs(dx):
            width = across_x
            owner = max(holding, key=lambda item: item[0][2] - item[0][0])[1]
        else:
            width = min(across_x, across_y)
            owner = max(holding, key=lambda item: min(item[0][2] - item[0][0], item[0][3] - item[0][1]))[1]
        if narrowest is None or width < narrowest[0]:
            narrowest = (width, owner)
    return narrowest


def near_cut(index, x0, y0, x1, y1):
    """A cut of the via layer within reach of the via connection, or None."""
    reach = VIA_REACH_UM
    for box, owner in index.near(min(x0, x1) - reach, min(y0, y1) - reach,
                                 max(x0, x1) + reach, max(y0, y1) + reach):
        center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        length_squared = (x1 - x0) ** 2 + (y1 - y0) ** 2
        t = 0.0
        if length_squared > 0.0:
            t = max(0.0, min(1.0, ((center_x - x0) * (x1 - x0) + (center_y - y0) * (y1 - y0)) / length_squared))
        if math.hypot(center_x - x0 - t * (x1 - x0), center_y - y0 - t * (y1 - y0)) <= reach:
            return owner
    return None


def describe_gap(shapes, layer, point):
    inside = [owner for box, owner in shapes.obstructions[layer].near(point[0], point[1], point[0], point[1])
              if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
    if inside:
        return f"; it runs inside the obstruction of {inside[0]}, which gives no conductor"
    return ""


def check_net(current_path, shapes, layers, kinds, limits):
    net = current_path.name.split(".")[0]
    if shapes.counts["wire"] == 0:
        fail(f"no special wires of net {net} in the shapes table")

    worst = {}
    segments = 0
    missing = []
    with open(current_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            fail(f"{current_path}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (
                    row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
            except (ValueError, IndexError):
                fail(f"{current_path}:{line}: line not read: {row}")
            if len(row) != len(COLUMNS) or not math.isfinite(amperes):
                fail(f"{current_path}:{line}: line not read: {row}")
            for layer in (layer0, layer1):
                if layer not in kinds:
                    fail(f"{current_path}:{line}: layer {layer} is not in the technology LEF")
            segments += 1
            milliamperes = abs(amperes) * 1000.0
            name = f"{net} {current_path.name}:{line}"

            if layer0 == layer1:
                layer = layer0
                width, owner = cross_section(shapes.metal[layer], x0, y0, x1, y1)
                if width is None:
                    gap = owner
                    missing.append((milliamperes, f"{name} {layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}) "
                                    f"carrying {milliamperes:.4g} mA has no drawn shape at "
                                    f"({gap[0]:.3f}, {gap[1]:.3f})" + describe_gap(shapes, layer, gap)))
                    continue
                if layer not in limits:
                    fail(f"no DCCURRENTDENSITY for {layer} in the technology LEF")
                if width <= 0.0:
                    fail(f"{name} {layer}: drawn width {width} um in {owner}")
                ratio = milliamperes / (limit_at(limits[layer], width) * width)
                where = (f"{milliamperes:.4f} mA in {width:.2f} um at ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f}),"
                         f" {owner}")
            else:
                lower, upper = sorted((layers.index(layer0), layers.index(layer1)))
                cut_layers = [candidate for candidate in layers[lower + 1:upper] if kinds.get(candidate) == "CUT"]
                if len(cut_layers) != 1:
                    fail(f"{current_path}:{line}: {layer0} to {layer1} is not one via layer")
                layer = cut_layers[0]
                owner = near_cut(shapes.cuts[layer], x0, y0, x1, y1)
                if owner is None:
                    missing.append((milliamperes, f"{name} {layer} ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}) "
                                    f"carrying {milliamperes:.4g} mA has no drawn cut within {VIA_REACH_UM} um"))
                    continue
                if layer not in limits:
                    fail(f"no DCCURRENTDENSITY for {layer} in the technology LEF")
                # Each via connection is taken as one cut, because the solver gives one connection per
                # cut on large vias, so this can only overstate the current per cut.
                ratio = milliamperes / limit_at(limits[layer], 0.0)
                where = f"{milliamperes:.4f} mA in one cut at ({x0:.2f}, {y0:.2f}), {owner}"
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, where)

    if segments == 0:
        fail(f"{current_path} holds no segment")
    return net, segments, worst, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", action="append", required=True,
                        help="sign-off's ir/NET.current.csv (amperes), one for each supply net")
    parser.add_argument("--shapes", required=True, help="supply shapes written by em_shapes.tcl")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    for path in args.current + [args.shapes, args.tech_lef]:
        if not Path(path).is_file():
            fail(f"{path} not found")
    try:
        layers, kinds, limits = read_tech_lef(args.tech_lef)
    except (ValueError, IndexError) as error:
        fail(f"{args.tech_lef}: {error}")
    if not limits:
        fail(f"{args.tech_lef} gives no DCCURRENTDENSITY")

    nets = [Path(current).name.split(".")[0] for current in args.current]
    shapes = read_shapes(args.shapes, nets)

    worst_ratio = 0.0
    missing = []
    for current in args.current:
        net, segments, worst, net_missing = check_net(Path(current), shapes[Path(current).name.split(".")[0]],
                                                      layers, kinds, limits)
        missing += net_missing
        print(f"em_check: {net}: {segments} segments, {len(net_missing)} without a drawn shape")
        print(f"  {'layer':<10} {'limit':>12} {'worst':>7}  where")
        for layer in sorted(worst, key=layers.index):
            ratio, where = worst[layer]
            unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
            limit = limit_at(limits[layer], 0.0)
            print(f"  {layer:<10} {limit:>6.2f} {unit:<6}{ratio:>7.3f}  {where}")
            worst_ratio = max(worst_ratio, ratio)

    missing.sort(key=lambda entry: -entry[0])
    for _, entry in missing[:20]:
        print(f"em_check: no drawn shape: {entry}")
    if missing:
        more = f" ({len(missing) - 20} more not listed)" if len(missing) > 20 else ""
        fail(f"{len(missing)} segments have no drawn shape{more}")
    verdict = "PASS" if worst_ratio <= 1.0 else "FAIL"
    print(f"em_check: {verdict} worst current over its DC limit: {worst_ratio:.3f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
