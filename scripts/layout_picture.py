# Layout picture
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lef_dir=DIR -rd png=FILE

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_def, read_lef_sizes  # noqa: E402

sizes = read_lef_sizes(lef_dir)
die, components, pins, rows, special_layers, net_layers = read_def(globals()["def"])

view = pya.LayoutView()
view.create_layout(True)
layout = view.cellview(0).layout()
layout.dbu = 0.001
top = layout.create_cell("adj_resolver")
view.select_cell(top.cell_index(), 0)

# Draw the die, cells, taps, macros and pins as boxes
styles = {"die": (0x404040, 1), "cells": (0x4a7ab5, 0), "taps": (0xb0b4b8, 0),
          "macros": (0xc8a040, 0), "pins": (0xd02020, 0)}
layers = {name: layout.layer(pya.LayerInfo(number, 0, name))
          for number, name in enumerate(styles, start=1)}


def draw(kind, left, bottom, right, top_edge):
    top.shapes(layers[kind]).insert(pya.DBox(left, bottom, right, top_edge))


draw("die", *die)
counts = {"cells": 0, "taps": 0, "macros": 0}
for component in components:
    if component["x"] is None or component["master"] not in sizes:
        continue
    if component["master"].startswith("fake"):
        kind = "macros"
    elif component["master"].startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    draw(kind, *box(component, sizes))
    counts[kind] += 1

# Draw each signal pin as a square of 1.5 um, big enough to see.
for pin in pins:
    if pin["x"] is not None and pin["use"] not in ("POWER", "GROUND"):
        draw("pins", pin["x"] - 0.75, pin["y"] - 0.75, pin["x"] + 0.75, pin["y"] + 0.75)
print(f"Drawing {counts['macros']} macros, {counts['cells']} cells and {counts['taps']} taps")

view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    color, dither = list(styles.values())[properties.source_layer - 1]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

if os.path.exists(png):
    os.remove(png)
width = 2000
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 40
view.save_image(png, width, height)
if not os.path.exists(png):
    sys.exit(f"No picture written to {png}")
print(f"Wrote {png}")
