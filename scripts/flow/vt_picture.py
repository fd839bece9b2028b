#!/usr/bin/env python3
# Placement picture of a DEF with standard cells coloured by threshold flavour: LVT red, RVT green,
# SLVT blue, macros grey. Cell sizes come from the LEF files' MACRO SIZE lines.
# Usage: $PYTHON_EXE vt_picture.py OUT.png DEF LEF [LEF ...]
import re
import sys
import klayout.db as db
import klayout.lay as lay

out, def_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        m = re.match(r'\s*MACRO\s+(\S+)', line)
        if m:
            macro = m.group(1)
        m = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if m and macro:
            sizes[macro] = (float(m.group(1)), float(m.group(2)))

text = open(def_path).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(v) for v in re.search(r'DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', text).groups()]
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell('top')
layers = {key: layout.layer(number, 0) for number, key in enumerate(['die', 'L', 'R', 'SL', 'macro'])}
top.shapes(layers['die']).insert(db.Box(*die))
section = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
for m in re.finditer(r'-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', section):
    master, x, y, orient = m.group(1), int(m.group(2)), int(m.group(3)), m.group(4)
    if master not in sizes:
        continue
    w, h = (int(round(v * units)) for v in sizes[master])
    if orient in ('E', 'W', 'FE', 'FW'):
        w, h = h, w
    flavour = re.search(r'_ASAP7_75t_(SL|L|R)$', master)
    if flavour:
        key = flavour.group(1)
    elif w > 5 * units:
        key = 'macro'
    else:
        continue
    top.shapes(layers[key]).insert(db.Box(x, y, x + w, y + h))

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
index = view.show_layout(layout, False)
colours = {'die': 0x000000, 'L': 0xd62728, 'R': 0x2ca02c, 'SL': 0x1f77b4, 'macro': 0x999999}
for key, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = '%d/0@%d' % (layout.get_info(layer).layer, index + 1)
    props.fill_color = colours[key]
    props.frame_color = colours[key]
    props.dither_pattern = 1 if key == 'die' else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out, 600, 600)
