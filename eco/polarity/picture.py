# ECO placement picture: the start's cells in grey, the added cells in red

import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, final_def, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# Read placed components and the die from a DEF: name, master, x, y in um
def components(path):
    units, die, cells = 1000, None, {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    return die, cells


print(f"picture: reading {start_def} and {final_def}")
_, start = components(start_def)
die, final = components(final_def)
added = {name: cell for name, cell in final.items() if name not in start and not FILL.match(cell[0])}
print(f"picture: {len(added)} added cells")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
old_layer = layout.layer(1, 0)
new_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(db.DBox(*die))

# Mark each cell by a square of its row height, so that small cells show.
for name, (master, x, y) in final.items():
    if FILL.match(master):
        continue
    if name in added:
        top.shapes(new_layer).insert(db.DBox(x - 0.8, y - 0.8, x + 1.6, y + 1.6))
    else:
        top.shapes(old_layer).insert(db.DBox(x, y, x + 0.27, y + 0.27))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, colour, name, dither in ((1, "#b0b0b0", "release 1.0 cells", 0), (2, "#cc0000", "added cells", 0), (3, "#000000", "outline", 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = max(64, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(png, width, height)
print(f"picture: wrote {png}, {width} x {height}")
