# Tile-to-tile pin alignment and net length

import argparse
import os
import sys

import odb

TILES = 8
TILE_MASTER = "dpd_tile"

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the top's routed database")
parser.add_argument("--tile-lef", required=True)
parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                       "lef", "asap7_tech_1x_201209.lef"))
parser.add_argument("--tracks", type=float, default=1.0, help="largest offset of a pair, in tracks of its layer")
parser.add_argument("--max-length", type=float, default=15.0, help="um of routed wire for each net")
parser.add_argument("--pins-only", action="store_true", help="leave routing out, for a placed database")
parser.add_argument("--report", required=True, help="TOML file for the figures")
args = parser.parse_args(sys.argv[1:] if "--" not in sys.argv else sys.argv[sys.argv.index("--") + 1:])


# Leave through os._exit, because openroad -python does not pass on sys.exit's code.
def finish(code):
    sys.stdout.flush()
    os._exit(code)


for path in (args.odb, args.tile_lef, args.tech_lef):
    if not os.path.isfile(path):
        print(f"check_alignment: missing {path}", flush=True)
        finish(2)

# read the top and the tile abstract
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
abstract_db = odb.dbDatabase.create()
odb.read_lef(abstract_db, args.tech_lef)
abstract = odb.read_lef(abstract_db, args.tile_lef).findMaster(TILE_MASTER)
used = db.findMaster(TILE_MASTER)
if abstract is None or used is None:
    print(f"check_alignment: no {TILE_MASTER} in {args.tile_lef if abstract is None else args.odb}", flush=True)
    finish(2)
print(f"check_alignment: {args.odb} with {args.tile_lef}", flush=True)
failures = []


def um(value):
    return value / dbu


