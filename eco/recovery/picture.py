# Swap ECO picture: unchanged cells in grey, flavour swaps in blue, resized cells in red

import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

final_def, swaps_tsv, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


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


print(f"picture: reading {final_def} and {swaps_tsv}")
die, final = components(final_def)
kinds = {}
with open(swaps_tsv) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        same = FLAVOUR.sub("", row["start"]) == FLAVOUR.sub("", row["final"])
        kinds[row["instance"].replace("\\", "")] = 2 if same else 3
print(f"picture: {sum(1 for k in kinds.values() if k == 2)} flavour swaps, "
      f"{sum(1 for k in kinds.values() if k == 3)} resized cells")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(kind, 0) for kind in (1, 2, 3, 4)}
top.shapes(layers[4]).insert(db.DBox(*die))

# Mark each cell by a square of its row height, so that small cells show.
for name, (master, x, y) in final.items():
    if FILL.match(master):
        continue
    kind = kinds.get(name.replace("\\", ""), 1)
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + 0.27, y + 0.27))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, colour, name, dither in ((1, "#b0b0b0", "unchanged cells", 0), (2, "#3060d0", "flavour swaps", 0),
                                     (3, "#cc0000", "resized cells", 0), (4, "#000000", "outline", 1)):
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
