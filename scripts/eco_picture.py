# ECO cells on the routed layout
#
# Run as: klayout -zz -r scripts/eco_picture.py -rd gds=FILE -rd def=FILE -rd start=FILE -rd lef_dir=DIR -rd png=FILE

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_def, read_lef_sizes  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

view = pya.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()
sizes = read_lef_sizes(lef_dir)

# Compare the cells of the two layouts
die, components, _, _, _, _ = read_def(globals()["def"])
_, start_components, _, _, _, _ = read_def(start)


def logic(component):
    return component["x"] is not None and not component["master"].startswith(PHYSICAL)


final = {component["name"]: component for component in components if logic(component)}
begin = {component["name"]: component for component in start_components if logic(component)}
added = [final[name] for name in final if name not in begin]
removed = [begin[name] for name in begin if name not in final]
resized = [final[name] for name in final if name in begin and final[name]["master"] != begin[name]["master"]]
print(f"{len(added)} cells added, {len(removed)} removed, {len(resized)} resized")

# Macros, new cells and removed cells on layers of their own
# The cells are drawn 1 um larger than they are, so that single cells show
# at the scale of the whole block.
groups = [("macros", 999, [c for c in components if c["x"] is not None and c["master"].startswith("fake")],
           0xc8a040, 0x604010, 5, 0.0),
          ("removed", 998, removed, 0x3060d0, 0x3060d0, 0, 1.0),
          ("added", 997, added + resized, 0xe02020, 0xe02020, 0, 1.0)]
for name, number, cells, _, _, _, margin in groups:
    layer = layout.layer(pya.LayerInfo(number, 0, name))
    for component in cells:
        left, bottom, right, top_edge = box(component, sizes)
        top.shapes(layer).insert(pya.DBox(left - margin, bottom - margin, right + margin, top_edge + margin))

view.clear_layers()
for metal in (20, 30, 40):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{metal}/0@1"
    properties.fill_color = 0xdcdcdc
    properties.frame_color = 0xdcdcdc
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for name, number, _, fill, frame, dither, _ in groups:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(*die))

if os.path.exists(png):
    os.remove(png)
width = 2000
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(png, width, height)
if not os.path.exists(png):
    sys.exit(f"No picture written to {png}")
print(f"Wrote {png}")
