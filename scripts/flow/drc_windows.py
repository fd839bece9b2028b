#!/usr/bin/env python3
# Cut a die's GDS into windows of at most 10 um for the flow's DRC deck.
# Usage: $PYTHON_EXE drc_windows.py LAYOUT.gds OUT_FOLDER
#
# Each window file holds every shape that comes within 0.6 um of the window, whole, so that no
# cut edge reads as a fault, and the nearest tap cell for the latch-up rule. Pin shapes on metal
# and vias count as drawn metal. This is the cut of sign-off's DRC check, over every window of
# the die instead of a sample. OUT_FOLDER/windows.tsv lists each window's file and box in um.
import math
import os
import sys

import klayout.db as db

WINDOW_UM, MARGIN_UM, DRAWN, PIN = 10, 0.6, 0, 251
CONDUCTORS = {19, 20, 21, 96} | {10 * n for n in range(3, 10)} | {10 * n + 5 for n in range(2, 10)}

gds, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
die = top.dbbox()
columns, lines = math.ceil(die.width() / WINDOW_UM), math.ceil(die.height() / WINDOW_UM)

# Tap cells, for the nearest one to each window
search = top.begin_instances_rec()
search.targets = "TAPCELL*"
taps = []
while not search.at_end():
    taps.append((search.inst_cell(), search.trans() * search.inst_trans()))
    search.next()
if not taps:
    sys.exit(f"drc_windows: {gds} places no TAPCELL")

layers = [index for index in layout.layer_indexes()
          if layout.get_info(index).datatype == DRAWN
          or layout.get_info(index).datatype == PIN and layout.get_info(index).layer in CONDUCTORS]
with open(os.path.join(folder, "windows.tsv"), "w") as table:
    table.write("file\tleft\tbottom\tright\ttop\n")
    for i in range(columns):
        for j in range(lines):
            left, right = die.left + die.width() * i / columns, die.left + die.width() * (i + 1) / columns
            bottom, upper = die.bottom + die.height() * j / lines, die.bottom + die.height() * (j + 1) / lines
            window = db.DBox(left, bottom, right, upper)
            zone = window.enlarged(MARGIN_UM).to_itype(layout.dbu)
            part = db.Layout()
            part.dbu = layout.dbu
            cell = part.create_cell(top.name)
            tap, place = min(taps, key=lambda each: (each[1].disp - zone.center().to_v()).length())
            for index in layers:
                info = layout.get_info(index)
                shapes = cell.shapes(part.layer(info.layer, DRAWN))
                region = db.Region(top.begin_shapes_rec_touching(index, zone))
                region.insert(db.Region(tap.begin_shapes_rec(index)).transformed(place))
                shapes.insert(region)
            name = f"window_{i}_{j}.gds"
            options = db.SaveLayoutOptions()
            options.format, options.write_context_info = "GDS2", False
            cell.write(os.path.join(folder, name), options)
            table.write(f"{name}\t{left:.4f}\t{bottom:.4f}\t{right:.4f}\t{upper:.4f}\n")
print(f"drc_windows: {columns * lines} windows of {die.width() / columns:.2f} by {die.height() / lines:.2f} um")
