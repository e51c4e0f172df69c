# Static drop map
#
# Run as: klayout -zz -r scripts/ir_map.py -rd ir_dir=DIR -rd def=FILE -rd lef_dir=DIR -rd png=FILE
#         [-rd title=TEXT]
#
# DIR is the ir folder of a sign-off run, with VDD.voltage.csv and VSS.voltage.csv.
# This script generated doc/images/ir_grid.png.

import csv
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_def, read_lef_sizes  # noqa: E402

SUPPLY_MV = 700.0
LIMIT_MV = 0.03 * SUPPLY_MV
TILE = 2.0
STEPS = 7
title = globals().get("title", "")

# Colours from green to yellow below the limit, red above it
ramp = [0x1a9850, 0x66bd63, 0xa6d96a, 0xd9ef8b, 0xfee08b, 0xfdae61, 0xf46d43]
over_limit = 0xa50026


def level(drop_mv):
    if drop_mv > LIMIT_MV:
        return STEPS
    return min(int(drop_mv / (LIMIT_MV / STEPS)), STEPS - 1)


# Read the worst drop in each tile
def read_drops(path, ground):
    tiles = {}
    instances = {}
    worst = (0.0, None)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = 1000.0 * (volts if ground else SUPPLY_MV / 1000.0 - volts)
            x, y = float(row["X location"]), float(row["Y location"])
            key = (int(x // TILE), int(y // TILE))
            tiles[key] = max(tiles.get(key, 0.0), drop)
            instances[row["Instance"].replace("\\", "")] = drop
            if drop > worst[0]:
                worst = (drop, (row["Instance"], x, y))
    if not tiles:
        sys.exit(f"No voltages in {path}")
    return tiles, instances, worst


sizes = read_lef_sizes(lef_dir)
die, components, _, _, _, _ = read_def(globals()["def"])
die_height = die[3] - die[1]
gap = 14.0

view = pya.LayoutView()
view.create_layout(True)
layout = view.cellview(0).layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
view.select_cell(top.cell_index(), 0)
colours = ramp + [over_limit, 0x404040, 0x000000]
layers = [layout.layer(pya.LayerInfo(number, 0)) for number in range(1, len(colours) + 1)]
outline_layer, text_layer = layers[-2], layers[-1]

# Draw VDD above and VSS below
for panel, net in enumerate(("VDD", "VSS")):
    tiles, instances, worst = read_drops(os.path.join(ir_dir, f"{net}.voltage.csv"), net == "VSS")
    shift = (1 - panel) * (die_height + gap)
    print(f"{net}: worst {worst[0]:.1f} mV at {worst[1][0]} ({worst[1][1]:.2f}, {worst[1][2]:.2f})")
    for (column, row), drop in tiles.items():
        top.shapes(layers[level(drop)]).insert(pya.DBox(
            column * TILE, row * TILE + shift, (column + 1) * TILE, (row + 1) * TILE + shift))
    frame = pya.DBox(die[0], die[1] + shift, die[2], die[3] + shift)
    top.shapes(outline_layer).insert(pya.DPath([frame.p1, pya.DPoint(frame.right, frame.bottom),
                                                frame.p2, pya.DPoint(frame.left, frame.top), frame.p1], 0.4))
    for component in components:
        if component["x"] is None or not component["master"].startswith("fake"):
            continue
        left, bottom, right, top_edge = box(component, sizes)
        drop = instances.get(component["name"].replace("\\", ""))
        if drop is None:
            sys.exit(f"No voltage for macro {component['name']}")
        top.shapes(layers[level(drop)]).insert(pya.DBox(left, bottom + shift, right, top_edge + shift))
        corners = [pya.DPoint(left, bottom + shift), pya.DPoint(right, bottom + shift),
                   pya.DPoint(right, top_edge + shift), pya.DPoint(left, top_edge + shift),
                   pya.DPoint(left, bottom + shift)]
        top.shapes(outline_layer).insert(pya.DPath(corners, 0.4))
    label = f"{net}: worst {worst[0]:.1f} mV ({100 * worst[0] / SUPPLY_MV:.2f}%)"
    top.shapes(text_layer).insert(pya.DText(label, pya.DTrans(pya.DVector(die[0], die[3] + shift + 2.0))))

# Draw the legend under the panels
for step in range(STEPS + 1):
    left = die[0] + step * 40.0
    top.shapes(layers[step]).insert(pya.DBox(left, -10.0, left + 8.0, -6.0))
    low = step * LIMIT_MV / STEPS
    text = f"> {LIMIT_MV:.0f} mV" if step == STEPS else f"{low:.0f} mV"
    top.shapes(text_layer).insert(pya.DText(text, pya.DTrans(pya.DVector(left + 10.0, -10.0))))
if title:
    top.shapes(text_layer).insert(pya.DText(title, pya.DTrans(pya.DVector(die[0] + 330.0, -10.0))))

view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours[properties.source_layer - 1]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "3.0")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 4.0, -14.0, die[2] + 4.0, 2 * die_height + gap + 8.0))

if os.path.exists(png):
    os.remove(png)
width = 2000
height = int(width * (2 * die_height + gap + 22.0) / (die[2] - die[0] + 8.0))
view.save_image(png, width, height)
if not os.path.exists(png):
    sys.exit(f"No picture written to {png}")
print(f"Wrote {png}")
