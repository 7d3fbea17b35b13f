#!/usr/bin/env python3
"""Workload power of one level by cell class and by register group, from its sign-off power run."""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE = 0.005
REPORT_FIGURES = ("sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw",
                  "pad_power_mw", "power_mw")
CLASSES = ("flops", "clock buffers and gates", "delay cells", "spares", "other logic",
           "fill, antenna and tie cells")
TSV_COLUMNS = ("table", "name", "count", "power_mw", "clock_mhz", "rate_max", "rate_mean")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# the loop at the end of the activity file that applies the values
ACTIVITY_APPLIER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
FLOW_NUMBER = re.compile(r"(_\d+)+$")


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise BreakdownError(f"{what} not read: {error}")


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # Attributes and calls may end at the line's end without a semicolon.
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*?)[ \t]*(?:;|(?=\n))'
                         r'|(\w+)\s*\(([^)]*)\)[ \t]*(?:;|(?=\n))|(\S))')
    for match in pattern.finditer(text):
        if match.group(1):
            yield "open", match.group(1), match.group(2).strip().strip('"')
        elif match.group(3):
            yield "close", None, None
        elif match.group(4):
            yield "attribute", match.group(4), match.group(5).strip().strip('"')
        elif match.group(6):
            yield "call", match.group(6), match.group(7)
        elif match.group(8) and not match.group(8).isspace():
            raise BreakdownError(f"Liberty text not understood near {text[match.start():match.start() + 60]!r}")


def read_liberty(path, cells):
    """Adds each cell of a Liberty file: pins with direction, clock and function, and its kind."""
    stack = []
    cell = None
    pin = None
    bus = None
    for kind, name, value in liberty_tokens(read_text(path, f"Liberty {path}")):
        if kind == "open":
            stack.append((name, value))
            # A scan cell's test_cell group repeats its pins without their clock attribute.
            if any(group == "test_cell" for group, _ in stack):
                continue
            if name == "cell" and len(stack) == 2:
                cell = {"pins": {}, "buses": {}, "state": None, "clock_pin": None, "sequential": False,
                        "clock_gate": False, "pad": False, "macro": False, "memory": False}
                cells[value] = cell
            elif cell is not None and name == "bus":
                bus = value
                cell["buses"][bus] = {"direction": None}
            elif cell is not None and name == "pin":
                pin = {"direction": None, "clock": False, "function": None}
                for pin_name in value.split(","):
                    cell["pins"][pin_name.strip().strip('"')] = pin
            elif cell is not None and name in ("ff", "latch"):
                cell["sequential"] = True
                cell["state"] = [part.strip().strip('"') for part in value.split(",")]
            elif cell is not None and name == "memory":
                cell["memory"] = True
            continue
        if kind == "close":
            if not stack:
                raise BreakdownError(f"{path}: unbalanced braces")
            closed, _ = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed == "pin":
                pin = None
            elif closed == "bus":
                bus = None
            continue
        if kind != "attribute" or cell is None or any(group == "test_cell" for group, _ in stack):
            continue
        group = stack[-1][0]
        if group == "pin" and pin is not None:
            if name == "direction":
                pin["direction"] = value
            elif name == "clock":
                pin["clock"] = value == "true"
            elif name == "function":
                pin["function"] = value
        elif group == "bus" and bus is not None and name == "direction":
            cell["buses"][bus]["direction"] = value
        elif group in ("ff", "latch") and name in ("clocked_on", "enable"):
            cell["clock_pin"] = re.sub(r"[^\w]", "", value)
        elif group == "cell":
            if name == "pad_cell":
                cell["pad"] = value == "true"
            elif name == "is_macro_cell":
                cell["macro"] = value == "true"
            elif name == "interface_timing":
                cell["macro"] = cell["macro"] or value == "true"
            elif name == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
    if stack:
        raise BreakdownError(f"{path}: the file ends inside {stack[-1][0]}")


