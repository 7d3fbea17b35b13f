#!/usr/bin/env python3
"""Die, core and tile placement of the Truss-POS chip top.

The core is sized by the utilization at RTL freeze: the planned standard-cell area of
every level plus the eight SRAMs, over 54%. The four score_tile instances fill the
core's corners with their signal pins facing a spine between the two tile columns, and
a channel between the tile rows takes the event receiver and the result serializer.
The pad ring, with its bond pads and the seal-ring offset, sits a fixed margin outside.
"""

import argparse
import math
import re
from pathlib import Path

# Rows and sites start on the die's grid of sites
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# Core sizing
UTILIZATION = 0.54
# Standard-cell area of both levels' synthesized netlists at RTL freeze (the top's own
# cells and four tiles), from the freeze record in runs/truss_pos/freeze.rst
CELL_AREA_UM2 = 0.4722e6
SRAM_COUNT = 8
SRAM_LEF = "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

# Ring outside the core: power ring margin, I/O cells, bond pads with the seal-ring offset
CORE_MARGIN = 70.0
PAD_HEIGHT = 180.0
BOND_PAD = 70.0
SEAL_RING_OFFSET = 70.0

# Rows cut around each tile; wider on the pin edge for the spine's wires into the pins
TILE_HALO = 5.0
TILE_PIN_HALO = 12.0

# The smallest spine and channel that the plan's logic fits in
MIN_SPINE = 500.0
MIN_CHANNEL = 120.0

# Soft blockages at the four corners where the channel meets the spine, each side in um
MOUTH_BLOCKAGE = 60.0

# Regions for the link registers at the channel's two ends, next to their pads
PORT_REGION_WIDTH = 80.0
PORT_REGIONS = {
    "west": ("event_capture", ["u_event_receiver.rise_*", "u_event_receiver.fall_*", "u_clock_reset.u_ev_clock_mux.*"]),
    "east": ("result_launch", ["u_result_path.u_serializer.res_*", "u_result_path.u_serializer.phase*", "u_pad_res_*"]),
}


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap(value, step):
    return round(round(value / step) * step, 3)


def lef_macro(text):
    """Name, size and the edge that holds most signal pins, from an abstract's LEF."""
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if not rect:
            continue
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edges[min(gaps, key=gaps.get)] += 1
    return name, width, height, max(edges, key=edges.get)


def tile_outline(root):
    """The tile's die from its own floorplan, when no abstract is given."""
    text = (root / "flow" / "score_tile" / "floorplan.mk").read_text()
    x0, y0, x1, y1 = (float(v) for v in re.search(r"DIE_AREA\s*=\s*(.+)", text).group(1).split())
    return "score_tile", x1 - x0, y1 - y0, "east"


def sram_area(platform):
    text = (platform / "lef" / SRAM_LEF).read_text()
    width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    return SRAM_COUNT * width * height


def orientation(pin_edge, facing):
    """The orientation that turns the tile's pin edge to face east or west."""
    if pin_edge == facing:
        return "R0"
    if {pin_edge, facing} == {"east", "west"}:
        return "MY"
    raise SystemExit(f"the tile's pins are on its {pin_edge} edge; a column tile needs them east or west")


def plan(tile, sram_um2):
    name, width, height, pin_edge = tile
    side = math.sqrt((CELL_AREA_UM2 + sram_um2) / UTILIZATION)
    rows = math.ceil(side / ROW_HEIGHT)
    core_height = round(rows * ROW_HEIGHT, 3)
    core_width = snap(core_height, SITE_WIDTH)
    ring = CORE_MARGIN + PAD_HEIGHT + BOND_PAD + SEAL_RING_OFFSET
    die = snap_up(max(core_width, core_height) + 2 * ring, 10.0)
    core_x = snap((die - core_width) / 2, SITE_WIDTH)
    core_y = snap((die - core_height) / 2, ROW_HEIGHT)

    spine = core_width - 2 * width
    channel = core_height - 2 * height
    if spine < MIN_SPINE or channel < MIN_CHANNEL:
        raise SystemExit(f"spine {spine:.1f} um and channel {channel:.1f} um leave too little room")

    west_x = core_x
    east_x = round(core_x + core_width - width, 3)
    south_y = core_y
    north_y = round(core_y + core_height - height, 3)
    tiles = [
        ("u_tile0", west_x, south_y, orientation(pin_edge, "east")),
        ("u_tile1", east_x, south_y, orientation(pin_edge, "west")),
        ("u_tile2", west_x, north_y, orientation(pin_edge, "east")),
        ("u_tile3", east_x, north_y, orientation(pin_edge, "west")),
    ]
    return {
        "die": die,
        "core": (core_x, core_y, round(core_x + core_width, 3), round(core_y + core_height, 3)),
        "tiles": tiles,
        "master": name,
        "tile_size": (width, height),
        "spine": (round(west_x + width, 3), round(east_x, 3)),
        "channel": (round(south_y + height, 3), round(north_y, 3)),
        "io_offset": BOND_PAD + SEAL_RING_OFFSET,
    }


def write_make(path, fp):
    x0, y0, x1, y1 = fp["core"]
    path.write_text(
        "# Generated by flow/truss_pos/floorplan.py; do not edit\n"
        f"export DIE_AREA = 0 0 {fp['die']} {fp['die']}\n"
        f"export CORE_AREA = {x0} {y0} {x1} {y1}\n"
        f"export TRUSS_POS_IO_OFFSET = {fp['io_offset']}\n"
        f"export TRUSS_POS_PAD_HEIGHT = {PAD_HEIGHT}\n"
        f"export TRUSS_POS_BOND_PAD = {BOND_PAD}\n"
        f"export TRUSS_POS_TILE_HALO = {TILE_HALO}\n"
        f"export TRUSS_POS_TILE_PIN_HALO = {TILE_PIN_HALO}\n"
    )


