# Tile placement picture

import os
import re

import pya

# groups by register name, drawn in this order
GROUPS = [
    ("logic", None, "#c8c8c8"),
    ("tap", r"^TAP", "#808080"),
    ("shadow bank", r"^u_bank\.g_entry.*shadow", "#3b6fb6"),
    ("active bank", r"^u_bank\.g_entry.*active", "#6fa8dc"),
    ("feedthrough", r"^(u_ft\.|east_|west_|commit)", "#e69138"),
]
LANE_COLOURS = ["#cc0000", "#38761d", "#9900ff", "#bf9000", "#0097a7", "#c2185b"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dpd_tile")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# read instance boxes in um: name master x0 y0 x1 y1
with open(os.environ["PICTURE_CELLS"]) as handle:
    for line in handle:
        name, master, *box = line.split()
        group = "logic"
        lane = re.match(r"g_lane\[(\d+)\]", name)
        if lane:
            group = f"lane {lane.group(1)}"
        else:
            for candidate, pattern, _ in GROUPS[1:]:
                if re.search(pattern, name if candidate != "tap" else master):
                    group = candidate
                    break
        top.shapes(layer(group)).insert(pya.DBox(*(float(value) for value in box)))

width = float(os.environ["TILE_WIDTH"])
height = float(os.environ["TILE_HEIGHT"])
top.shapes(layer("outline")).insert(pya.DBox(0, 0, width, height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colours = {name: colour for name, _, colour in GROUPS}
colours.update({f"lane {number}": colour for number, colour in enumerate(LANE_COLOURS)})
colours["outline"] = "#000000"
for name, number in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# keep the tile's aspect ratio
pixels = 500
view.save_image(os.environ["PICTURE_PNG"], pixels, round(pixels * height / width))
print(f"picture: wrote {os.environ['PICTURE_PNG']}")