def pin_of(cell, name):
    if name in cell["pins"]:
        return cell["pins"][name]
    bus = name.split("[")[0]
    if bus in cell["buses"]:
        return {"direction": cell["buses"][bus]["direction"], "clock": False, "function": None}
    return None


def liberty_files(signoff):
    """The Liberty files that the power run read, as its script lists them."""
    script = signoff / "power" / "power.tcl"
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(script, "the power run's script"), re.M)
    if not match:
        raise BreakdownError(f"{script} lists no Liberty files")
    files = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        path = Path(name)
        if not path.is_file() and (signoff / "power" / path.name).is_file():
            path = signoff / "power" / path.name
        if not path.is_file():
            raise BreakdownError(f"missing Liberty {name}")
        files.append(path)
    if not files:
        raise BreakdownError(f"{script} lists no Liberty files")
    return files


# Sign-off outputs

def read_instances(path):
    lines = read_text(path, "instance power").splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        raise BreakdownError(f"{path}: header is not {' '.join(INSTANCE_COLUMNS)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            raise BreakdownError(f"{path} line {number} does not parse: {line[:80]!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path} line {number} does not parse: {line[:80]!r}")
        if not all(math.isfinite(value) for value in values):
            raise BreakdownError(f"{path} line {number} holds a value that is not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            raise BreakdownError(f"{path} line {number}: total is not internal + switching + leakage")
        if fields[0] in instances:
            raise BreakdownError(f"{path} line {number}: instance {fields[0]} twice")
        instances[fields[0]] = (fields[1], values[3] * 1e3)
    if not instances:
        raise BreakdownError(f"{path} holds no instances")
    return instances


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path, "activity").splitlines(), 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path} line {number} does not parse: {line[:80]!r}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
        elif line.strip() and line.strip() not in ACTIVITY_APPLIER:
            raise BreakdownError(f"{path} line {number} does not parse: {line[:80]!r}")
    if not activity:
        raise BreakdownError(f"{path} holds no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except ValueError as error:
        raise BreakdownError(f"{path} does not parse: {error}")
    figures = report.get("figures", {})
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path} has no {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise BreakdownError(f"{path}: the power check is {power.get('status', 'missing')}")
    return report


# Layout

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their cells, and each net's use and connections."""
    components = {}
    nets = []
    section = None
    declared = {}
    statement = []
    for number, line in enumerate(read_text(path, "layout DEF").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            declared[section] = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if statement:
                raise BreakdownError(f"{path} line {number}: {section} ends inside a statement")
            section = None
            continue
        if section is None:
            continue
        if not statement and words[0] != "-":
            raise BreakdownError(f"{path} line {number} does not parse: {line[:80]!r}")
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            parts = text.split()
            if len(parts) < 4:
                raise BreakdownError(f"{path} line {number} does not parse: {text[:80]!r}")
            components[unescape(parts[1])] = parts[2]
        else:
            head, _, rest = text.partition("+")
            parts = head.split()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            if len(parts) < 2 or head.count("(") != len(connections):
                raise BreakdownError(f"{path} line {number} does not parse: {head[:80]!r}")
            use = re.search(r"\+\s*USE\s+(\w+)", "+" + rest)
            nets.append((unescape(parts[1]), use.group(1) if use else "SIGNAL",
                         [(unescape(instance), unescape(pin)) for instance, pin in connections]))
    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise BreakdownError(f"{path} has no {name} section")
        if declared[name] != count:
            raise BreakdownError(f"{path}: {name} declares {declared[name]} and holds {count}")
    return components, nets


# Classes and groups

def register_group(instance):
    """RTL name of a register bit: the name without the synthesis suffix and bit index."""
    name = SYNTHESIS_SUFFIX.sub("", instance)
    if name == instance:
        name = FLOW_NUMBER.sub("", BIT_INDEX.sub("", name))
    return BIT_INDEX.sub("", name)


def block_reports(blocks_dir, report):
    """Hardened blocks' own sign-off reports, found among the level's recorded inputs."""
    blocks = {}
    for key, digest in report.get("inputs", {}).items():
        if not key.endswith("/report.json") or "/signoff/" not in "/" + key:
            continue
        # the block's output folder beside the level's, or the recorded path if it is absolute
        candidates = [blocks_dir / Path(key).parent.name / "report.json"]
        if Path(key).is_absolute():
            candidates.append(Path(key))
        found = [path for path in candidates if path.is_file()]
        if not found:
            raise BreakdownError(f"the block report {key} that the run counted is missing")
        matching = [path for path in found if hashlib.sha256(path.read_bytes()).hexdigest() == digest]
        if not matching:
            raise BreakdownError(f"{found[0]} is not the block report that the run counted (digest differs)")
        path = matching[0]
        block = read_report(path)
        blocks[block.get("top")] = (path, float(block["figures"]["power_mw"]))
    return blocks


def breakdown(signoff, def_path, blocks_dir):
    report = read_report(signoff / "report.json")
    instances = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    cells = {}
    for path in liberty_files(signoff):
        read_liberty(path, cells)
    components, nets = read_def(def_path)

    # the same instances on both sides
    only_layout = sorted(set(components) - set(instances))
    only_power = sorted(set(instances) - set(components))
    if only_layout or only_power:
        raise BreakdownError(f"{len(only_layout)} instances only in the layout (such as {only_layout[:3]}), "
                             f"{len(only_power)} only in the power table (such as {only_power[:3]})")
    for name, (cell, power) in instances.items():
        if components[name] != cell:
            raise BreakdownError(f"{name} is {components[name]} in the layout and {cell} in the power table")
        if cell not in cells and power != 0.0:
            raise BreakdownError(f"cell {cell} is in no Liberty file that the power run read")

    # clock nets: marked so by the tree, or feeding a clock pin
    clock_net = {}
    output_nets = defaultdict(list)
    for net, use, connections in nets:
        is_clock = use == "CLOCK"
        for instance, pin_name in connections:
            if instance == "PIN":
                continue
            if instance not in components:
                raise BreakdownError(f"net {net} connects {instance}, which is not a component")
            if components[instance] not in cells:
                raise BreakdownError(f"net {net} connects {instance}, whose {components[instance]} has no Liberty")
            pin = pin_of(cells[components[instance]], pin_name)
            if pin is None:
                raise BreakdownError(f"net {net}: {components[instance]} has no pin {pin_name}")
            if pin["direction"] in ("output", "inout"):
                output_nets[instance].append(net)
            elif pin["clock"]:
                is_clock = True
        clock_net[net] = is_clock

    # Hardened blocks count with their own run's power, as the power check counts them.
    blocks = block_reports(blocks_dir, report)
    rows = []
    for name, (cell_name, power) in instances.items():
        # pad ring fillers and corners: no timing view, no pins, no power
        if cell_name not in cells:
            rows.append((name, cell_name, power, "combinational_power_mw", "fill, antenna and tie cells"))
            continue
        cell = cells[cell_name]
        if cell["macro"] and not cell["memory"]:
            if cell_name not in blocks:
                raise BreakdownError(f"{name} is a {cell_name} block, and the run recorded no report of it")
            if power != 0.0:
                raise BreakdownError(f"{name} has power of its own in the table and in its block report")
            power = blocks[cell_name][1]
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] in ("output", "inout")]
        on_clock = bool(output_nets[name]) and all(clock_net[net] for net in output_nets[name])
        # the power check's own groups, for the comparison with its figures
        if cell["macro"] or cell["memory"]:
            figure = "macro_power_mw"
        elif cell["pad"]:
            figure = "pad_power_mw"
        elif on_clock and len(output_nets[name]) == len(outputs):
            figure = "clock_power_mw"
        elif cell["sequential"]:
            figure = "sequential_power_mw"
        else:
            figure = "combinational_power_mw"
        # the breakdown's classes
        if cell["macro"] or cell["memory"] or cell["pad"]:
            kind = "pads" if cell["pad"] else f"macros: {cell_name}"
        elif name.startswith("spare_"):
            kind = "spares"
        elif cell["clock_gate"] or name.startswith("read_clock_") or on_clock:
            kind = "clock buffers and gates"
        elif cell["sequential"]:
            kind = "flops"
        elif cell_name.startswith("sg13g2_dlygate"):
            kind = "delay cells"
        elif not outputs or all(pin["function"] in ("0", "1") for pin in outputs):
            kind = "fill, antenna and tie cells"
        else:
            kind = "other logic"
        rows.append((name, cell_name, power, figure, kind))

    # register groups with their load rates
    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "clocks": [], "rates": []})
    for name, cell_name, power, _, kind in rows:
        if kind != "flops":
            continue
        cell = cells[cell_name]
        state = cell["state"][0] if cell["state"] else None
        outputs = [pin_name for pin_name, pin in cell["pins"].items()
                   if pin["direction"] == "output" and pin["function"] == state]
        if not outputs or not cell["clock_pin"]:
            raise BreakdownError(f"{cell_name} has no state output or clock pin in its Liberty")
        for pin_name in (outputs[0], cell["clock_pin"]):
            if f"{name}.{pin_name}" not in activity:
                raise BreakdownError(f"no activity for {name}.{pin_name}")
        changes = activity[f"{name}.{outputs[0]}"][0]
        edges = activity[f"{name}.{cell['clock_pin']}"][0] / 2.0
        group = groups[register_group(name)]
        group["count"] += 1
        group["power"] += power
        group["clocks"].append(edges)
        if edges > 0.0:
            group["rates"].append(changes / edges)
    viewless = sum(1 for _, cell_name, _, _, _ in rows if cell_name not in cells)
    return report, blocks, rows, groups, viewless


