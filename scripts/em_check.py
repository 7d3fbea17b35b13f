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
BIN_UM = 20.0
TOLERANCE_UM = 0.01
SKIPPED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE")


def fail(message):
    print(f"em_check: FAIL {message}")
    sys.exit(1)


def read_tech_lef(path):
    """Layer order, types, minimum widths and DC current limits (mA per um or per cut)."""
    layers = []
    kinds = {}
    widths = {}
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
        elif layer and word == "WIDTH" and layer not in widths and words[position + 2] == ";":
            widths[layer] = float(words[position + 1])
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
    return layers, kinds, widths, limits


def limit_at(table, size):
    """The entry of the largest width (or cut area) not above size; the first entry below it."""
    value = table[0][1]
    for key, entry in table:
        if size >= key:
            value = entry
    return value


def read_shapes(path, net):
    wires = defaultdict(list)
    vias = defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["net"] != net:
                continue
            box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
            if row["kind"] == "via":
                vias[row["layer"]].append((box, int(row["cuts"])))
            else:
                wires[row["layer"]].append(box)
    return index_boxes(wires), index_boxes(vias)


def index_boxes(shapes):
    index = {}
    for layer, items in shapes.items():
        bins = defaultdict(list)
        for item in items:
            box = item[0] if isinstance(item[0], tuple) else item
            for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
                for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                    bins[(column, row)].append(item)
        index[layer] = bins
    return index


def contains(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def near(index, layer, x, y):
    return index.get(layer, {}).get((int(x // BIN_UM), int(y // BIN_UM)), [])


def wire_width(wires, layer, x0, y0, x1, y1):
    """Width of the widest shape that holds the whole segment, across its direction."""
    best = None
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    for box in near(wires, layer, x0, y0):
        if contains(box, x0, y0) and contains(box, x1, y1):
            if x0 == x1 and y0 == y1:
                width = min(box[2] - box[0], box[3] - box[1])
            else:
                width = box[3] - box[1] if horizontal else box[2] - box[0]
            best = width if best is None else max(best, width)
    return best


def via_cuts(vias, cut_layer, points):
    found = {}
    for x, y in points:
        for box, cuts in near(vias, cut_layer, x, y):
            if contains(box, x, y):
                found[box] = cuts
    return sum(found.values()) if found else None


def check_net(current_path, shapes_path, layers, kinds, widths, limits):
    net = current_path.name.split(".")[0]
    wires, vias = read_shapes(shapes_path, net)
    if not wires and not vias:
        fail(f"no shapes of net {net} in {shapes_path}")

    worst = {}
    unmatched = defaultdict(int)
    segments = 0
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

            if layer0 == layer1:
                layer = layer0
                width = wire_width(wires, layer, x0, y0, x1, y1)
                if width is None:
                    # Taken at the layer's minimum width, which can only overstate the density.
                    unmatched[layer] += 1
                    width = widths[layer]
                if layer not in limits:
                    fail(f"no DCCURRENTDENSITY for {layer} in the technology LEF")
                ratio = milliamperes / (limit_at(limits[layer], width) * width)
                where = f"{milliamperes:.4f} mA in {width:.2f} um at ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})"
            else:
                lower, upper = sorted((layers.index(layer0), layers.index(layer1)))
                cut_layers = [name for name in layers[lower + 1:upper] if kinds.get(name) == "CUT"]
                if len(cut_layers) != 1:
                    fail(f"{current_path}:{line}: {layer0} to {layer1} is not one via layer")
                layer = cut_layers[0]
                cuts = via_cuts(vias, layer, [(x0, y0), (x1, y1)])
                if cuts is None or cuts == 0:
                    # Taken as a single cut, which can only overstate the current per cut.
                    unmatched[layer] += 1
                    cuts = 1
                if layer not in limits:
                    fail(f"no DCCURRENTDENSITY for {layer} in the technology LEF")
                ratio = milliamperes / cuts / limit_at(limits[layer], 0.0)
                where = f"{milliamperes:.4f} mA over {cuts} cuts at ({x0:.2f}, {y0:.2f})"
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, where)

    if segments == 0:
        fail(f"{current_path} holds no segment")
    return net, segments, worst, unmatched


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
        layers, kinds, widths, limits = read_tech_lef(args.tech_lef)
    except (ValueError, IndexError) as error:
        fail(f"{args.tech_lef}: {error}")
    if not limits:
        fail(f"{args.tech_lef} gives no DCCURRENTDENSITY")

    worst_ratio = 0.0
    for current in args.current:
        net, segments, worst, unmatched = check_net(Path(current), args.shapes, layers, kinds, widths, limits)
        print(f"em_check: {net}: {segments} segments")
        print(f"  {'layer':<10} {'limit':>12} {'worst':>7}  where")
        for layer in sorted(worst, key=layers.index):
            ratio, where = worst[layer]
            unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
            limit = limit_at(limits[layer], 0.0)
            note = f" ({unmatched[layer]} without a shape)" if unmatched[layer] else ""
            print(f"  {layer:<10} {limit:>6.2f} {unit:<6}{ratio:>7.3f}  {where}{note}")
            worst_ratio = max(worst_ratio, ratio)

    verdict = "PASS" if worst_ratio <= 1.0 else "FAIL"
    print(f"em_check: {verdict} worst current over its DC limit: {worst_ratio:.3f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