def write_macros(path, fp):
    width, height = fp["tile_size"]
    lines = [
        "# Generated by flow/truss_pos/floorplan.py; do not edit",
        f"# Tiles of {width} x {height} um in the core's corners, signal pins facing the spine",
        f"# (x {fp['spine'][0]} to {fp['spine'][1]}); the channel runs from y {fp['channel'][0]} to {fp['channel'][1]}.",
        "",
    ]
    for name, x, y, orient in fp["tiles"]:
        lines.append(f"place_macro -macro_name {name} -location {{{x} {y}}} -orientation {orient}")
    lines += [
        "",
        "# Placement keep-out around each tile, wider on its pin edge",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"    if {{[[$inst getMaster] getName] ne \"{fp['master']}\"}} continue",
        "    set box [$inst getBBox]",
        "    set pin_west [expr {[$inst getOrient] eq \"MY\"}]",
        "    set west [expr {$pin_west ? $::env(TRUSS_POS_TILE_PIN_HALO) : $::env(TRUSS_POS_TILE_HALO)}]",
        "    set east [expr {$pin_west ? $::env(TRUSS_POS_TILE_HALO) : $::env(TRUSS_POS_TILE_PIN_HALO)}]",
        "    set halo [ord::microns_to_dbu $::env(TRUSS_POS_TILE_HALO)]",
        "    odb::dbBlockage_create [ord::get_db_block] \\",
        "        [expr {[$box xMin] - [ord::microns_to_dbu $west]}] [expr {[$box yMin] - $halo}] \\",
        "        [expr {[$box xMax] + [ord::microns_to_dbu $east]}] [expr {[$box yMax] + $halo}]",
        "}",
        "",
        "# Link registers next to their pads",
        "# The event link's DDR capture flops and the ev_clk test mux sit at the channel's west end",
        "# beside the event pads, so that data and ev_clk reach them by matched short routes, and",
        "# the ev_clk tree starts next to its pad. The result link's output",
        "# flops and the res_clk divider sit at its east end, so that data and forwarded clock",
        "# leave through equal paths. A pattern that names an output pad takes the cell that",
        "# drives it, such as the scan output mux in front of res_data[3:0].",
        "proc port_region {name box patterns} {",
        "    set block [ord::get_db_block]",
        "    set region [odb::dbRegion_create $block $name]",
        "    $region setRegionType INCLUSIVE",
        "    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1",
        "    odb::dbBox_create $region $x0 $y0 $x1 $y1",
        "    set group [odb::dbGroup_create $region $name]",
        "    foreach inst [$block getInsts] {",
        "        foreach pattern $patterns {",
        "            if {![string match $pattern [$inst getName]]} {",
        "                continue",
        "            }",
        "            set member $inst",
        "            if {[[$inst getMaster] isPad]} {",
        "                set output [$inst findITerm c2p]",
        "                if {$output eq \"NULL\"} {",
        "                    continue",
        "                }",
        "                foreach iterm [[$output getNet] getITerms] {",
        "                    if {[$iterm isOutputSignal]} {",
        "                        set member [$iterm getInst]",
        "                    }",
        "                }",
        "            }",
        "            if {![[$member getMaster] isPad] && [$member getGroup] eq \"NULL\"} {",
        "                $group addInst $member",
        "            }",
        "        }",
        "    }",
        "}",
    ]
    lines += [
        "",
        "# Channel mouths",
        "# Where the channel meets the spine, the buses that run up the spine's edges to the tile",
        "# pins cross the channel's own wires beside the tile corners. Soft blockages keep the",
        "# placer from packing cells there, which overflowed global routing by a few tracks.",
    ]
    half = MOUTH_BLOCKAGE / 2
    for x in fp["spine"]:
        for y in fp["channel"]:
            box = (x - half, y - half, x + half, y + half)
            lines.append(
                "[odb::dbBlockage_create [ord::get_db_block] "
                + " ".join(f"[ord::microns_to_dbu {value:.2f}]" for value in box)
                + "] setSoft"
            )
    x0, _, x1, _ = fp["core"]
    low, high = fp["channel"]
    halo = TILE_HALO + 1.0
    boxes = {
        "west": (x0, low + halo, x0 + PORT_REGION_WIDTH, high - halo),
        "east": (x1 - PORT_REGION_WIDTH, low + halo, x1, high - halo),
    }
    for side, (name, patterns) in PORT_REGIONS.items():
        box = " ".join(f"{value:.2f}" for value in boxes[side])
        lines.append(f"port_region {name} {{{box}}} {{{' '.join(patterns)}}}")
    lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, type=Path, help="the kit's flow platform folder")
    parser.add_argument("--tile-lef", type=Path, help="the tile's abstract; else its own floorplan")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    tile = lef_macro(args.tile_lef.read_text()) if args.tile_lef else tile_outline(root)
    fp = plan(tile, sram_area(args.platform))

    args.out.mkdir(parents=True, exist_ok=True)
    write_make(args.out / "floorplan.mk", fp)
    write_macros(args.out / "macro_placement.tcl", fp)

    x0, y0, x1, y1 = fp["core"]
    print(f"die {fp['die']} um, core {x1 - x0:.2f} x {y1 - y0:.2f} um at ({x0}, {y0})")
    print(f"spine {fp['spine'][1] - fp['spine'][0]:.2f} um, channel {fp['channel'][1] - fp['channel'][0]:.2f} um")
    for name, x, y, orient in fp["tiles"]:
        print(f"{name} at ({x}, {y}) {orient}")


if __name__ == "__main__":
    main()
