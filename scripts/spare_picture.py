import re

import pya

# KLayout sets def_file, spares, out and width from its -rd options. Cells are drawn as their
# outlines from the DEF, the macros dark, and each spare group as a red square of 3 um around
# its cells' centre, so that a group of 14 small cells shows at the size of the whole block.
GROUP_MARK = 3.0

units = None
rows = []
with open(def_file) as source:
    inside = False
    for line in source:
        if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and (match := re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)):
            rows.append(match.groups())
if units is None or not rows:
    raise RuntimeError(f"{def_file}: no units or no placed components")

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("pme")
layers = {name: layout.layer(index, 0) for index, name in enumerate(("die", "cells", "macros", "spares"))}
top.shapes(layers["die"]).insert(pya.Box(die[0], die[1], die[2], die[3]))

sizes = {}
for lef in lefs.split():
    with open(lef) as source:
        macro = None
        for line in source:
            if match := re.match(r"MACRO (\S+)", line):
                macro = match.group(1)
            elif macro and (match := re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)):
                sizes[macro] = (round(float(match.group(1)) * units), round(float(match.group(2)) * units))

spare_cells = {}
with open(spares) as source:
    for line in source:
        if line.startswith("#") or not line.strip():
            continue
        group, name = line.split("\t")[:2]
        spare_cells[name] = group

centres = {}
for name, master, x, y in rows:
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes[master]
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if name in spare_cells:
        centres.setdefault(spare_cells[name], []).append(box.center())
    elif master.startswith("fake"):
        top.shapes(layers["macros"]).insert(box)
    else:
        top.shapes(layers["cells"]).insert(box)
half = round(GROUP_MARK * units / 2)
for points in centres.values():
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    top.shapes(layers["spares"]).insert(pya.Box(x - half, y - half, x + half, y + half))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (frame, fill, pattern) in {"die": ("#000000", "#ffffff", 1), "cells": ("#9db8d9", "#9db8d9", 0),
                                     "macros": ("#404040", "#808080", 0), "spares": ("#c00000", "#e00000", 0)}.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
view.max_hier()
height = round(int(width) * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, int(width), height)
