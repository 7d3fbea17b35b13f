"""Hold the chip top's floorplan to its pad table, tile placement, keep-outs and layers.

Runs in the layout database's Python: openroad -python -exit check_top_floorplan.py ARGS.
"""

import argparse
import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import TIE_CELL, check_spares

# Package and layer targets of the specification
PADS_PER_SIDE = 14
MIN_SUPPLY_PADS = 3
SIGNAL_TOP_LAYER = "TopMetal1"
POWER_ONLY_LAYER = "TopMetal2"

SIDES = ("west", "north", "east", "south")
SPINE_SIDE = {"west": "east", "east": "west"}
MIRRORED = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX",
            "R90": "MXR90", "MXR90": "R90", "R270": "MYR90", "MYR90": "R270"}
SETTINGS = ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "FASTROUTE_TCL",
            "PRE_GLOBAL_ROUTE_TCL", "TRUSS_POS_TILE_HALO", "TRUSS_POS_TILE_PIN_HALO")
TOLERANCE_UM = 0.01
CORNER_TOLERANCE_UM = 1.0


def list_tables(path):
    """Every list-table of a reStructuredText file as (section title, header, rows)."""
    lines = Path(path).read_text().splitlines()
    tables = []
    title = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and line.strip() and re.fullmatch(r"([=~^-])\1{3,}", lines[index + 1].strip()):
            title = line.strip()
        match = re.match(r"(\s*)\.\. list-table::", line)
        if not match:
            index += 1
            continue
        indent = len(match.group(1))
        rows = []
        index += 1
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            row = re.match(r"\s*\* - (.*)", line)
            cell = re.match(r"\s*- (.*)", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.strip() and rows:
                rows[-1][-1] += " " + line.strip()
            index += 1
        rows = [[text.replace("``", "") for text in row] for row in rows]
        if rows:
            tables.append((title, rows[0], rows[1:]))
    return tables


def expand_bus(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return ["%s[%d]" % (base, bit) for bit in range(high, low - 1, -1)]


def port_sides(interface):
    for title, header, rows in list_tables(interface):
        if header[:2] == ["Port", "Side"]:
            return {port: row[1] for row in rows for port in expand_bus(row[0])}
    raise ValueError("%s has no table of ports and sides" % interface)


def pad_tables(pads):
    """Each side's pads in the table's order, as (pad, cell)."""
    sides = {}
    for title, header, rows in list_tables(pads):
        side = (title or "").split()[0].lower()
        if side in SIDES and header[:2] == ["Order", "Pad"] and "Cell" in header:
            cell = header.index("Cell")
            rows = sorted(rows, key=lambda row: int(row[0]))
            sides[side] = [(row[1], row[cell]) for row in rows]
    missing = [side for side in SIDES if side not in sides]
    if missing:
        raise ValueError("%s has no pad table for the %s side" % (pads, ", ".join(missing)))
    return sides


def tile_corners(plan):
    """The core corner of each tile instance, as the plan's floorplan names them."""
    text = Path(plan).read_text()
    corners = {name: (vertical, horizontal) for name, vertical, horizontal
               in re.findall(r"``(u_tile\d)``\s+(south|north)-(west|east)", text)}
    if not corners:
        raise ValueError("%s names no tile corners" % plan)
    return corners


def flow_settings(config):
    """The settings as make gives them to the flow."""
    printer = "print-%:\n\t@echo '$*=$($*)'\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "-f", "-"]
                            + ["print-" + name for name in SETTINGS],
                            input=printer, capture_output=True, text=True)
    if result.returncode:
        raise ValueError("make cannot read %s: %s" % (config, result.stderr.strip()))
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    empty = [name for name in ("DIE_AREA", "CORE_AREA", "MAX_ROUTING_LAYER", "TRUSS_POS_TILE_HALO",
                               "TRUSS_POS_TILE_PIN_HALO") if not settings.get(name)]
    if empty:
        raise ValueError("%s sets no %s" % (config, ", ".join(empty)))
    return settings


def mouth_blockage_um():
    path = ROOT / "flow" / "truss_pos" / "floorplan.py"
    spec = importlib.util.spec_from_file_location("truss_pos_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.MOUTH_BLOCKAGE


def nearest_side(box, frame):
    """The edge of frame (x0, y0, x1, y1) that box lies nearest to."""
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - frame[0], "south": y - frame[1], "east": frame[2] - x, "north": frame[3] - y}
    return min(distances, key=distances.get)


def frame_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def core_of(block, settings):
    """The core as the settings give it, in database units."""
    return tuple(round(float(value) * block.getDbUnitsPerMicron()) for value in settings["CORE_AREA"].split())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pad_port(inst):
    """The port that a signal pad serves, through the net of its pad pin."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getName() == "pad" and net is not None and net.getBTerms():
            return net.getBTerms()[0].getName()
    return None


def check_pads(block, sides, tables, settings, misses):
    die = frame_of(block.getDieArea())
    core = core_of(block, settings)
    supply_cells = {cell: pad for table in tables.values() for pad, cell in table if pad not in sides}
    placed = {side: [] for side in SIDES}
    served = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        box = inst.getBBox()
        if not inst.isPlaced():
            misses.append("pad %s is not placed" % inst.getName())
            continue
        if overlaps(frame_of(box), core):
            misses.append("pad %s reaches into the core" % inst.getName())
        side = nearest_side(box, die)
        port = pad_port(inst)
        if port:
            served.setdefault(port, []).append(inst.getName())
        label = port or supply_cells.get(master.getName(), master.getName())
        along = box.yMin() if side in ("west", "east") else box.xMin()
        placed[side].append((along, label, master.getName()))

    for side in SIDES:
        pads = [(label, cell) for _, label, cell in sorted(placed[side])]
        print("%-5s %s" % (side, " ".join(label for label, _ in pads)))
        if len(pads) != PADS_PER_SIDE:
            misses.append("the %s side has %d pads, not %d" % (side, len(pads), PADS_PER_SIDE))
        if len(tables[side]) != PADS_PER_SIDE:
            misses.append("the pad table lists %d pads on the %s side, not %d" % (len(tables[side]), side, PADS_PER_SIDE))
        supplies = sum(1 for label, _ in pads if label not in sides)
        if supplies < MIN_SUPPLY_PADS:
            misses.append("the %s side has %d supply pads, fewer than %d" % (side, supplies, MIN_SUPPLY_PADS))
        for order, (found, wanted) in enumerate(zip(pads, tables[side]), 1):
            if found != wanted:
                misses.append("%s pad %d is %s (%s), the pad table has %s (%s)" % ((side, order) + found + wanted))

    for port, side in sorted(sides.items()):
        pads = served.get(port, [])
        if len(pads) != 1:
            misses.append("port %s has %d pads" % (port, len(pads)))
            continue
        found = nearest_side(block.findInst(pads[0]).getBBox(), die)
        if found != side:
            misses.append("the pad of %s is on the %s side, the interface gives %s" % (port, found, side))
        table_sides = [name for name in SIDES if port in (pad for pad, _ in tables[name])]
        if table_sides != [side]:
            misses.append("the pad table puts %s on %s, the interface on %s" % (port, " and ".join(table_sides) or "no side", side))
    return sum(len(found) for found in placed.values())


def check_tiles(block, corners, settings, misses):
    """Tiles in their core corners, fixed, east ones mirrored, signal pins facing the spine."""
    core = core_of(block, settings)
    units = block.getDbUnitsPerMicron()
    tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    if sorted(tiles) != sorted(corners):
        misses.append("tiles %s, the plan places %s" % (" ".join(sorted(tiles)) or "none", " ".join(sorted(corners))))
    orients = {"west": set(), "east": set()}
    for name in sorted(set(tiles) & set(corners)):
        inst = tiles[name]
        vertical, horizontal = corners[name]
        box = frame_of(inst.getBBox())
        orients[horizontal].add(inst.getOrient())
        if not inst.isFixed():
            misses.append("%s is not fixed" % name)
        corner_x = box[0] - core[0] if horizontal == "west" else core[2] - box[2]
        corner_y = box[1] - core[1] if vertical == "south" else core[3] - box[3]
        if max(abs(corner_x), abs(corner_y)) > CORNER_TOLERANCE_UM * units:
            misses.append("%s is %.2f um and %.2f um off the core's %s-%s corner"
                          % (name, corner_x / units, corner_y / units, vertical, horizontal))
        spine = SPINE_SIDE[horizontal]
        pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        away = [iterm.getMTerm().getName() for iterm in pins if nearest_side(iterm.getBBox(), box) != spine]
        if not pins or away:
            misses.append("%s (%s) has %d of %d signal pins off its %s edge, which faces the spine, first %s"
                          % (name, inst.getOrient(), len(away), len(pins), spine, away[0] if away else "none"))
    west = " ".join(sorted(orients["west"]))
    east = " ".join(sorted(orients["east"]))
    if len(orients["west"]) > 1 or len(orients["east"]) > 1:
        misses.append("tiles of one column differ in orientation: west %s, east %s" % (west, east))
    elif west and east and MIRRORED[west] != east:
        misses.append("the east tiles (%s) are not the west tiles (%s) mirrored" % (east, west))
    return tiles


def check_keepouts(block, tiles, corners, settings, misses):
    units = block.getDbUnitsPerMicron()
    tolerance = TOLERANCE_UM * units
    halo = float(settings["TRUSS_POS_TILE_HALO"]) * units
    pin_halo = float(settings["TRUSS_POS_TILE_PIN_HALO"]) * units
    hard = [frame_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    soft = [frame_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]

    def matches(found, wanted):
        return all(abs(a - b) <= tolerance for a, b in zip(found, wanted))

    # Tile keep-outs, wider on the pin edge
    for name, inst in sorted(tiles.items()):
        if name not in corners:
            continue
        x0, y0, x1, y1 = frame_of(inst.getBBox())
        west = pin_halo if corners[name][1] == "east" else halo
        east = pin_halo if corners[name][1] == "west" else halo
        wanted = (x0 - west, y0 - halo, x1 + east, y1 + halo)
        if not any(matches(found, wanted) for found in hard):
            misses.append("%s has no placement keep-out of %.1f um with %.1f um on its pin edge"
                          % (name, halo / units, pin_halo / units))

    # Rows only in the core and never under a tile
    core = core_of(block, settings)
    tile_boxes = [frame_of(inst.getBBox()) for inst in tiles.values()]
    outside = []
    under = []
    for row in block.getRows():
        box = frame_of(row.getBBox())
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(row.getName())
        if any(overlaps(box, tile) for tile in tile_boxes):
            under.append(row.getName())
    if outside:
        misses.append("%d rows leave the core, first %s" % (len(outside), outside[0]))
    if under:
        misses.append("%d rows run under a tile, first %s" % (len(under), under[0]))

    # Soft blockages where the channel meets the spine
    rows_and_columns = {side: [frame_of(inst.getBBox()) for name, inst in tiles.items() if side in corners.get(name, ())]
                        for side in SIDES}
    if all(rows_and_columns.values()):
        half = mouth_blockage_um() * units / 2
        spine = (max(box[2] for box in rows_and_columns["west"]), min(box[0] for box in rows_and_columns["east"]))
        channel = (max(box[3] for box in rows_and_columns["south"]), min(box[1] for box in rows_and_columns["north"]))
        for x in spine:
            for y in channel:
                wanted = (x - half, y - half, x + half, y + half)
                if not any(matches(found, wanted) for found in soft):
                    misses.append("no soft blockage of %.0f um at the channel mouth (%.2f, %.2f)"
                                  % (2 * half / units, x / units, y / units))


def routing_layer_ranges(script):
    """(kind, lowest, highest) of every set_routing_layers range in a flow script."""
    ranges = []
    for line in Path(script).read_text().splitlines():
        if re.match(r"\s*set_routing_layers\b", line):
            ranges += re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line)
    return ranges


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return layers
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer())
        elif step == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif step == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())


def check_layers(block, tech, tiles, settings, misses):
    limit = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()

    def above(layer):
        return layer is not None and layer.getRoutingLevel() > limit

    # Settings of the flow
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = tech.findLayer(settings.get(name, ""))
        if layer is None or layer.getRoutingLevel() == 0:
            misses.append("%s is %s, not a routing layer" % (name, settings.get(name) or "unset"))
        elif above(layer):
            misses.append("%s is %s, above %s" % (name, layer.getName(), SIGNAL_TOP_LAYER))
    scripts = {settings[name] for name in ("FASTROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL") if settings.get(name)}
    for script in sorted(scripts):
        for kind, _, high in routing_layer_ranges(script):
            layer = tech.findLayer(high)
            if layer is None or above(layer):
                misses.append("%s routes %s nets up to %s" % (Path(script).name, kind, high))

    # Port pins
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misses.append("port %s has no pin shape" % term.getName())
        for box in boxes:
            if above(box.getTechLayer()):
                misses.append("port %s has a pin on %s" % (term.getName(), box.getTechLayer().getName()))

    # Tile pins
    for master in {inst.getMaster() for inst in tiles.values()}:
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in mterm.getMPins():
                for box in pin.getGeometry():
                    if above(box.getTechLayer()):
                        misses.append("tile pin %s is on %s" % (mterm.getName(), box.getTechLayer().getName()))

    # Wires: signals up to TopMetal1, TopMetal2 for supplies alone
    grid = {}
    for net in block.getNets():
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers.add(via.getTopLayer())
                else:
                    layers.add(box.getTechLayer())
                    grid.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            layers |= wire_layers(net.getWire())
        high = sorted(layer.getName() for layer in layers if above(layer))
        if high:
            misses.append("signal net %s is routed on %s" % (net.getName(), " ".join(high)))
    for name in ("VDD", "VSS"):
        wanted = {SIGNAL_TOP_LAYER, POWER_ONLY_LAYER}
        if not wanted <= grid.get(name, set()):
            misses.append("the %s grid lacks %s" % (name, " or ".join(sorted(wanted - grid.get(name, set())))))


def spare_cells(block):
    """Every placed instance with its centre in um, for the spare check."""
    units = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        clock = inst.findITerm("CLK")
        net = clock.getNet() if clock is not None else None
        clock_name = None
        if net is not None:
            drivers = ["%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
                       for iterm in net.getITerms() if iterm.isOutputSignal()]
            drivers += ["port " + term.getName() for term in net.getBTerms()]
            clock_name = "%s (%s)" % (net.getName(), " ".join(drivers) or "no driver")
        cells[inst.getName()] = {
            "master": master.getName(),
            "x": (box.xMin() + box.xMax()) / 2 / units,
            "y": (box.yMin() + box.yMax()) / 2 / units,
            "fixed": inst.isFixed(),
            "logic": master.getType() == "CORE" and not TIE_CELL.match(master.getName()),
            "clock": clock_name,
        }
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--config", help="the top's config.mk")
    parser.add_argument("--interface", help="interface specification, for the port sides")
    parser.add_argument("--pads", help="integration notes, for the pad tables")
    parser.add_argument("--plan", help="the plan, for the tile corners")
    parser.add_argument("--spares", action="store_true",
                        help="check only the spare cell clusters of a placed top")
    args = parser.parse_args()
    if not args.spares and not (args.config and args.interface and args.pads and args.plan):
        parser.error("the floorplan check needs --config, --interface, --pads and --plan")

    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), args.def_file)
    if chip is None or chip.getBlock() is None:
        raise ValueError("cannot read %s" % args.def_file)
    block = chip.getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    misses = []

    # Spare clusters exist from global placement on, so they have a run of their own.
    if args.spares:
        check_spares(block.getName(), spare_cells(block), misses)
        for miss in misses:
            print("MISS " + miss)
        if misses:
            print("top spare check: FAIL (%d misses)" % len(misses))
            return 1
        print("top spare check: PASS")
        return 0

    sides = port_sides(args.interface)
    tables = pad_tables(args.pads)
    corners = tile_corners(args.plan)
    settings = flow_settings(args.config)

    die = [value / units for value in frame_of(block.getDieArea())]
    wanted = [float(value) for value in settings["DIE_AREA"].split()]
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(die, wanted)):
        misses.append("the die is %s, the settings give %s" % (die, wanted))

    pads = check_pads(block, sides, tables, settings, misses)
    tiles = check_tiles(block, corners, settings, misses)
    check_keepouts(block, tiles, corners, settings, misses)
    check_layers(block, tech, tiles, settings, misses)

    for miss in misses:
        print("MISS " + miss)
    if misses:
        print("top floorplan check: FAIL (%d misses)" % len(misses))
        return 1
    print("top floorplan check: PASS (%d pads, %d tiles, %d blockages)" % (pads, len(tiles), len(block.getBlockages())))
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError, KeyError, AttributeError, RuntimeError) as error:
        print("top floorplan check: FAIL, cannot read the inputs: %s" % error)
        status = 1
    sys.exit(status)
