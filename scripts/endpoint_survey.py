#!/usr/bin/env python3
"""Endpoint survey of the flat sessions: setup endpoints by cause, SRAM pins, read path, result link, tile inputs."""

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# Columns after the kind, and which of them are times
COLUMNS = {
    "period": (1, [0]),
    "setup": (8, [0, 1]),
    "hold": (8, [0, 1]),
    "clock": (8, [2, 3, 4, 5, 6, 7]),
    "pin": (7, [1, 2, 3, 4, 5, 6]),
    "read": (16, [5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]),
    "read_out": (4, [1]),
    "spine_address": (4, [1]),
    "tile_pin": (8, [2, 3, 4, 5, 6, 7]),
    "port": (7, [1, 2, 3, 4, 5, 6]),
    "link_setup": (8, [1, 2, 4, 5, 6, 7]),
    "link_hold": (8, [1, 2, 4, 5, 6, 7]),
}
TILE = re.compile(r"^(u_tile\d+)/(.*)$")
INDEX = re.compile(r"\[\d+\]")
SRAM_CELL = re.compile(r"u_sram_word\d\.u_macro$")
SCAN_PINS = ("SCD", "SCE")
UNDER = 0.3
TOP_CAUSES = 15


def fail(message):
    print(f"endpoint_survey: FAIL {message}")
    sys.exit(1)


