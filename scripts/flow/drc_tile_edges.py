#!/usr/bin/env python3
# How far each marker of a drt::check_drc report lies from the edges of the checker's tiles
# Usage: python3 drc_tile_edges.py REPORT.rpt TILE_UM [ORIGIN_UM]
#
# The checker's tiles are 7 by 7 GCells from the die's corner (3.99 um on the router, whose GCell
# is 0.57 um). A marker counts as on an edge when its box comes within 0.05 um of a tile line.
import collections
import re
import sys

MARKER = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")
report, tile = sys.argv[1], float(sys.argv[2])
origin = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0


def gap(low, high):
    line = origin + round(((low + high) / 2 - origin) / tile) * tile
    return 0.0 if low <= line <= high else min(abs(low - line), abs(high - line))


markers = MARKER.findall(open(report).read())
if not markers and "violation type" in open(report).read():
    sys.exit(f"drc_tile_edges: cannot read the markers of {report}")
table = collections.Counter()
on_edge = 0
for rule, sources, *box, layer in markers:
    left, bottom, right, top = map(float, box)
    near = min(gap(left, right), gap(bottom, top)) <= 0.05
    on_edge += near
    nets = len([word for word in sources.split() if word.startswith("net:")])
    table[rule.strip(), layer, nets, near] += 1
print(f"{len(markers)} markers, {on_edge} within 0.05 um of a line of the {tile} um tiles from {origin} um")
print("rule\tlayer\tnets\ton_edge\tmarkers")
for (rule, layer, nets, near), count in sorted(table.items()):
    print(f"{rule}\t{layer}\t{nets}\t{'yes' if near else 'no'}\t{count}")
