# Routed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

# Draw the routing layers only, lowest first, so the picture shows where wires run
LAYERS = [
    (20, 0, "M2", "#4a86c8"),
    (30, 0, "M3", "#6aa84f"),
    (40, 0, "M4", "#e69138"),
    (50, 0, "M5", "#a64d79"),
    (60, 0, "M6", "#cc0000"),
    (70, 0, "M7", "#674ea7"),
]

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# load the stream
print(f"gds_picture: reading {gds}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()

# show only the routing layers
view.clear_layers()
for number, datatype, name, colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# write the picture at the die's aspect ratio
box = layout.top_cell().dbbox()
height = max(64, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"gds_picture: wrote {png}, {width} x {height}")
