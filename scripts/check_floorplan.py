#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the placed DEF, the level's flow settings and the kit's LEFs, and fails
(exit 1) on the first list of misses. A DEF or setting that can't be read is a
failure too.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef")
IO_LEF = os.path.join(KIT, "sg13g2_io", "lef", "sg13g2_io.lef")

# Spare cells of the 120 MHz grade, from the plan
SPARE_KINDS = ("inv1", "inv2", "buf2", "buf4", "nand2", "nor2", "nand4", "nor4", "a21oi", "o21ai", "xor2",
               "mux2", "delay", "flop", "diode", "tiehi", "tielo0", "tielo1", "tielo2", "tielo3")
SPARE_NAME = re.compile(r"spare_(\w+?_r\d+c\d+)_(\w+)$")
SPARE_REACH_UM = 150.0
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")

# Read register on the SRAM data outputs
READ_PIN = "A_DOUT"
READ_FLOP = re.compile(r"sg13g2_\w*dfrbp\w*$")

# Targets of each level, from the plan
TARGETS = {
    "score_tile": {
        "macros": {"u_bank.u_sram_word0.u_macro": "FS", "u_bank.u_sram_word1.u_macro": "N"},
        "signal_pin_side": "east",
        "max_routing_layer": "Metal5",
        "chains": [("scan_in", "scan_out")],
        "halo_um": 8.0,
    },
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:])
                elif name and words[:2] == ["END", name]:
                    name = None
    return classes


