#!/usr/bin/env python3
"""Output pad report: the pad cells' Liberty limits beside each output port's edge, delay and slack."""

import argparse
import csv
import re
import sys
from pathlib import Path

FIELDS = ["port", "cell", "c2p_slew_rise", "c2p_slew_fall", "load_pf", "delay_rise", "delay_fall",
          "transition_rise", "transition_fall", "arrival", "required", "slack"]


def fail(message):
    print(f"pad_report: FAIL {message}")
    sys.exit(1)


def group(text, start):
    """The body of the Liberty group whose opening brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for at in range(opening, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:at]
    fail("unbalanced braces in the Liberty file")


def pad_limits(liberty, cell):
    """max_capacitance, max_transition and the delay tables' load and slew ranges of a pad's pad pin."""
    text = Path(liberty).read_text()
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not match:
        fail(f"{liberty} has no cell {cell}")
    body = group(text, match.end())
    pin = re.search(r"\bpin\s*\(\s*\"?pad\"?\s*\)", body)
    if not pin:
        fail(f"{cell} has no pin pad in {liberty}")
    pin_body = group(body, pin.end())
    capacitance = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
    if not capacitance:
        fail(f"{cell}/pad has no max_capacitance in {liberty}")
    transition = re.search(r"max_transition\s*:\s*([0-9.eE+-]+)", pin_body)
    if not transition:
        transition = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)", text)
    if not transition:
        fail(f"{liberty} gives {cell}/pad no max_transition")

    # The load and slew indices of the c2p arc's delay and transition tables
    loads = set()
    slews = set()
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        timing_body = group(pin_body, timing.end())
        if not re.search(r"related_pin\s*:\s*\"c2p\"", timing_body):
            continue
        for table in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", timing_body):
            table_body = group(timing_body, table.end())
            first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table_body)
            second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table_body)
            if not first or not second:
                fail(f"a table of {cell}/pad has no own indices in {liberty}")
            slews.update(float(value) for value in first.group(1).split(","))
            loads.update(float(value) for value in second.group(1).split(","))
    if not loads:
        fail(f"{cell}/pad has no delay table from c2p in {liberty}")
    return {
        "max_capacitance": float(capacitance.group(1)),
        "max_transition": float(transition.group(1)),
        "loads": (min(loads), max(loads)),
        "slews": (min(slews), max(slews)),
    }


def number(row, field):
    try:
        return float(row[field])
    except ValueError:
        fail(f"port {row['port']} has no figure for {field}: {row[field]!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="the pad timing table of the timer session")
    parser.add_argument("--liberty", required=True, help="the pads' Liberty file of the same corner")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.timing) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{args.timing} lists no output port")
    if list(rows[0].keys()) != FIELDS:
        fail(f"{args.timing} has the columns {list(rows[0].keys())}")
    cells = sorted({row["cell"] for row in rows})
    limits = {cell: pad_limits(args.liberty, cell) for cell in cells}

    lines = [args.title, "", f"Pad cells, from {args.liberty}", ""]
    lines.append(f"{'cell':22}{'max_capacitance_pF':>20}{'table_load_pF':>16}{'table_slew_ns':>16}{'max_transition_ns':>19}")
    for cell in cells:
        limit = limits[cell]
        lines.append(f"{cell:22}{limit['max_capacitance']:>20.5f}"
                     f"{limit['loads'][0]:>7g} to {limit['loads'][1]:<5g}"
                     f"{limit['slews'][0]:>7g} to {limit['slews'][1]:<5g}{limit['max_transition']:>19g}")

    # The edge reaches 90% of its swing half a 10-90% transition after its 50% point.
    lines += ["", "Output ports: load at the pad pin, delay and transition of the pad's c2p to pad arc as",
              "the Liberty tables give them (no derating), and the worst path to the port with derating.",
              "edge_slack is the slack less half the slower transition, the time left when the edge",
              "has reached 90% of its swing.", ""]
    lines.append(f"{'port':13}{'cell':22}{'load_pF':>8}{'c2p_slew':>10}{'delay_r':>9}{'delay_f':>9}"
                 f"{'trans_r':>9}{'trans_f':>9}{'arrival':>9}{'required':>10}{'slack':>9}{'edge_slack':>12}")
    for row in rows:
        figures = [number(row, field) for field in ("load_pf", "c2p_slew_rise", "c2p_slew_fall", "delay_rise",
                                                    "delay_fall", "transition_rise", "transition_fall")]
        load, slew_rise, slew_fall, delay_rise, delay_fall, transition_rise, transition_fall = figures
        if row["slack"] == "clock":
            timing = f"{'clock':>9}{'':>10}{'':>9}{'':>12}"
        else:
            arrival, required, slack = (number(row, field) for field in ("arrival", "required", "slack"))
            edge = slack - 0.5 * max(transition_rise, transition_fall)
            timing = f"{arrival:>9.3f}{required:>10.3f}{slack:>9.3f}{edge:>12.3f}"
        lines.append(f"{row['port']:13}{row['cell']:22}{load:>8.2f}{max(slew_rise, slew_fall):>10.3f}"
                     f"{delay_rise:>9.3f}{delay_fall:>9.3f}{transition_rise:>9.3f}{transition_fall:>9.3f}{timing}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pad_report: {len(rows)} output ports")


if __name__ == "__main__":
    main()