def summarize(report, rows, groups):
    figures = defaultdict(float)
    classes = defaultdict(lambda: [0, 0.0])
    for _, _, power, figure, kind in rows:
        figures[figure] += power
        classes[kind][0] += 1
        classes[kind][1] += power
    figures["power_mw"] = sum(power for _, _, power, _, _ in rows)
    table = []
    for name in CLASSES + tuple(sorted(kind for kind in classes if kind not in CLASSES)):
        if name in classes:
            table.append(("class", name, classes[name][0], classes[name][1], None, None, None))
    for name, group in groups.items():
        clock = sum(group["clocks"]) / len(group["clocks"]) / 1e6
        rate_max = max(group["rates"]) if group["rates"] else None
        rate_mean = sum(group["rates"]) / len(group["rates"]) if group["rates"] else None
        table.append(("group", name, group["count"], group["power"], clock, rate_max, rate_mean))
    for name in REPORT_FIGURES:
        table.append(("figure", name, None, figures[name], None, None, float(report["figures"][name])))
    return table


# Output

def number(value, digits=3):
    if value is None:
        return "-"
    return f"{value:.{digits}f}" if round(value, digits) != 0.0 else f"{0.0:.{digits}f}"


def simple_table(title, header, rows):
    """A reStructuredText simple table, text left and numbers right."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]*|-", row[column]) for row in cells[1:])
               for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return "   " + "  ".join(cell.rjust(width) if numeric[column] and column else cell.ljust(width)
                                 for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    lines = [f".. table:: {title}", "", rule, line(cells[0]), rule]
    lines.extend(line(row) for row in cells[1:])
    lines.append(rule)
    return "\n".join(lines) + "\n"


def rst_tables(level, report, blocks, table, viewless):
    classes = [row for row in table if row[0] == "class"]
    groups = sorted((row for row in table if row[0] == "group"), key=lambda row: -row[3])
    figures = {row[1]: row for row in table if row[0] == "figure"}
    total = figures["power_mw"][3]
    power_check = report["checks"]["power"]
    run = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
    title = f"{level}: workload power by class and by register group"
    out = [f".. Generated by scripts/power_breakdown.py from the sign-off power run of {level}.", "",
           title, "=" * len(title), ""]

    # classes
    text = f"The sign-off power run gives {run}. Powers are in mW."
    for cell, (path, power) in sorted(blocks.items()):
        text += (f" Each {cell} instance counts with {power:.3f} mW, the figure of its own run "
                 f"({path.parent.name}), as the power check counts it.")
    if viewless:
        text += (f" The {viewless} cells without a timing view (the pad ring's fillers and corners) have "
                 "no power and count with the fill.")
    out += [text, ""]
    cell_rows = [row for row in classes if not row[1].startswith(("macros", "pads"))]
    cell_total = sum(row[3] for row in cell_rows)
    body = [[row[1], row[2], number(row[3]), number(100.0 * row[3] / total, 1)] for row in cell_rows]
    body.append(["standard cells", sum(row[2] for row in cell_rows), number(cell_total),
                 number(100.0 * cell_total / total, 1)])
    for row in classes:
        if row[1].startswith(("macros", "pads")):
            body.append([row[1], row[2], number(row[3]), number(100.0 * row[3] / total, 1)])
    body.append(["total", sum(row[2] for row in classes), number(total), "100.0"])
    out.append(simple_table(f"{level} by class", ["Class", "Cells", "Power (mW)", "Share (%)"], body))

    # the power check's own split, from the same cells
    body = [[name, number(figures[name][6]), number(figures[name][3]),
             number(figures[name][3] - figures[name][6])] for name in REPORT_FIGURES]
    out.append(simple_table(f"{level}: the power check's figures against the breakdown",
                            ["Figure", "report.json", "Breakdown", "Difference"], body))

    # register groups
    out.append("The load rate of a flop is the toggle rate of its Q over the clock edges that reach it "
               "(half its clock pin's toggle rate), and the clock column gives the mean of those edge "
               "rates. It is the rate of changes, a lower bound of the rate of loads, because a load of an "
               "unchanged value is not seen. A group's power is that of its flops, without the clock "
               "buffers that drive them. Lockup latches count as flops. Spare flops are in the spares "
               "class and in no group.")
    out.append("")
    body = [[row[1], row[2], number(row[3]), number(row[4], 1), number(row[5], 4), number(row[6], 4)]
            for row in groups]
    body.append(["all flops", sum(row[2] for row in groups), number(sum(row[3] for row in groups)), "", "", ""])
    out.append(simple_table(f"{level} by register group",
                            ["Register group", "Flops", "Power (mW)", "Clock (MHz)", "Load rate, max",
                             "Load rate, mean"], body))
    return "\n".join(out) + "\n"


def write_tsv(path, table, level):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/power_breakdown.py from the sign-off power run of {level}\n")
        handle.write("\t".join(TSV_COLUMNS) + "\n")
        for row in table:
            handle.write("\t".join("" if value is None else str(value) for value in row) + "\n")


def read_tsv(path):
    lines = [line for line in read_text(path, "comparison table").splitlines() if not line.startswith("#")]
    if not lines or tuple(lines[0].split("\t")) != TSV_COLUMNS:
        raise BreakdownError(f"{path}: header is not {' '.join(TSV_COLUMNS)}")
    table = {}
    for number_, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TSV_COLUMNS) or fields[0] not in ("class", "group", "figure"):
            raise BreakdownError(f"{path} line {number_} does not parse: {line[:80]!r}")
        try:
            values = [None if field == "" else float(field) for field in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path} line {number_} does not parse: {line[:80]!r}")
        table[(fields[0], fields[1])] = values
    return table


def rst_compare(level, before_path, before, table):
    after = {(row[0], row[1]): list(row[2:]) for row in table}
    title = f"{level}: before ({before_path}) and after"
    out = [title, "=" * len(title), ""]

    def change_row(name, old, new, extra=()):
        old_power = old[1] if old else None
        new_power = new[1] if new else None
        change = new_power - old_power if old and new else None
        percent = 100.0 * change / old_power if change is not None and old_power else None
        return [name, *extra, number(old_power), number(new_power), number(change), number(percent, 1)]

    names = [key[1] for key in before if key[0] == "class"]
    names += [key[1] for key in after if key[0] == "class" and ("class", key[1]) not in before]
    apart = [name for name in names if name.startswith(("macros", "pads"))]
    body = [change_row(name, before.get(("class", name)), after.get(("class", name)))
            for name in names if name not in apart]

    def standard_cells(table):
        rows = [values for key, values in table.items()
                if key[0] == "class" and not key[1].startswith(("macros", "pads"))]
        return [sum(row[0] for row in rows), sum(row[1] for row in rows)] if rows else None

    body.append(change_row("standard cells", standard_cells(before), standard_cells(after)))
    body += [change_row(name, before.get(("class", name)), after.get(("class", name))) for name in apart]
    for name in REPORT_FIGURES:
        body.append(change_row(name, before.get(("figure", name)), after.get(("figure", name))))
    out.append(simple_table(f"{level} by class", ["Class", "Before (mW)", "After (mW)", "Change (mW)",
                                                "Change (%)"], body))

    names = {key[1] for key in list(before) + list(after) if key[0] == "group"}
    weight = {name: max((before.get(("group", name)) or [0, 0])[1], (after.get(("group", name)) or [0, 0])[1])
              for name in names}
    body = []
    for name in sorted(names, key=lambda name: -weight[name]):
        old, new = before.get(("group", name)), after.get(("group", name))
        flops = f"{int(old[0]) if old else '-'} / {int(new[0]) if new else '-'}"
        rates = f"{number(old[4] if old else None, 4)} / {number(new[4] if new else None, 4)}"
        body.append(change_row(name, old, new, (flops, rates)))
    out.append(simple_table(f"{level} by register group",
                          ["Register group", "Flops before / after", "Mean load rate before / after",
                           "Before (mW)", "After (mW)", "Change (mW)", "Change (%)"], body))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name for the titles")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off output folder")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the level's final DEF")
    parser.add_argument("--rst", type=Path, help="write the tables here as well as to the output")
    parser.add_argument("--tsv", type=Path, help="write the breakdown as a table for a later comparison")
    parser.add_argument("--compare", type=Path, help="a table written by --tsv, printed as before")
    parser.add_argument("--blocks-dir", type=Path,
                        help="folder of the hardened blocks' sign-off outputs (default: beside the level's)")
    args = parser.parse_args()

    try:
        before = read_tsv(args.compare) if args.compare else None
        report, blocks, rows, groups, viewless = breakdown(args.signoff, args.def_path,
                                                           args.blocks_dir or args.signoff.parent)
        table = summarize(report, rows, groups)
    except BreakdownError as error:
        fail(str(error))

    text = rst_tables(args.level, report, blocks, table, viewless)
    if before is not None:
        text += "\n" + rst_compare(args.level, args.compare, before, table)
    print(text, end="")

    # totals against the power check's own, each of its groups within the same share of the total
    figures = {row[1]: row for row in table if row[0] == "figure"}
    reported = float(report["figures"]["power_mw"])
    measured = figures["power_mw"][3]
    if abs(measured - reported) > TOLERANCE * reported:
        fail(f"the breakdown adds up to {measured:.3f} mW and the report gives {reported:.3f} mW "
             f"(more than {100 * TOLERANCE:.1f}% apart)")
    for name in REPORT_FIGURES:
        if abs(figures[name][3] - figures[name][6]) > TOLERANCE * reported:
            fail(f"{name}: {figures[name][3]:.3f} mW here and {figures[name][6]:.3f} mW in the report")

    if args.rst:
        args.rst.write_text(text)
    if args.tsv:
        write_tsv(args.tsv, table, args.level)
    print(f"power_breakdown: PASS {measured:.3f} mW against the report's {reported:.3f} mW")

if __name__ == "__main__":
    main()