def number(text, where):
    # A pin held by a constant has no times at all.
    if text == "":
        return math.inf
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_session(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = defaultdict(list)
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in COLUMNS:
            fail(f"{path}:{count}: unknown row {kind}")
        width, times = COLUMNS[kind]
        values = fields[1:]
        if len(values) != width:
            fail(f"{path}:{count}: {kind} has {len(values)} fields, not {width}")
        for index in times:
            values[index] = number(values[index], f"{path}:{count}")
        rows[kind].append(values)
    missing = [kind for kind in COLUMNS if not rows[kind]]
    if missing:
        fail(f"{path} has no {', '.join(missing)} rows")
    return rows


def split(name):
    """(tile or '', instance, pin) of a pin name; a port has no instance."""
    tile = ""
    match = TILE.match(name)
    if match:
        tile, name = match.groups()
    if "/" not in name:
        return tile, "", name
    instance, pin = name.rsplit("/", 1)
    return tile, instance, pin


def module(instance):
    return instance.split(".")[0] if instance else ""


def base(name):
    return INDEX.sub("", name)


def classify(start, end, start_clock, end_clock, group, crossing):
    start_tile, start_instance, start_pin = split(start)
    end_tile, end_instance, end_pin = split(end)
    port = base(crossing.split("/", 1)[1]) if crossing != "-" else ""

    if group == "asynchronous":
        return "reset recovery, " + ("tiles" if end_tile else "spine")
    if "scan_lockup" in start_instance or "scan_lockup" in end_instance:
        if end_tile and not start_tile:
            return "lockup latch to tile scan_in (half cycle)"
        return "scan lockup latches"

    if not end_instance and not end_tile:
        if end_pin.startswith(("res_data", "res_valid")):
            return "result outputs against res_clk"
        if end_pin == "res_clk":
            return "res_clk port"
        if end_pin.startswith("spi_"):
            return "SPI ports"
        if end_pin.startswith("ev_"):
            return "event link outputs"
        return "other outputs (" + base(end_pin) + ")"
    if not start_instance and not start_tile:
        if start_pin.startswith("ev_"):
            return "event link inputs"
        if start_pin.startswith("spi_"):
            return "SPI ports"
        return "other inputs (" + base(start_pin) + ")"
    if end_pin in SCAN_PINS:
        return "scan data and enable, " + ("tiles" if end_tile else "spine")
    if group == "path delay" or start_clock != end_clock:
        return "clock domain crossings"

    if start_tile and start_tile == end_tile:
        if SRAM_CELL.search(start_instance):
            return "tile: SRAM A_DOUT to read register"
        if SRAM_CELL.search(end_instance):
            return "tile: registers to SRAM " + base(end_pin)
        if start_instance.startswith("u_bank.point"):
            return "tile: read register to " + module(end_instance)
        return f"tile: {module(start_instance)} to {module(end_instance)}"
    if end_tile and not start_tile:
        if SRAM_CELL.search(end_instance):
            return f"spine to SRAM {base(end_pin)} via tile {port}"
        return f"spine to tile {port}"
    if start_tile and not end_tile:
        return f"tile {port} to spine"
    if start_tile or end_tile:
        return "tile to tile"
    if module(start_instance) == module(end_instance):
        return "spine: " + module(end_instance)
    return f"spine: {module(start_instance)} to {module(end_instance)}"


def causes(rows, kind):
    """{cause: {endpoint: (slack, arrival, start)}}, the worst path of each endpoint within a cause."""
    found = defaultdict(dict)
    for slack, arrival, start, end, start_clock, end_clock, group, crossing in rows[kind]:
        cause = classify(start, end, start_clock, end_clock, group, crossing)
        if end not in found[cause] or slack < found[cause][end][0]:
            found[cause][end] = (slack, arrival, start)
    return found


def short(name):
    """A register's name without the suffix that synthesis gave it."""
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def figure(value):
    return f"{value:+.3f}" if math.isfinite(value) else "none"


def worst(endpoints):
    """(slack, start, end) of a cause's worst endpoint, and its count under the margin."""
    end, (slack, _, start) = min(endpoints.items(), key=lambda item: item[1][0])
    return slack, start, end, sum(1 for value, _, _ in endpoints.values() if value < UNDER)


def cause_table(found, output):
    output(f"  {'cause':<46} {'ends':>6} {'<+0.3':>6} {'worst':>7}  worst path")
    for cause, endpoints in sorted(found.items(), key=lambda item: worst(item[1])[0]):
        slack, start, end, under = worst(endpoints)
        output(f"  {cause:<46} {len(endpoints):>6} {under:>6} {figure(slack):>7}  {short(start)} -> {short(end)}")


def session_table(found_by_session, output):
    """Worst slack of each cause in every session, with its count under the margin where there is one."""
    names = sorted({cause for found in found_by_session.values() for cause in found})
    figures = {cause: [worst(found[cause]) if cause in found else None for found in found_by_session.values()]
               for cause in names}
    ranked = sorted(names, key=lambda cause: min(item[0] for item in figures[cause] if item))
    shown = [cause for index, cause in enumerate(ranked)
             if index < TOP_CAUSES or any(item and item[3] for item in figures[cause])]
    output(f"  {'cause':<46} " + " ".join(f"{mode + ' ' + corner.split('_')[0]:>13}"
                                             for mode, corner in found_by_session))
    for cause in shown:
        cells = []
        for item in figures[cause]:
            if item is None:
                cells.append("")
            elif item[3]:
                cells.append(f"{figure(item[0])} ({item[3]})")
            else:
                cells.append(figure(item[0]))
        output(f"  {cause:<46} " + " ".join(f"{cell:>13}" for cell in cells))
    if len(ranked) > len(shown):
        output(f"  ({len(ranked) - len(shown)} more causes, each above the last shown in every session)")


def sram_pin_groups(rows):
    """{pin group: (worst setup, worst hold)} over the SRAM input pins, clock pins left out."""
    groups = {}
    for name, _, _, _, _, slack_max, slack_min in rows["pin"]:
        group = base(split(name)[2])
        if group in ("A_CLK", "A_BIST_CLK"):
            continue
        setup, hold = groups.get(group, (math.inf, math.inf))
        groups[group] = (min(setup, slack_max), min(hold, slack_min))
    return groups


def tile_means(rows):
    """{tile: mean clock arrival of its rising-edge flops, midway between early and late}."""
    arrivals = defaultdict(list)
    for name, cell, late, _, early, _, _, _ in rows["clock"]:
        tile, instance, pin = split(name)
        if tile and pin == "CLK" and not SRAM_CELL.search(instance):
            arrivals[tile].append((late + early) / 2)
    if not arrivals:
        fail("no flop clock pins in the tiles")
    return {tile: statistics.fmean(values) for tile, values in arrivals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True, type=Path, help="folder of the sessions' rows")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--list", type=Path, help="file for every setup endpoint under +0.3 ns")
    args = parser.parse_args()

    sessions = {(mode, corner): read_session(args.survey / f"{mode}_{corner}.tsv")
                for mode in args.modes for corner in args.corners}
    slow, fast = args.corners[0], args.corners[-1]
    func = args.modes[0]
    period = sessions[(func, slow)]["period"][0][0]
    lines = []
    output = lines.append

    # Setup endpoints by cause
    found_by_session = {key: causes(rows, "setup") for key, rows in sessions.items()}
    output(f"setup, worst slack by cause (endpoints under +{UNDER} ns in brackets), clk "
           f"{period:.3f} ns in {func}")
    session_table(found_by_session, output)
    output("")
    listing = []
    for (mode, corner), found in found_by_session.items():
        listing.append(f"setup causes, {mode} {corner}")
        cause_table(found, listing.append)
        listing.append(f"setup endpoints under +{UNDER} ns, {mode} {corner} (slack, data arrival, cause, path)")
        under = sorted((slack, arrival, cause, start, end) for cause, endpoints in found.items()
                       for end, (slack, arrival, start) in endpoints.items() if slack < UNDER)
        for slack, arrival, cause, start, end in under:
            listing.append(f"  {slack:+.3f} {arrival:8.3f}  {cause:<40} {short(start)} -> {short(end)}")
        listing.append(f"  {len(under)} endpoints under +{UNDER} ns")
        listing.append("")

    # Hold by cause, worst only
    for (mode, corner), rows in sessions.items():
        found = causes(rows, "hold")
        ranked = sorted((worst(endpoints)[0], cause) for cause, endpoints in found.items())
        output(f"hold, five worst causes, {mode} {corner}: "
               + "; ".join(f"{cause} {figure(slack)}" for slack, cause in ranked[:5]))
    output("")

    # SRAM input pins
    output("SRAM input pins, worst over the eight SRAMs (setup at slow, hold at slow and fast)")
    header = "  ".join(f"{mode + ' ' + check + ' ' + corner.split('_')[0]:>17}"
                       for mode in args.modes for check, corner in (("setup", slow), ("hold", slow), ("hold", fast)))
    output(f"  {'pins':<12} {header}")
    pin_groups = {key: sram_pin_groups(rows) for key, rows in sessions.items()}
    for group in sorted(pin_groups[(func, slow)]):
        cells = []
        for mode in args.modes:
            cells += [pin_groups[(mode, slow)][group][0], pin_groups[(mode, slow)][group][1],
                      pin_groups[(mode, fast)][group][1]]
        if all(not math.isfinite(value) for value in cells):
            continue
        output(f"  {group:<12} " + "  ".join(f"{figure(value):>17}" for value in cells))

    hold_found = {corner: causes(sessions[(func, corner)], "hold") for corner in (slow, fast)}
    for cause in sorted(hold_found[slow]):
        if "SRAM A_" in cause and "A_DOUT" not in cause:
            holds = [worst(hold_found[corner][cause])[0] if cause in hold_found[corner] else math.inf
                     for corner in (slow, fast)]
            output(f"  hold, {func}, {cause}: {figure(holds[0])} at slow, {figure(holds[1])} at fast")
    output("")

    # Read path at slow in func mode
    rows = sessions[(func, slow)]
    output(f"read path, {func} {slow}: SRAM A_DOUT to read register, clock arrivals from the clk edge at the pad")
    output(f"  {'SRAM':<34} {'A_CLK':>11} {'registers late':>14} {'early':>13} {'offset':>13} {'slack':>7} "
           f"{'clk-DOUT':>8} {'wire':>5} {'setup':>5} {'unc':>5} {'CRPR':>5} {'out':>6}")
    read_out = {sram: slack for sram, slack, _, _ in rows["read_out"]}
    sram_early = {split(row[0])[0] + "/" + split(row[0])[1]: row[3] for row in rows["pin"]
                  if split(row[0])[2] == "A_CLK"}
    for sram in sorted({row[0] for row in rows["read"]}):
        paths = [row for row in rows["read"] if row[0] == sram]
        if any(row[4] != "2" or not row[2].endswith("/D") for row in paths):
            output(f"  note: {sram} has a read path that is not A_DOUT straight to a D pin")
        (_, _, _, _, _, slack, clock, dout, data, _, _,
         edge, capture_delay, crpr, margin, required) = min(paths, key=lambda row: row[5])
        uncertainty = edge + capture_delay + crpr - margin - required
        late = [row[9] for row in paths]
        early = [row[10] for row in paths]
        output(f"  {sram:<34} {clock:5.3f}/{sram_early[sram]:5.3f} {min(late):6.3f}-{max(late):6.3f} "
               f"{min(early):6.3f}-{max(early):6.3f} {min(late) - clock:+6.3f}/{min(early) - clock:+6.3f} "
               f"{slack:+7.3f} {dout - clock:8.3f} {data - dout:5.3f} {margin:5.3f} {uncertainty:5.3f} "
               f"{crpr:5.3f} {figure(read_out.get(sram, math.nan)):>6}")
    output("  A_CLK late/early; offset is the registers' earliest late arrival, and earliest early arrival, less the"
           " SRAM's late one; out is the worst setup slack from the read registers")
    read_cause = "tile: SRAM A_DOUT to read register"
    if any(read_cause not in hold_found[corner] for corner in (slow, fast)):
        fail("no hold check at the read registers")
    read_hold = [worst(hold_found[corner][read_cause])[0] for corner in (slow, fast)]
    output(f"  read register hold: {figure(read_hold[0])} at slow, {figure(read_hold[1])} at fast")
    for delay, check in (("max", "setup"), ("min", "hold")):
        found = [(row[1], corner, row[2], row[3]) for corner in (slow, fast)
                 for row in sessions[(func, corner)]["spine_address"] if row[0] == delay]
        output(f"  spine through rd_addr to A_ADDR, {check}: " + "; ".join(
            f"{figure(slack)} at {corner.split('_')[0]} ({short(start)} -> {short(end)})"
            for slack, corner, start, end in found))

    for name in ("A_ADDR", "A_MEN"):
        setup = min(row[5] for row in rows["pin"] if base(split(row[0])[2]) == name)
        holds = [min(row[6] for row in sessions[(func, corner)]["pin"] if base(split(row[0])[2]) == name)
                 for corner in (slow, fast)]
        output(f"  {name}: worst setup {figure(setup)} at slow, worst hold {figure(holds[0])} at slow and "
               f"{figure(holds[1])} at fast")
    output("")

    # Result link
    output("result link against res_clk, worst over res_data and res_valid")
    for corner in (slow, fast):
        rows = sessions[(func, corner)]
        setup = min(rows["link_setup"], key=lambda row: row[1])
        hold = min(rows["link_hold"], key=lambda row: row[1])
        ports = {row[0]: row for row in rows["port"]}
        if "res_clk" not in ports:
            fail(f"no res_clk port row in {func} {corner}")
        data = [row for name, row in ports.items() if name != "res_clk"]
        clock = ports["res_clk"]
        output(f"  {corner}: setup {figure(setup[1])} at {setup[0]} (from {short(setup[3])}; capture edge "
               f"{setup[4]:.3f} + res_clk at its pin {setup[5]:.3f}, CRPR {setup[6]:.3f})")
        output(f"  {corner}: hold {figure(hold[1])} at {hold[0]} (from {short(hold[3])}; capture edge "
               f"{hold[4]:.3f} + res_clk at its pin {hold[5]:.3f}, CRPR {hold[6]:.3f})")
        output(f"  {corner}: data at the pins, late rise {max(row[1] for row in data):.3f} fall "
               f"{max(row[2] for row in data):.3f}, early rise {min(row[3] for row in data):.3f} fall "
               f"{min(row[4] for row in data):.3f} (from the launching clk edge)")
        output(f"  {corner}: res_clk at its pin as a data arrival, late rise {clock[1]:.3f} fall {clock[2]:.3f}, "
               f"early rise {clock[3]:.3f} fall {clock[4]:.3f}")
    output("")

    # Tile inputs against each tile's mean clock arrival
    output(f"tile inputs, {func}: arrival at the tile pin after the tile's mean clock arrival, in % of {period:.3f} ns")
    output(f"  {'port':<14} {'late at slow':>13} {'slack':>7} {'meets up to':>12} {'early at slow, fast':>20} "
           f"{'hold slow':>9} {'hold fast':>9}")
    means = {corner: tile_means(sessions[(func, corner)]) for corner in (slow, fast)}
    ports = defaultdict(lambda: [-math.inf, math.inf, math.inf, math.inf, math.inf, math.inf, math.inf])
    for corner in (slow, fast):
        for name, direction, late_rise, late_fall, early_rise, early_fall, slack_max, slack_min in \
                sessions[(func, corner)]["tile_pin"]:
            tile, _, pin = split(name)
            group = base(pin)
            if direction != "input" or group == "clk" or not math.isfinite(slack_max):
                continue
            mean = means[corner][tile]
            early = min(early_rise, early_fall) - mean
            figures = ports[group]
            if corner == slow:
                late = max(late_rise, late_fall) - mean
                figures[0] = max(figures[0], late)
                figures[1] = min(figures[1], slack_max)
                figures[2] = min(figures[2], late + slack_max)
                figures[3] = min(figures[3], early)
                figures[5] = min(figures[5], slack_min)
            else:
                figures[4] = min(figures[4], early)
                figures[6] = min(figures[6], slack_min)
    for group, (late, slack, reach, early_slow, early_fast, hold_slow, hold_fast) in sorted(ports.items()):
        output(f"  {group:<14} {late:6.3f} {100 * late / period:5.1f}% {slack:+7.3f} "
               f"{100 * reach / period:11.1f}% {early_slow:8.3f} {early_fast:8.3f} ns "
               f"{figure(hold_slow):>9} {figure(hold_fast):>9}")
    outputs = defaultdict(lambda: [math.inf, math.inf, math.inf])
    for corner in (slow, fast):
        for name, direction, _, _, _, _, slack_max, slack_min in sessions[(func, corner)]["tile_pin"]:
            if direction == "output" and math.isfinite(slack_max):
                figures = outputs[base(split(name)[2])]
                if corner == slow:
                    figures[0] = min(figures[0], slack_max)
                    figures[1] = min(figures[1], slack_min)
                else:
                    figures[2] = min(figures[2], slack_min)
    output("  tile outputs, worst setup at slow and hold at slow and fast: " + "; ".join(
        f"{group} {figure(setup)}, {figure(hold_slow)}, {figure(hold_fast)}"
        for group, (setup, hold_slow, hold_fast) in sorted(outputs.items())))
    output("  tile mean clock arrival: " + "; ".join(
        corner.split("_")[0] + " " + ", ".join(f"{tile} {mean:.3f}" for tile, mean in sorted(means[corner].items()))
        for corner in (slow, fast)))

    print("\n".join(lines))
    if args.list:
        args.list.write_text("\n".join(listing) + "\n")
        print(f"every setup endpoint under +{UNDER} ns: {args.list}")


if __name__ == "__main__":
    main()
