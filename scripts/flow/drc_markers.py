#!/usr/bin/env python3
# Whole-die DRC markers from the flow's deck run on every window of a die, by rule and by kind.
# Usage: $PYTHON_EXE drc_markers.py LAYOUT.gds WINDOWS_FOLDER MARKERS.tsv RULES.tsv
#
# A window counts the markers that touch it, and a marker that two windows both report with the
# same rule and box counts once. A marker is a cell marker when its rule names only the cells'
# own layers (front end, V0, M1), its box lies inside one standard cell's outline and no routing
# shape on M1 touches it. Touching two or more outlines and nothing else, it is an abutment
# marker. A rule on V1 or above, or an M1 marker that a routing shape touches, is a routing marker.
import collections
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

gds_path, folder, markers_path, rules_path = sys.argv[1:5]

# Layout: cell outlines and the routing's own M1
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cells()[0]
outline_layer, m1_layer = layout.find_layer(100, 0), layout.find_layer(19, 0)
cells = {cell.cell_index() for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name}
macros = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("fakeram")}

class Boxes:
    """Boxes in um, bucketed by a 2 um grid, for touch and containment look-ups."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, box):
        for key in self.keys(box):
            self.buckets[key].append(box)

    @staticmethod
    def keys(box):
        return [(i, j) for i in range(int(box.left // 2), int(box.right // 2) + 1)
                for j in range(int(box.bottom // 2), int(box.top // 2) + 1)]

    def touching(self, box):
        return {(each.left, each.bottom, each.right, each.top): each
                for key in self.keys(box) for each in self.buckets.get(key, ()) if each.touches(box)}.values()


def collect(layer, keep):
    found = Boxes()
    if layer is None:
        return found
    search = top.begin_shapes_rec(layer)
    while not search.at_end():
        if keep(search.cell_index()):
            found.add((search.trans() * search.shape().bbox()).to_dtype(layout.dbu))
        search.next()
    return found


outlines = collect(outline_layer, lambda index: index in cells)
routing_m1 = collect(m1_layer, lambda index: index not in cells and index not in macros)
macro_boxes = Boxes()
for instance in top.each_inst():
    if instance.cell_index in macros:
        macro_boxes.add(instance.dbbox())

# Windows and their reports
windows = []
with open(os.path.join(folder, "windows.tsv")) as table:
    if next(table).split() != ["file", "left", "bottom", "right", "top"]:
        sys.exit(f"drc_markers: {folder}/windows.tsv is not a window table")
    for line in table:
        name, *box = line.split()
        windows.append((os.path.join(folder, name.replace(".gds", ".lyrdb")), db.DBox(*map(float, box))))
if not windows:
    sys.exit(f"drc_markers: {folder}/windows.tsv lists no window")


# The deck leaves one rule's name blank and runs a few into their description
def rule_name(category):
    name = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] * 2 == name else name


def value_box(value):
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def layers_of(rule):
    return {part for part in re.split(r"[._ ]", rule) if re.fullmatch(r"[MV]\d", part)}


def kind(rule, box):
    named = layers_of(rule)
    if named - {"M1", "V0"}:
        return "routing"
    if "M1" in named and routing_m1.touching(box):
        return "routing"
    if macro_boxes.touching(box):
        return "macro"
    holders = outlines.touching(box)
    if any(each.contains(box.p1) and each.contains(box.p2) for each in holders):
        return "cell"
    if holders:
        return "abutment"
    return "other"


found = collections.defaultdict(set)
rules = None
for path, window in windows:
    report = rdb.ReportDatabase()
    report.load(path)
    if report.top_cell_name != top.name:
        sys.exit(f"drc_markers: {path} is a report on {report.top_cell_name}, not {top.name}")
    ran = sorted({rule_name(category) for category in report.each_category()})
    if rules is not None and ran != rules:
        sys.exit(f"drc_markers: {path} ran other rules than the first window")
    rules = ran
    for item in report.each_item():
        rule = rule_name(report.category_by_id(item.category_id()))
        for value in item.each_value():
            box = value_box(value)
            if box is None:
                sys.exit(f"drc_markers: {path} holds a marker of {rule} with no shape")
            if box.touches(window):
                found[rule].add((round(box.left, 5), round(box.bottom, 5), round(box.right, 5), round(box.top, 5)))

kinds = ("cell", "abutment", "routing", "macro", "other")
table = {rule: collections.Counter() for rule in rules}
with open(markers_path, "w") as out:
    out.write("rule\tkind\tleft\tbottom\tright\ttop\n")
    for rule in sorted(found):
        for left, bottom, right, top_edge in sorted(found[rule]):
            where = kind(rule, db.DBox(left, bottom, right, top_edge))
            table[rule][where] += 1
            out.write(f"{rule}\t{where}\t{left:.4f}\t{bottom:.4f}\t{right:.4f}\t{top_edge:.4f}\n")

# Rule table: every rule that the deck ran, with a zero where it found nothing
with open(rules_path, "w") as out:
    out.write("rule\tmarkers\t" + "\t".join(kinds) + "\n")
    for rule in rules:
        counts = table[rule]
        out.write(f"{rule}\t{sum(counts.values())}\t" + "\t".join(str(counts[each]) for each in kinds) + "\n")
print(f"drc_markers: {sum(len(boxes) for boxes in found.values())} markers in {len(found)} of {len(rules)} rules, {len(windows)} windows")
