#!/usr/bin/env python3
"""Idle power target: idle standard-cell power over the sustained-workload figure, from sign-off's power check."""

import argparse
import json
import math
import sys
from pathlib import Path

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")


def fail(message):
    print(f"power_ratio: FAIL {message}")
    sys.exit(1)


def cell_power(report_path, run, window_figures):
    """Standard-cell power of one level's run, in mW."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{report_path} not read: {error}")

    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{report_path} has no {', '.join(missing)}")
    values = {name: float(figures[name]) for name in FIGURES}
    if not all(math.isfinite(value) and value >= 0.0 for value in values.values()):
        fail(f"{report_path} has an invalid power figure: {values}")

    # the power check's own verdict, and the run it measured
    power_check = report.get("checks", {}).get("power")
    if not isinstance(power_check, dict) or power_check.get("status") != "pass":
        status = power_check.get("status") if isinstance(power_check, dict) else "missing"
        fail(f"{report_path}: the power check is {status}")
    totals = [item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"]
    if not totals or f"run {run}" not in totals[0]:
        fail(f"{report_path}: the power check did not measure the run {run} ({totals})")

    # The idle figure must come from the idle stretch alone, not the lone events after it.
    if window_figures:
        start, end = (figures.get(f"bench_{name}") for name in window_figures)
        window = figures.get("workload_ns")
        if isinstance(start, (int, float)) and isinstance(end, (int, float)):
            if not isinstance(window, (int, float)) or abs(window - (end - start)) > 0.01 * (end - start):
                fail(f"{report_path}: workload_ns {window} is not the idle window of {end - start:.0f} ns")
        else:
            print(f"power_ratio: note: {report_path} gives no idle window figures, window not checked")

    cells = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if cells <= 0.0:
        fail(f"{report_path}: no standard-cell power left ({values})")
    return cells, values


def chip_cell_power(top_report, tile_report, tiles, run, window_figures):
    top, _ = cell_power(top_report, run, window_figures)
    total = top
    detail = f"top {top:.3f} mW"
    if tile_report:
        tile, _ = cell_power(tile_report, run, window_figures)
        total += tiles * tile
        detail += f" + {tiles} x tile {tile:.3f} mW"
    return total, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="the top's report.json of the workload run")
    parser.add_argument("--idle", required=True, help="the top's report.json of the idle run")
    parser.add_argument("--tile-workload", help="the tile's report.json of the workload run")
    parser.add_argument("--tile-idle", help="the tile's report.json of the idle run")
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--workload-run", default="test=workload")
    parser.add_argument("--idle-run", default="test=idle")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()

    # The top's report counts each tile at its own workload power, so the tiles'
    # idle cells come from the tile's own idle run.
    if bool(args.tile_workload) != bool(args.tile_idle):
        fail("give the tile's workload and idle reports together")

    workload, workload_detail = chip_cell_power(args.workload, args.tile_workload, args.tiles,
                                                args.workload_run, None)
    idle, idle_detail = chip_cell_power(args.idle, args.tile_idle, args.tiles,
                                        args.idle_run, ("idle_start_ns", "idle_end_ns"))
    ratio = 100.0 * idle / workload

    print(f"power_ratio: workload standard cells {workload:.3f} mW ({workload_detail})")
    print(f"power_ratio: idle standard cells {idle:.3f} mW ({idle_detail})")
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"power_ratio: {verdict} idle/workload = {ratio:.1f}% (limit {args.limit_pct:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
