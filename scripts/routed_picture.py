# Routed layout picture
#
# Run as: klayout -zz -r scripts/routed_picture.py -rd gds=FILE -rd def=FILE -rd lef_dir=DIR -rd png=FILE

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_def, read_lef_sizes  # noqa: E402

# Metal layers of the kit's GDS, lowest first, with their colours
metals = [("M2", 20, 0x9fb8d8), ("M3", 30, 0x7fc08a), ("M4", 40, 0xd8b860),
          ("M5", 50, 0xc88aa8), ("M6", 60, 0x8a9ad8), ("M7", 70, 0x70b8b8),
          ("M8", 80, 0xb0b0b0), ("M9", 90, 0x808080)]

view = pya.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Outline the macros, which the GDS holds as empty cells
sizes = read_lef_sizes(lef_dir)
die, components, pins, rows, special_layers, net_layers = read_def(globals()["def"])
outline = layout.layer(pya.LayerInfo(999, 0, "macros"))
macros = 0
for component in components:
    if component["x"] is not None and component["master"].startswith("fake"):
        left, bottom, right, top_edge = box(component, sizes)
        top.shapes(outline).insert(pya.DBox(left, bottom, right, top_edge))
        macros += 1
print(f"Outlined {macros} macros")

# Show the metals and the macro outlines only
view.clear_layers()
for name, number, color in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name in ("M8", "M9") else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "999/0@1"
properties.fill_color = 0xc8a040
properties.frame_color = 0x604010
properties.dither_pattern = 5
properties.name = "macros"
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
