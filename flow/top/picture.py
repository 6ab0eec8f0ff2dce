# Top placement picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing order and colour of each class of instance
CLASSES = [
    ("tile", "#c8d7e6"),
    ("sram", "#e6c88c"),
    ("tap", "#b4b4b4"),
    ("logic", "#3c78b4"),
    ("flop", "#d23c3c"),
    ("buffer", "#3cb464"),
]


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def classify(master):
    if master == "dpd_tile":
        return "tile"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: picture.py DEF PNG LEF...")
    def_file, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = macro_sizes(lefs)
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.findall(
        r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not components:
        sys.exit(f"picture: no placed components in {def_file}")

    # Draw every instance as a box on the layer of its class
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {name: layout.layer(number + 1, 0) for number, (name, _) in enumerate(CLASSES)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))
    missing = set()
    for _, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        top.shapes(layers[classify(master)]).insert(db.DBox(left, bottom, left + width, bottom + height))
    if missing:
        sys.exit(f"picture: no LEF size for {' '.join(sorted(missing))}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, colour in CLASSES + [("outline", "#000000")]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{CLASSES.index((name, colour)) + 1 if name != 'outline' else 100}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if name != "outline" else 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Whole die, then the top region
    view.zoom_fit()
    view.save_image(png, 3000, 840)
    view.zoom_box(db.DBox(-2, -2, 62, 125))
    region = png.replace(".png", "_region.png")
    view.save_image(region, 1040, 1960)
    print(f"picture: wrote {png} and {region} ({len(components)} instances)")


if __name__ == "__main__":
    main()