# Compare the abstract that the top was built with against the tile LEF, in
# microns because the two databases may differ in units.
def outline(master, units):
    size = (round(master.getWidth() / units, 4), round(master.getHeight() / units, 4))
    pins = {}
    for mterm in master.getMTerms():
        pins[mterm.getName()] = sorted(
            (box.getTechLayer().getName(), *(round(value / units, 4) for value in
                                             (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
            for mpin in mterm.getMPins() for box in mpin.getGeometry())
    return size, pins


built_size, built = outline(used, dbu)
given_size, given = outline(abstract, abstract_db.getTech().getDbUnitsPerMicron())
differing = sorted(name for name in set(built) | set(given) if built.get(name) != given.get(name))
matched = not differing and built_size == given_size
print(f"{'pass' if matched else 'FAIL'} abstract: {given_size[0]} x {given_size[1]} um and {len(given)} pins in the LEF, "
      f"{len(differing)} pins differ from the database's {differing[:4]}", flush=True)
if not matched:
    failures.append("abstract")

# tiles west to east
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER),
               key=lambda inst: inst.getLocation()[0])
names = [inst.getName() for inst in tiles]
if names != [f"u_tile{k}" for k in range(TILES)]:
    print(f"FAIL tiles: west to east {names}", flush=True)
    finish(1)
for inst in tiles:
    x, y = inst.getLocation()
    print(f"  {inst.getName()} {inst.getOrient()} at ({um(x):.3f}, {um(y):.3f})", flush=True)


def pitch(layer):
    grid = block.findTrackGrid(layer)
    if grid and grid.getNumGridPatternsY():
        return grid.getGridPatternY(0)[2]
    return layer.getPitchY()


def centre_y(iterm):
    box = iterm.getBBox()
    return (box.yMin() + box.yMax()) / 2


def layer_of(iterm):
    return next(box.getTechLayer() for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry())


# Pair every east pin of tile k with the west pin of tile k+1 on its net,
# and tile 7's tail with its own east_next_in.
pairs = []
unpaired = []
for k, inst in enumerate(tiles):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm().getName()
        if not mterm.startswith("east_"):
            continue
        net = iterm.getNet()
        others = list(net.getITerms()) if net else []
        if k < TILES - 1:
            partners = [other for other in others
                        if other.getInst() == tiles[k + 1] and other.getMTerm().getName().startswith("west_")]
            if len(partners) != 1:
                unpaired.append(f"{inst.getName()}/{mterm}")
                continue
            pairs.append((f"tile{k}>tile{k + 1}", iterm, partners[0], net))
        elif mterm.startswith("east_sym_out"):
            partners = [other for other in others
                        if other.getInst() == inst and other.getMTerm().getName().startswith("east_next_in")]
            if partners:
                pairs.append(("tile7 tail", iterm, partners[0], net))

print(f"{'pass' if not unpaired else 'FAIL'} pairing: {len(pairs)} pairs, {len(unpaired)} east pins without "
      f"a partner on their net {unpaired[:4]}", flush=True)
if unpaired:
    failures.append("pairing")

# Tile 7's tail and east_next_in stand side by side on one edge, so that pair
# must be neighbours in the edge's pin order instead of level with each other.
east_edge = sorted((centre_y(iterm), iterm.getMTerm().getName()) for iterm in tiles[-1].getITerms()
                   if iterm.getMTerm().getName().startswith("east_")
                   and iterm.getBBox().xMax() == tiles[-1].getBBox().xMax())
order = [name for _, name in east_edge]

# judge each pair
rows = {}
listed = {}
for label, east, west, net in pairs:
    layer = layer_of(east)
    track = pitch(layer)
    offset = abs(centre_y(east) - centre_y(west))
    same_layer = layer == layer_of(west)
    if label == "tile7 tail":
        aligned = same_layer and abs(order.index(east.getMTerm().getName()) - order.index(west.getMTerm().getName())) == 1
    else:
        aligned = same_layer and offset <= args.tracks * track
    wire = net.getWire()
    routed = wire is not None and not wire.isGlobalWire()
    length = um(wire.getLength()) if routed else None
    short = routed and length < args.max_length
    row = rows.setdefault(label, {"pairs": 0, "misaligned": 0, "offset_tracks": 0.0, "layers": set(),
                                  "unrouted": 0, "long": 0, "longest_um": 0.0})
    row["pairs"] += 1
    row["layers"].add(layer.getName())
    row["offset_tracks"] = max(row["offset_tracks"], offset / track)
    if not aligned:
        row["misaligned"] += 1
        listed.setdefault("misaligned", []).append(
            f"{east.getInst().getName()}/{east.getMTerm().getName()} {west.getInst().getName()}/{west.getMTerm().getName()} "
            f"{um(offset):.3f} um")
    if not routed:
        row["unrouted"] += 1
    else:
        row["longest_um"] = max(row["longest_um"], length)
        if not short:
            row["long"] += 1
            listed.setdefault("long", []).append(f"{net.getName()} {length:.3f} um")

# print the table
print()
print(f"{'hop':14}{'pairs':>7}{'layers':>10}{'offset':>9}{'misaligned':>12}{'longest um':>12}{'unrouted':>10}"
      f"{'long':>6}  result")
for label, row in rows.items():
    missed = row["misaligned"] or (not args.pins_only and (row["unrouted"] or row["long"]))
    if missed:
        failures.append(label)
    longest = f"{row['longest_um']:.3f}" if row["pairs"] > row["unrouted"] else "n/a"
    print(f"{label:14}{row['pairs']:>7}{','.join(sorted(row['layers'])):>10}{row['offset_tracks']:>8.1f}t"
          f"{row['misaligned']:>12}{longest:>12}{row['unrouted']:>10}{row['long']:>6}  {'FAIL' if missed else 'pass'}")
for kind, items in listed.items():
    print(f"{kind}: {len(items)}, first {items[:4]}")
expected = (TILES - 1) * len([name for name in given if name.startswith("west_")]) + \
    len([name for name in given if name.startswith("east_next_in")])
if len(pairs) != expected:
    print(f"FAIL pair count: {len(pairs)}, the tile LEF gives {expected}")
    failures.append("pair_count")
if args.pins_only:
    print("routing: not checked (--pins-only)")

# write the figures
with open(args.report, "w") as handle:
    handle.write("# Written by scripts/check_alignment.py\n")
    handle.write(f'odb = "{args.odb}"\ntile_lef = "{args.tile_lef}"\n')
    handle.write(f"tracks = {args.tracks}\nmax_length_um = {args.max_length}\n")
    handle.write(f'routing = "{"not checked" if args.pins_only else "checked"}"\n')
    handle.write(f"pairs = {len(pairs)}\n")
    handle.write(f'result = "{"fail" if failures else "pass"}"\n')
    handle.write("failures = [" + ", ".join(f'"{name}"' for name in failures) + "]\n")
    for label, row in rows.items():
        handle.write(f'\n[[hop]]\nname = "{label}"\npairs = {row["pairs"]}\nmisaligned = {row["misaligned"]}\n')
        handle.write(f'offset_tracks = {row["offset_tracks"]:.2f}\nunrouted = {row["unrouted"]}\nlong = {row["long"]}\n')
        if row["pairs"] > row["unrouted"]:
            handle.write(f'longest_um = {row["longest_um"]:.3f}\n')
print(f"check_alignment: wrote {args.report}")
print(f"check_alignment: {'FAIL ' + ', '.join(failures) if failures else 'pass'}")
finish(1 if failures else 0)