def read_lef_pins(path, macro, prefix):
    pins = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and len(words) >= 2 and words[0] == "PIN" and words[1].startswith(prefix + "["):
                pins.append(words[1])
    return pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    statuses = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
            statuses[name] = status
        elif entry.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = (match.group(2), None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "xy": (int(place.group(2)), int(place.group(3))) if place else None,
            "layer": layer.group(1) if layer else None,
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return units, die, components, pins, nets, statuses


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def side_of(xy, die):
    x, y = xy
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def trace_chain(start, end, pins, nets, components, limit):
    """Follow scan data from a port through SCD -> Q of each flop to a port."""
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            drivers.setdefault(net, [])
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    loads = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            loads[net].append((instance, pin))

    net = pin_net.get(("PIN", start))
    visited = []
    while net is not None and len(visited) <= limit:
        step = None
        for instance, pin in loads[net]:
            if instance == "PIN" and pin == end:
                return visited, True
            if pin == "SCD":
                step = instance
                break
        if step is None:
            # through buffers or inverters of the chain
            for instance, pin in loads[net]:
                master = components.get(instance, ("",))[0]
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    net = pin_net.get((instance, "X"))
                    break
            else:
                return visited, False
            continue
        visited.append(step)
        net = pin_net.get((step, "Q"))
    return visited, False


def check_spares(level, cells, misses):
    """Spare clusters of a placed level. cells maps each instance to its master, centre in um,
    whether it is fixed, whether it is a logic cell, and the net on its clock pin."""
    clusters = defaultdict(dict)
    kinds = defaultdict(int)
    for name, cell in cells.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster, kind = match.groups()
        clusters[cluster][kind] = cell
        kinds[kind] += 1
        if kind not in SPARE_KINDS:
            misses.append("spare %s is of no kind that a cluster holds" % name)
        if not cell["fixed"]:
            misses.append("spare %s is not fixed" % name)
    if not clusters:
        misses.append("no spare cells")
        return

    centres = {}
    for cluster, members in sorted(clusters.items()):
        missing = [kind for kind in SPARE_KINDS if kind not in members]
        if missing:
            misses.append("cluster %s has no %s" % (cluster, " ".join(missing)))
        xs = [cell["x"] for cell in members.values()]
        ys = [cell["y"] for cell in members.values()]
        centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    print("%s spares: %d clusters, %d cells" % (level, len(clusters), sum(kinds.values())))
    print("  by kind: " + ", ".join("%s %d" % (kind, kinds[kind]) for kind in sorted(kinds)))

    # clock of every spare flop
    clocks = defaultdict(int)
    for cluster, members in sorted(clusters.items()):
        flop = members.get("flop")
        if flop is None:
            continue
        if flop["clock"] is None:
            misses.append("spare flop of %s has no clock" % cluster)
        clocks[flop["clock"] or "none"] += 1
    print("  flops by clock net: " + ", ".join("%s %d" % item for item in sorted(clocks.items())))

    # reach from every logic cell
    worst = (0.0, None, None)
    far = 0
    for name, cell in cells.items():
        if not cell["logic"] or SPARE_NAME.match(name):
            continue
        distance, cluster = min((math.hypot(cell["x"] - x, cell["y"] - y), cluster)
                                for cluster, (x, y) in centres.items())
        if distance > SPARE_REACH_UM:
            far += 1
        worst = max(worst, (distance, name, cluster))
    if worst[1] is None:
        misses.append("no logic cells")
        return
    print("  largest distance from a logic cell to its nearest cluster: %.1f um (%s, cluster %s), at most %.0f um"
          % (worst + (SPARE_REACH_UM,)))
    if far:
        misses.append("%d logic cells farther than %.0f um from every cluster, worst %.1f um at %s"
                      % (far, SPARE_REACH_UM, worst[0], worst[1]))


def check_read_pins(macros, components, nets, misses):
    """Every SRAM data output drives the D pin of one flop and nothing else, so that no
    hold mux or buffer sits on the read path."""
    outputs = read_lef_pins(SRAM_LEF, SRAM, READ_PIN)
    if not outputs:
        misses.append("no %s pins in %s" % (READ_PIN, SRAM_LEF))
    if not macros:
        misses.append("no SRAM to check the read pins of")
    output_nets = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in macros and pin.startswith(READ_PIN + "["):
                output_nets[(instance, pin)].append(net)

    def describe(instance, pin):
        if instance == "PIN":
            return "port " + pin
        return "%s %s (%s)" % (instance, pin, components.get(instance, ("no such instance",))[0])

    single = 0
    for macro in sorted(macros):
        for output in outputs:
            name = "%s %s" % (macro, output)
            on_nets = output_nets.get((macro, output), [])
            if not on_nets:
                misses.append("read pin %s is on no net" % name)
                continue
            if len(on_nets) > 1:
                misses.append("read pin %s is on %d nets: %s" % (name, len(on_nets), ", ".join(sorted(on_nets))))
                continue
            loads = [(instance, pin) for instance, pin in nets[on_nets[0]] if (instance, pin) != (macro, output)]
            if len(loads) != 1:
                misses.append("read pin %s drives %d pins instead of one: %s"
                              % (name, len(loads), ", ".join(describe(*load) for load in loads) or "none"))
                continue
            instance, pin = loads[0]
            master = components.get(instance, ("",))[0]
            if pin != "D" or not READ_FLOP.match(master):
                misses.append("read pin %s drives %s and no flop D pin" % (name, describe(instance, pin)))
                continue
            single += 1

    total = len(macros) * len(outputs)
    if total and single == total:
        print("read pins: %d SRAM data outputs, each on one D pin" % total)
    else:
        print("read pins: %d of %d SRAM data outputs on one D pin alone" % (single, total))


def verdict(title, misses):
    for miss in misses:
        print("MISS " + miss)
    if misses:
        print("%s: FAIL (%d misses)" % (title, len(misses)))
        return 1
    print("%s: PASS" % title)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--floorplan", action="append", default=[])
    parser.add_argument("--spares", action="store_true", help="the level has spare cell clusters")
    parser.add_argument("--read-pins", action="store_true",
                        help="every SRAM data output drives one flop D pin and nothing else")
    parser.add_argument("--only", choices=["read-pins"], help="run this rule alone, without the settings")
    args = parser.parse_args()
    if not args.only and not args.config:
        parser.error("--config is needed for the whole check")
    target = TARGETS[args.level]
    misses = []

    units, die, components, pins, nets, statuses = read_def(args.def_file)
    macros = {name: comp for name, comp in components.items() if comp[0] == SRAM}
    if args.only == "read-pins":
        check_read_pins(macros, components, nets, misses)
        return verdict("read-pin check of %s" % args.level, misses)

    sizes = read_lef_sizes([CELL_LEF, SRAM_LEF, IO_LEF])
    settings = read_settings(args.config + args.floorplan)

    # macro placement and orientation
    for name, orient in target["macros"].items():
        if name not in macros:
            misses.append("macro %s is missing" % name)
        elif macros[name][3] != orient:
            misses.append("macro %s is %s, not %s" % (name, macros[name][3], orient))
    for name in macros:
        if name not in target["macros"]:
            misses.append("unexpected macro %s" % name)

    # keep-out around the SRAMs
    halo = target["halo_um"] * units
    boxes = []
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes.append((name, x - halo, y - halo, x + width * units + halo, y + height * units + halo))
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if master == SRAM or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for _, x0, y0, x1, y1 in boxes:
            if x < x1 and x + width * units > x0 and y < y1 and y + height * units > y0:
                intruders += 1
                break
    if intruders:
        misses.append("%d cells inside the SRAM keep-out of %.1f um" % (intruders, target["halo_um"]))

    # every instance placed
    unplaced = [name for name, comp in components.items() if comp[1] is None]
    if unplaced:
        misses.append("%d instances unplaced, first %s" % (len(unplaced), unplaced[0]))

    # signal pins on their side
    wrong_side = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None:
            wrong_side.append(name + " (unplaced)")
        elif side_of(pin["xy"], die) != target["signal_pin_side"]:
            wrong_side.append(name)
    if wrong_side:
        misses.append("%d signal pins off the %s edge, first %s" % (len(wrong_side), target["signal_pin_side"], wrong_side[0]))

    # routing layers
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer != target["max_routing_layer"]:
        misses.append("MAX_ROUTING_LAYER is %s, not %s" % (layer, target["max_routing_layer"]))

    # scan flops and chains
    flops = [name for name, comp in components.items() if re.match(r"sg13g2_s?df", comp[0])]
    plain = [name for name in flops if not components[name][0].startswith("sg13g2_sdf")]
    if plain:
        misses.append("%d flip-flops are not scan flops, first %s" % (len(plain), plain[0]))
    in_chains = set()
    for start, end in target["chains"]:
        chain, complete = trace_chain(start, end, pins, nets, components, len(flops) + 1)
        if not complete:
            misses.append("chain %s -> %s is broken after %d flops" % (start, end, len(chain)))
        in_chains.update(chain)
    spare_flops = {name for name in flops if args.spares and SPARE_NAME.match(name)}
    outside = [name for name in flops if name not in in_chains and name not in spare_flops]
    if outside:
        misses.append("%d flip-flops in no chain, first %s" % (len(outside), outside[0]))

    # utilization of the standard-cell area over the core, for the record
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if c[0] in sizes and c[0] != SRAM and not c[0].startswith("sg13g2_fill"))
    sram_area = sum(sizes[SRAM][0] * sizes[SRAM][1] for _ in macros)
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    print("%s: %d instances, %d flops, %d in chains, cells %.0f um2, SRAMs %.0f um2, die %.0f um2"
          % (args.level, len(components), len(flops), len(in_chains), cell_area, sram_area, die_area))

    # spare clusters
    if args.spares:
        classes = read_lef_classes([CELL_LEF])
        pin_net = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections}
        ports = {net: pin for net, connections in nets.items() for instance, pin in connections if instance == "PIN"}
        cells = {}
        for name, (master, x, y, orient) in components.items():
            if master not in sizes or x is None:
                continue
            width, height = sizes[master]
            cells[name] = {
                "master": master,
                "x": x / units + width / 2,
                "y": y / units + height / 2,
                "fixed": statuses.get(name) == "FIXED",
                "logic": classes.get(master) == "CORE" and not TIE_CELL.match(master),
                "clock": pin_net.get((name, "CLK")),
            }
            if cells[name]["clock"] in ports:
                cells[name]["clock"] += " (port %s)" % ports[cells[name]["clock"]]
        check_spares(args.level, cells, misses)

    if args.read_pins:
        check_read_pins(macros, components, nets, misses)

    return verdict("floorplan check of %s" % args.level, misses)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("floorplan check: FAIL, cannot read the inputs: %s" % error)
        sys.exit(1)
