#!/usr/bin/env python3
"""Markers per rule in the kit decks' reports, and where each marker lies on the chip."""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's own layouts that the chip places whole
KIT_MACROS = [
    ("SRAM", re.compile(r"RM_IHPSG13_")),
    ("bond pad", re.compile(r"bondpad_")),
    ("I/O cell", re.compile(r"sg13g2_(IOPad|Corner|Filler\d)")),
]

GEOMETRY = ("polygon:", "box:", "edge:", "edge-pair:", "path:")
NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")


class ReportError(Exception):
    pass


def kit_class(name):
    for label, pattern in KIT_MACROS:
        if pattern.match(name):
            return label
    return None


def split_path(text):
    """Category or cell path of a report: names joined by dots, a name with a dot in quotes."""
    names = re.findall(r"'((?:[^'\\]|\\.)*)'|([^.']+)", text.strip())
    return "/".join(quoted or plain for quoted, plain in names)


def read_categories(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + (category.findtext("name") or "").strip("'")
        children = category.find("categories")
        inner = read_categories(children, name + "/") if children is not None else []
        names.extend(inner if inner else [name])
    return names


def read_report(path):
    """Rule names, and (rule, cell, box) for each marker, from a KLayout report database."""
    if not path.is_file():
        raise ReportError("cannot read %s: no such file" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError("cannot read %s: %s" % (path, error))
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        raise ReportError("cannot read %s: not a report database with rules and markers" % path)

    rules = read_categories(categories)
    known = set(rules)
    references = {}
    for cell in root.iterfind("cells/cell"):
        reference = cell.find("references/ref")
        if reference is not None:
            references[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))

    markers = []
    for item in items.findall("item"):
        text = item.findtext("category") or ""
        rule = split_path(text)
        if rule not in known and text.strip("'") in known:
            rule = text.strip("'")
        if rule not in known:
            raise ReportError("cannot read %s: marker of unknown rule '%s'" % (path, rule))
        points = []
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            if text.startswith(GEOMETRY):
                points.extend((float(x), float(y)) for x, y in NUMBER_PAIR.findall(text))
        box = None
        if points:
            xs, ys = zip(*points)
            box = (min(xs), min(ys), max(xs), max(ys))
        markers.append((rule, item.findtext("cell") or "", box))
    return rules, markers, references


def check_tables(folder):
    """Each table that the runner started must have ended."""
    logs = [log for log in sorted(Path(folder).glob("*.log")) if not log.name.startswith("drc_run_")]
    if not logs:
        return ["the runner's folder %s holds no table log" % folder]
    return ["table log %s does not say that its run completed" % log.name
            for log in logs if "completed in" not in log.read_text(errors="replace")]


class Chip:
    """Outlines of the kit's macros and of the project's levels, in the top cell's coordinates."""

    def __init__(self, gds, top_name):
        import klayout.db as db
        self.db = db
        layout = db.Layout()
        layout.read(str(gds))
        top = layout.cell(top_name)
        if top is None:
            raise ReportError("cannot read %s: no cell %s" % (gds, top_name))
        self.layout = layout
        self.top = top
        macros = {cell.cell_index() for cell in layout.each_cell() if kit_class(cell.name)}
        levels = {top.cell_index()} | {cell.cell_index() for cell in layout.each_cell()
                                       if cell.cell_index() not in macros
                                       and any(index in macros for index in cell.called_cells())}
        self.macros = []
        self.levels = []
        walk = db.RecursiveInstanceIterator(layout, top)
        walk.targets = list(macros | levels)
        walk.unselect_all_cells()
        walk.select_cells(list(levels))
        while not walk.at_end():
            cell = walk.inst_cell()
            placement = walk.dtrans() * walk.inst_dtrans()
            outline = placement * cell.dbbox()
            if cell.cell_index() in macros:
                self.macros.append((outline, cell, placement))
            else:
                self.levels.append((outline, cell.name))
            walk.next()

    def to_top(self, cell_name, box, references):
        """A marker's box moved from its own cell up to the top through the report's references."""
        transform = self.db.DCplxTrans()
        name = cell_name
        for _ in range(64):
            if name == self.top.name:
                return (transform * self.db.DBox(*box)) if box else None
            if name not in references:
                raise ReportError("marker in cell %s, which the report does not place" % cell_name)
            parent, trans = references[name]
            transform = self.db.DCplxTrans.from_s(trans) * transform
            name = parent
        raise ReportError("marker in cell %s, whose placement does not reach the top" % cell_name)

    def place(self, box):
        """The kit macro holding the box, else the project's level that holds it."""
        holders = [(outline, cell, placement) for outline, cell, placement in self.macros if box.inside(outline)]
        if holders:
            outline, cell, placement = max(holders, key=lambda holder: holder[0].area())
            local = placement.inverted() * box
            inner = [self.layout.cell(child.cell_index).name for child in cell.each_inst()
                     if local.inside(child.dbbox())]
            where = "%s %s" % (kit_class(cell.name), cell.name)
            return where, (" in " + inner[0]) if inner else ""
        touched = sorted({cell.name for outline, cell, _ in self.macros if outline.overlaps(box)})
        if touched:
            return "across the edge of " + ", ".join(touched), ""
        levels = [(outline, name) for outline, name in self.levels if box.inside(outline)]
        level = min(levels, key=lambda level: level[0].area())[1] if levels else self.top.name
        return "project drawing (%s)" % level, ""


def summarize(name, path, chip, listed):
    rules, markers, references = read_report(path)
    counts = collections.Counter(rule for rule, _, _ in markers)
    print("%s: %s" % (name, path))
    print("  %d rules, %d markers in %d of them" % (len(rules), len(markers), len(counts)))
    for rule in rules:
        if not counts[rule]:
            continue
        print("  %-28s %7d" % (rule, counts[rule]))
        if chip is None:
            continue
        places = collections.Counter()
        project = []
        for marker_rule, cell, box in markers:
            if marker_rule != rule:
                continue
            if box is None:
                raise ReportError("a marker of %s in %s has no shape to place" % (rule, path))
            top_box = chip.to_top(cell, box, references)
            where, detail = chip.place(top_box)
            places[where + detail] += 1
            if where.startswith(("project", "across")):
                project.append((where, top_box))
        for where, count in places.most_common():
            print("      %7d  %s" % (count, where))
        for where, box in project[:listed]:
            print("               at (%.3f, %.3f; %.3f, %.3f) %s" % (box.left, box.bottom, box.right, box.top, where))
        if len(project) > listed:
            print("               and %d more" % (len(project) - listed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, metavar="NAME=LYRDB")
    parser.add_argument("--tables", help="the runner's folder, whose every table must have ended")
    parser.add_argument("--gds", help="the checked GDS, to place each marker")
    parser.add_argument("--top", help="its top cell")
    parser.add_argument("--list", type=int, default=20, help="markers listed by place in each rule")
    args = parser.parse_args()

    failures = []
    chip = None
    if args.gds and not args.top:
        parser.error("--gds needs --top")
    if args.gds:
        try:
            chip = Chip(args.gds, args.top)
        except (ReportError, RuntimeError) as error:
            failures.append(str(error))
    if args.tables:
        failures.extend(check_tables(args.tables))

    for entry in args.report:
        name, _, path = entry.partition("=")
        if not path:
            failures.append("--report %s is not NAME=LYRDB" % entry)
            continue
        try:
            summarize(name, Path(path), chip, args.list)
        except ReportError as error:
            print("%s: no result" % name)
            failures.append("%s: %s" % (name, error))

    for failure in failures:
        print("kit_deck_summary: FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
