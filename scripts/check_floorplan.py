# Floorplan and scan target check

import argparse
import os
import re
import sys

import odb

GRID = 0.192
TILE_UTILIZATION_PCT = 58.0
TOP_UTILIZATION_PCT = 52.0
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 25.0
TILES = 8
TILE_ORIGIN_Y = 5.376
CORRIDOR_HEIGHT = 5.376
TOP_LAYER = {"tile": "M6", "top": "M7"}
SUPPLY_TOP_LAYER = {"tile": "M6", "top": "M9"}
TILE_CHAINS = 2
TOP_CHAINS = {16: "clk", 17: "clk", 18: "reg_clk"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["tile", "top"], required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--top-layer", required=True, help="the flow's highest signal routing layer")
parser.add_argument("--supply-layer", required=True, help="the flow's highest supply layer")
parser.add_argument("--tile-origin-x", type=float, default=63.36, help="the flow's west edge of tile 0 (um)")
args = parser.parse_args(sys.argv[1:] if "--" not in sys.argv else sys.argv[sys.argv.index("--") + 1:])

failures = []


def check(name, passed, detail):
    print(f"{'pass' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def um(value):
    return value / dbu


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-3


db = odb.dbDatabase.create()
if not os.path.isfile(args.odb):
    print(f"check_floorplan: no database {args.odb}", flush=True)
    os._exit(2)
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = um(die.xMax() - die.xMin()), um(die.yMax() - die.yMin())
print(f"check_floorplan: {args.level} {args.odb}, die {width:.3f} x {height:.3f} um", flush=True)

# flow settings
check("routing_layer", args.top_layer == TOP_LAYER[args.level],
      f"flow routes signals up to {args.top_layer}, target {TOP_LAYER[args.level]}")
check("supply_layer", args.supply_layer == SUPPLY_TOP_LAYER[args.level],
      f"flow's supply grid tops at {args.supply_layer}, target {SUPPLY_TOP_LAYER[args.level]}")

# pins by edge and layer
pins = {}
for bterm in block.getBTerms():
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not boxes:
        check(f"pin/{bterm.getName()}", False, "port has no pin shape")
        continue
    pins[bterm.getName()] = boxes[0]


def edge_of(box):
    sides = {"west": um(box.xMin() - die.xMin()), "east": um(die.xMax() - box.xMax()),
             "south": um(box.yMin() - die.yMin()), "north": um(die.yMax() - box.yMax())}
    return min(sides, key=sides.get)


def expected_edge(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if args.level == "tile":
        if base == "dac_code":
            return "north"
        if base in ("clk", "scan_en", "scan_in", "scan_out"):
            return "south"
        if base.startswith("west_"):
            return "west"
        if base.startswith("east_"):
            return "east"
        return None
    return "north" if base == "dac_code" else "west"


wrong_edge = [f"{name} on {edge_of(box)}" for name, box in pins.items() if edge_of(box) != expected_edge(name)]
check("pin_sides", not wrong_edge, f"{len(pins)} signal pins, {len(wrong_edge)} off their edge {wrong_edge[:5]}")
high = [name for name, box in pins.items()
        if LAYER_ORDER.index(box.getTechLayer().getName()) > LAYER_ORDER.index(TOP_LAYER[args.level])]
check("pin_layers", not high, f"{len(high)} pins above {TOP_LAYER[args.level]} {high[:5]}")


def centre_y(box):
    return um((box.yMin() + box.yMax()) // 2 - die.yMin())


def centre_x(box):
    return um((box.xMin() + box.xMax()) // 2 - die.xMin())


# tile: pairs that a channel joins sit at one offset on the shared grid
if args.level == "tile":
    pairs = [("east_sym_out", "west_sym_in"), ("east_prev_out", "west_prev_in"),
             ("west_next_out", "east_next_in"), ("east_coef_out", "west_coef_in"), ("east_rst_out", "west_rst_in")]
    misaligned, off_grid, count = [], [], 0
    for out_name, in_name in pairs:
        for name, box in pins.items():
            match = re.fullmatch(re.escape(out_name) + r"(\[\d+\])?", name)
            if not match:
                continue
            partner = in_name + (match.group(1) or "")
            if partner not in pins:
                misaligned.append(f"{name} has no {partner}")
                continue
            count += 1
            y_out, y_in = centre_y(box), centre_y(pins[partner])
            if abs(y_out - y_in) > 0.0005 or box.getTechLayer() != pins[partner].getTechLayer():
                misaligned.append(f"{name} {y_out:.3f} {partner} {y_in:.3f}")
            if not on_grid(y_out - {"M4": 0.012, "M6": 0.016}.get(box.getTechLayer().getName(), 0.0)):
                off_grid.append(name)
    check("pin_pairs", count > 0 and not misaligned, f"{count} pairs, {len(misaligned)} misaligned {misaligned[:4]}")
    check("pin_grid", not off_grid, f"{len(off_grid)} paired pins off the {GRID} um track grid {off_grid[:4]}")
    layers = {name: box.getTechLayer().getName() for name, box in pins.items()}
    wrong = [name for name in pins if name.startswith("dac_code") and layers[name] != "M5"]
    wrong += [name for name in pins if (name.startswith("east_next_in") or re.fullmatch(r"east_sym_out\[11[2-8]\]", name))
              and layers[name] != "M6"]
    check("pin_layer_plan", not wrong, f"dac_code on M5, tail and east_next_in on M6; {len(wrong)} wrong {wrong[:4]}")

# placement, utilization and keep-outs
core = block.getCoreArea()
instances = list(block.getInsts())
unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
check("placed", not unplaced, f"{len(instances)} instances, {len(unplaced)} unplaced {unplaced[:3]}")


def area(inst):
    box = inst.getBBox()
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


# Fill and decap cells of a routed level take the free space, so they are left out.
def is_fill(inst):
    return re.match(r"(FILLER|DECAP)", inst.getMaster().getName()) is not None


instances = [inst for inst in instances if not is_fill(inst)]

# SLVT share of the logic cells
logic = [inst for inst in instances
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_SL")]
slvt_pct = 100.0 * len(slvt) / max(1, len(logic))
check("slvt_share", slvt_pct <= SLVT_MAX_PCT,
      f"{len(slvt)} of {len(logic)} cells SLVT ({slvt_pct:.1f}%), at most {SLVT_MAX_PCT}%")


if args.level == "tile":
    cell_area = sum(area(inst) for inst in instances)
    core_area = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin())
    utilization = 100.0 * cell_area / core_area
    check("utilization", utilization <= TILE_UTILIZATION_PCT,
          f"{utilization:.1f}% of the core ({cell_area:.0f} um2), target at most {TILE_UTILIZATION_PCT}%")
else:
    tiles = sorted((inst for inst in instances if inst.getMaster().getName() == "dpd_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in tiles]
    check("tiles", names == [f"u_tile{k}" for k in range(TILES)], f"tiles west to east {names}")
    origins = [(um(inst.getBBox().xMin()), um(inst.getBBox().yMin())) for inst in tiles]
    pitches = {round(origins[k + 1][0] - origins[k][0], 3) for k in range(len(origins) - 1)}
    check("tile_origins", bool(origins) and origins[0] == (args.tile_origin_x, TILE_ORIGIN_Y) and len(pitches) == 1
          and all(on_grid(x) and on_grid(y) and y == TILE_ORIGIN_Y for x, y in origins),
          f"first {origins[:1]}, pitch {sorted(pitches)} um, all on the {GRID} um grid")
    orientations = {str(inst.getOrient()) for inst in tiles}
    check("tile_orientation", orientations == {"R0"}, f"{orientations}")
    rams = [inst for inst in instances if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fakeram")]
    region_east = origins[0][0] if origins else 0.0
    bad_rams = [f"{inst.getName()} {inst.getOrient()}" for inst in rams
                if str(inst.getOrient()) != "MY" or um(inst.getBBox().xMax()) > region_east
                or um(inst.getBBox().yMin()) < CORRIDOR_HEIGHT]
    check("sram_orientation", len(rams) == 4 and not bad_rams,
          f"{len(rams)} SRAMs mirrored to face the logic, in the west region; wrong {bad_rams}")
    gaps = [round(um(tiles[k + 1].getBBox().xMin() - tiles[k].getBBox().xMax()), 3) for k in range(len(tiles) - 1)]
    east = round(width - um(tiles[-1].getBBox().xMax()), 3) if tiles else 0.0
    check("channels", bool(gaps) and max(gaps) <= CHANNEL_MAX_UM and east <= CHANNEL_MAX_UM,
          f"tile channels {sorted(set(gaps))} um, east channel {east} um, at most {CHANNEL_MAX_UM}")
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]
    region_x = region_east - (gaps[0] if gaps else 0.0)
    stray = [inst.getName() for inst in cells
             if um(inst.getBBox().xMax()) > region_x + 1e-3 or um(inst.getBBox().yMin()) < CORRIDOR_HEIGHT - 1e-3]
    # Repeaters and clock buffers may stand in the corridor and channels, logic never.
    logic_stray = [name for name in stray
                   if not re.match(r"(TAP|BUF|HB|INV|DECAP|FILL)", block.findInst(name).getMaster().getName())]
    check("keep_outs", not logic_stray,
          f"{len(stray)} taps, repeaters and clock buffers outside the west region, "
          f"{len(logic_stray)} logic cells {logic_stray[:4]}")
    region_area = region_x * (height - CORRIDOR_HEIGHT)
    used = sum(area(inst) for inst in cells if inst.getName() not in stray) + sum(area(inst) for inst in rams)
    corridor = sum(area(inst) for inst in cells if um(inst.getBBox().yMin()) < CORRIDOR_HEIGHT - 1e-3)
    # The strip above the tiles holds the DAC port buffers and is reported apart.
    strip_y = max((um(inst.getBBox().yMax()) for inst in tiles), default=height)
    strip_area = (width - region_x) * (height - strip_y)
    strip = [inst for inst in cells
             if um(inst.getBBox().yMin()) >= strip_y - 1e-3 and um(inst.getBBox().xMin()) >= region_x - 1e-3]
    strip_pct = 100.0 * sum(area(inst) for inst in strip) / strip_area if strip_area > 0 else 0.0
    utilization = 100.0 * used / region_area
    check("utilization", utilization <= TOP_UTILIZATION_PCT,
          f"west region {utilization:.1f}% ({used:.0f} of {region_area:.0f} um2, SRAMs included), "
          f"target at most {TOP_UTILIZATION_PCT}%; corridor {100.0 * corridor / (width * CORRIDOR_HEIGHT):.1f}%; "
          f"north strip {strip_pct:.1f}% ({len(strip)} cells)")
    tile_pins = {}
    for inst in tiles:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("dac_code"):
                net = iterm.getNet()
                if net:
                    tile_pins[net.getName()] = iterm
    def tile_pin_of(net):
        return next((term for term in net.getITerms() if term.getInst().getMaster().getName() == "dpd_tile"), None)

    unaligned = []
    buffer_offsets = []
    for name, box in pins.items():
        if not name.startswith("dac_code"):
            continue
        if box.getTechLayer().getName() != "M5":
            unaligned.append(f"{name} on {box.getTechLayer().getName()}")
            continue
        net = block.findBTerm(name).getNet()
        iterm = tile_pin_of(net) if net else None
        # Follow the port buffer in the north strip back to the tile pin.
        buffer = next((term.getInst() for term in net.getITerms()
                       if term.isOutputSignal() and term.getInst().getMaster().getName().startswith("BUF")),
                      None) if net and iterm is None else None
        if buffer is not None and buffer.findITerm("A").getNet() is not None:
            iterm = tile_pin_of(buffer.findITerm("A").getNet())
        if iterm is None:
            unaligned.append(f"{name} reaches no tile")
            continue
        pin_box = iterm.getBBox()
        xs = [(pin_box.xMin() + pin_box.xMax()) // 2 - die.xMin()]
        if not xs or abs(um(xs[0]) - centre_x(box)) > 0.0005:
            unaligned.append(f"{name} at {centre_x(box):.3f}, tile pin {um(xs[0]) if xs else None}")
        if buffer is not None:
            buffer_box = buffer.getBBox()
            buffer_offsets.append(abs(um((buffer_box.xMin() + buffer_box.xMax()) // 2 - die.xMin()) - um(xs[0])))
    check("dac_pins", not unaligned,
          f"dac_code ports on M5 straight above their tile pins; {len(unaligned)} not {unaligned[:3]}; "
          f"{len(buffer_offsets)} through a port buffer, largest x offset {max(buffer_offsets, default=0.0):.3f} um")

# scan chains
scan_flops = {inst.getName() for inst in instances if inst.getMaster().getName().startswith("SDF")}
plain_flops = [inst.getName() for inst in instances
               if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
check("scan_flops", bool(scan_flops) and not plain_flops,
      f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan {plain_flops[:3]}")

def reach(net, depth=0):
    """Scan inputs, tile chain inputs and output ports that a net reaches, through buffers."""
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        master = term.getInst().getMaster().getName()
        if term.getMTerm().getName() == "SI":
            found.append(("flop", term))
        elif master == "dpd_tile" and term.getMTerm().getName().startswith("scan_in"):
            found.append(("tile", term))
        elif re.match(r"(BUF|HB)", master) and depth < 32:
            found += reach(term.getInst().findITerm("Y").getNet(), depth + 1)
    return found


chains = {}
for name in pins:
    match = re.fullmatch(r"scan_in\[(\d+)\]", name)
    if not match:
        continue
    index = int(match.group(1))
    net = block.findBTerm(name).getNet()
    visited, end = [], None
    while net is not None and end is None:
        hops = reach(net)
        if len(hops) != 1:
            break
        kind, target = hops[0]
        if kind == "port":
            end = target
        elif kind == "tile":
            visited.append(f"{target.getInst().getName()}/{target.getMTerm().getName()}")
            net = target.getInst().findITerm(target.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
        else:
            inst = target.getInst()
            if inst.getName() in visited:
                break
            visited.append(inst.getName())
            net = (inst.findITerm("QN") or inst.findITerm("Q")).getNet()
    chains[index] = (visited, end)

expected = TILE_CHAINS if args.level == "tile" else TILES * TILE_CHAINS + len(TOP_CHAINS)
complete = [index for index, (visited, end) in chains.items() if end == f"scan_out[{index}]" and visited]
check("chains", sorted(complete) == list(range(expected)),
      f"{len(complete)} of {expected} chains run from scan_in to scan_out; lengths "
      f"{[len(chains[index][0]) for index in sorted(chains)]}")
in_chains = [name for visited, _ in chains.values() for name in visited if name in scan_flops]
missing = scan_flops - set(in_chains)
check("chain_membership", not missing and len(in_chains) == len(set(in_chains)),
      f"{len(set(in_chains))} of {len(scan_flops)} scan flops on a chain, {len(in_chains) - len(set(in_chains))} twice")

if args.level == "top":
    def clock_root(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(20):
            if net is None:
                return None
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                return ports[0]
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            if driver is None:
                return None
            source = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
            net = source.getNet() if source else None
        return None

    mixed = []
    for index, domain in TOP_CHAINS.items():
        visited = chains.get(index, ([], None))[0]
        roots = {clock_root(block.findInst(name)) for name in visited}
        if roots != {domain}:
            mixed.append(f"chain {index}: {sorted(map(str, roots))}")
    check("chain_domains", not mixed, f"top chains 16 and 17 on clk, 18 on reg_clk; wrong {mixed}")

print(f"check_floorplan: {len(failures)} failed {failures}" if failures else "check_floorplan: all passed", flush=True)
# Leave through os._exit, because OpenROAD's Python turns SystemExit into a failure.
sys.stdout.flush()
os._exit(1 if failures else 0)
