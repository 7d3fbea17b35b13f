#!/usr/bin/env python3
"""Timing, power and IR excerpts of a level's sign-off runs, taken only from runs on the handed-off files."""

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
                 "workload_ns", "workload_energy_nj")


def fail(message):
    print(f"excerpts: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_run(folder, root, inputs, checks):
    """A sign-off run's report, once its inputs are known to be the given files and its checks ran."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"no sign-off run in {folder}: its report.json is missing (make signoff runs it)")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} not read: {error}")
    recorded = {os.path.realpath(os.path.join(root, name)): value for name, value in report.get("inputs", {}).items()}
    for name in inputs:
        real = os.path.realpath(name)
        if real not in recorded:
            fail(f"the sign-off run in {folder} did not read {name}")
        if not os.path.isfile(name):
            fail(f"{name} is missing")
        if sha256(name) != recorded[real]:
            fail(f"{name} changed after the sign-off run in {folder}: run it again")
    for name in checks:
        check = report.get("checks", {}).get(name)
        if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "open"):
            status = check.get("status") if isinstance(check, dict) else "missing"
            fail(f"the sign-off run in {folder} has no result of its {name} check ({status})")
    return report


def header(title, folder, report):
    return [title, "", f"sign-off run: {folder} (verdict {report.get('verdict')}, signoff {report.get('version')})", ""]


def items(report, name, pattern=None):
    check = report["checks"][name]
    lines = [f"{name}: {check['status']}"]
    for item in check.get("items", []):
        if pattern is None or re.search(pattern, item["name"]):
            lines.append(f"  {item['status']:5} {item['name']}: {item['text']}")
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    return lines + [""]


def worst_path(report_file):
    """The block of the path with the least slack in a timer report."""
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    blocks = re.split(r"\n(?=Startpoint: )", report_file.read_text())
    worst = None
    for block in blocks:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.MULTILINE)
        if match and (worst is None or float(match.group(1)) < worst[0]):
            worst = (float(match.group(1)), block.strip())
    if worst is None:
        fail(f"{report_file} holds no path with a slack")
    return worst[1].splitlines()


def timing(report, folder):
    lines = ["Slack by mode and corner (ns)", ""]
    figures = report.get("figures", {})
    keys = sorted(key for key in figures if re.fullmatch(r"(setup|hold)_slack_\w+_ns", key) and key.count("_") > 3)
    if not keys:
        fail(f"the sign-off run in {folder} gives no slack figures")
    for key in keys:
        lines.append(f"  {key[:-3]:45} {figures[key]:9.4f}")
    lines.append("")
    lines += items(report, "slack")
    lines += items(report, "clocks")
    lines += items(report, "electrical")

    # Worst setup path of each mode at the slow corner, worst hold path at the fast one
    timing_dir = Path(folder) / "timing"
    modes = sorted(path.name for path in timing_dir.iterdir() if path.is_dir()) if timing_dir.is_dir() else []
    if not modes:
        fail(f"{timing_dir} holds no mode")
    for mode in modes:
        corners = sorted(path.name for path in (timing_dir / mode).iterdir() if path.is_dir())
        for kind, role in (("setup", "slow"), ("hold", "fast")):
            corner = next((name for name in corners if name.startswith(role)), None)
            if corner is None:
                fail(f"{timing_dir / mode} has no {role} corner")
            lines += [f"Worst {kind} path, mode {mode}, {corner}", ""]
            lines += worst_path(timing_dir / mode / corner / f"{kind}.rpt") + [""]
    return lines


def power(report, idle):
    lines = []
    for label, run in (("Workload run", report), ("Idle run", idle)):
        if run is None:
            continue
        figures = run.get("figures", {})
        missing = [name for name in POWER_FIGURES if not isinstance(figures.get(name), (int, float))]
        if missing:
            fail(f"the {label.lower()} gives no {', '.join(missing)}")
        lines += [label, ""]
        lines += [f"  {name:28} {figures[name]:12.4f}" for name in POWER_FIGURES]
        lines.append("")
        lines += items(run, "power")
    return lines


def ir(report, folder):
    figures = report.get("figures", {})
    if not isinstance(figures.get("ir_drop_pct"), (int, float)):
        fail(f"the sign-off run in {folder} gives no ir_drop_pct")
    lines = [f"worst static drop: {figures['ir_drop_pct']:.4f} % ({figures.get('ir_drop_mv', float('nan')):.3f} mV)", ""]
    lines += items(report, "ir")
    lines += items(report, "grid")
    logs = sorted((Path(folder) / "ir").glob("*.log"))
    if not logs:
        fail(f"{folder}/ir holds no analysis log")
    for log in logs:
        text = log.read_text()
        blocks = re.findall(r"#{10} (?:IR report|EM analysis) #+\n.*?\n#{20,}", text, re.DOTALL)
        if not blocks:
            fail(f"{log} has no IR report")
        lines += [f"{log.name}:"] + [line for block in blocks for line in block.splitlines()] + [""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--root", required=True, help="the project's root, which sign-off's paths count from")
    parser.add_argument("--signoff", required=True, help="the level's whole sign-off run")
    parser.add_argument("--input", action="append", default=[], help="a handed-off file that the run must have read")
    parser.add_argument("--idle", help="the level's idle power run")
    parser.add_argument("--idle-input", action="append", default=[])
    parser.add_argument("--out", required=True, help="folder of the excerpts")
    args = parser.parse_args()

    report = load_run(args.signoff, args.root, args.input,
                      ["slack", "clocks", "electrical", "power", "ir", "grid"])
    idle = load_run(args.idle, args.root, args.idle_input, ["power"]) if args.idle else None

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    excerpts = {
        "timing": timing(report, args.signoff),
        "power": power(report, idle),
        "ir": ir(report, args.signoff),
    }
    for kind, lines in excerpts.items():
        title = f"{args.level}: {kind} at sign-off"
        text = header(title, args.signoff, report) + lines
        (out / f"{args.level}_{kind}.txt").write_text("\n".join(text).rstrip() + "\n")
    print(f"excerpts: {args.level} timing, power and IR from {args.signoff}")


if __name__ == "__main__":
    main()
