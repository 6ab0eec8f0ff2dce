# Tile pin order

import os
import re
import sys

import odb

GRID = 0.192
MARGIN = 1.0
DEPTH = 0.192
# track offsets of the platform's make_tracks
TRACK_OFFSET = {"M4": 0.012, "M5": 0.012, "M6": 0.016}
WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}


def log(message):
    print(f"pin_order: {message}", flush=True)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
width = float(os.environ["TILE_WIDTH"])
height = float(os.environ["TILE_HEIGHT"])


def bus(name):
    """Bits of a port bus, lowest first, found in the netlist."""
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if match:
            found[int(match.group(1) or 0)] = bterm
    if not found:
        sys.exit(f"pin_order: no port {name}")
    return [found[index] for index in sorted(found)]


def strap_bands(setting, extent):
    """Intervals covered by a VDD and VSS strap pair, widened by one spacing."""
    strap_width, spacing, pitch, offset = (float(value) for value in setting.split())
    pair = 2 * strap_width + spacing
    bands = []
    start = offset
    while start < extent:
        bands.append((start - spacing, start + pair + spacing))
        start += pitch
    return bands


BANDS = {
    "M5": strap_bands(os.environ["TILE_M5_STRAP"], width),
    "M6": strap_bands(os.environ["TILE_M6_STRAP"], height),
}


def centre(layer, index):
    return index * GRID + TRACK_OFFSET[layer]


def free(layer, index):
    position = centre(layer, index)
    half = WIDTH[layer] / 2
    return all(position + half <= low or position - half >= high for low, high in BANDS.get(layer, []))


def place(bterm, layer_name, edge, position):
    layer = tech.findLayer(layer_name)
    half = round(WIDTH[layer_name] / 2 * dbu)
    depth = round(DEPTH * dbu)
    at = round(position * dbu)
    right = round(width * dbu)
    top = round(height * dbu)
    box = {
        "west": (0, at - half, depth, at + half),
        "east": (right - depth, at - half, right, at + half),
        "south": (at - half, 0, at + half, depth),
        "north": (at - half, top - depth, at + half, top),
    }[edge]
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


# West and east pins, north to south. Every row holds one channel pair at one
# height, so each tile-to-tile net crosses its channel straight. The bundles
# that the lanes read come first, near the lanes' code outputs, then the slots
# in order, and the coefficient chain and reset towards the south.
west_sym = bus("west_sym_in")
east_sym = bus("east_sym_out")
west_prev = bus("west_prev_in")
east_prev = bus("east_prev_out")
west_next = bus("west_next_out")
east_next = bus("east_next_in")
west_coef = bus("west_coef_in")
east_coef = bus("east_coef_out")
tail_base = len(west_sym) - len(east_next)

# The tail and east_next_in alternate on M6, because the top ties them together
# beside the last tile.
groups = [
    [row for bit in range(len(east_next))
     for row in (("M6", west_sym[tail_base + bit], east_sym[tail_base + bit]),
                 ("M6", west_next[bit], east_next[bit]))],
    [("M4", west, east) for west, east in zip(west_prev, east_prev)],
    [("M4", west_sym[bit], east_sym[bit]) for bit in range(tail_base)],
    [("M4", west, east) for west, east in zip(west_coef, east_coef)],
    [("M4", bus("west_rst_in")[0], bus("east_rst_out")[0])],
]
rows = sum(len(group) for group in groups)
first = int((height - MARGIN) / GRID)
last = int(MARGIN / GRID) + 1


def lay_out(step, gap):
    """Grid index of every row walking south, or None if the edge is too short."""
    placed = []
    index = first
    for number, group in enumerate(groups):
        if number:
            index -= gap
        for layer, west, east in group:
            while not free(layer, index):
                index -= 1
            placed.append((index, layer, west, east))
            index -= step
    return placed if placed[-1][0] >= last else None


step = max(1, (first - last) // (rows + len(groups)))
layout = None
while layout is None and step >= 1:
    gap = (first - last - step * rows) // (len(groups) - 1)
    while layout is None and gap >= step:
        layout = lay_out(step, gap)
        if layout is None:
            gap -= 1
    if layout is None:
        step -= 1
if layout is None:
    sys.exit("pin_order: west and east pins do not fit the edge")
for index, layer, west, east in layout:
    position = centre(layer, index)
    place(west, layer, "west", position)
    place(east, layer, "east", position)
log(f"west and east: {rows} rows, {step * GRID:.3f} um pitch, {gap * GRID:.3f} um between groups")

# North pins on M5: code i above lane i, lane 0 at the west.
codes = bus("dac_code")
code_width = 8
lanes = len(codes) // code_width
code_step = 3
for lane in range(lanes):
    middle = (lane + 0.5) * width / lanes
    index = round((middle - TRACK_OFFSET["M5"]) / GRID) - (code_width - 1) * code_step // 2
    for bit in range(code_width):
        while not free("M5", index):
            index += 1
        place(codes[lane * code_width + bit], "M5", "north", centre("M5", index))
        index += code_step
log(f"north: {len(codes)} code pins in {lanes} groups")

# South pins on M5. Chain 0 serves the west half and chain 1 the east half, each
# from its scan_in to its scan_out, and the clock enters in the middle.
south = [
    (0.08, bus("scan_in")[0]),
    (0.44, bus("scan_out")[0]),
    (0.48, bus("scan_en")[0]),
    (0.50, bus("clk")[0]),
    (0.56, bus("scan_in")[1]),
    (0.92, bus("scan_out")[1]),
]
used = set()
for fraction, bterm in south:
    index = round((fraction * width - TRACK_OFFSET["M5"]) / GRID)
    while not free("M5", index) or index in used:
        index += 1
    used.add(index)
    place(bterm, "M5", "south", centre("M5", index))
log(f"south: {len(south)} pins")

# check that every port has a pin
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"pin_order: ports without a pin: {' '.join(unplaced)}")

odb.write_db(db, os.environ["STAGE_OUT"])
log(f"wrote {os.environ['STAGE_OUT']}")
