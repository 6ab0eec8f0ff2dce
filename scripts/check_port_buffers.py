# Port buffers through the hardened tiles

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--top-odb", required=True, help="routed top database")
parser.add_argument("--tile-odb", required=True, help="routed tile database")
parser.add_argument("--all-tile-ports", action="store_true",
                    help="also judge ports that have a buffer in the top")
args = parser.parse_args()

BUFFER = re.compile(r"(BUF|HB|INV)")


def stop(message):
    print(f"check_port_buffers: {message}", flush=True)
    os._exit(2)


def load(path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# read both levels
print(f"check_port_buffers: reading {args.top_odb} and {args.tile_odb}", flush=True)
top = load(args.top_odb)
tile = load(args.tile_odb)
if tile.getName() != "dpd_tile":
    stop(f"{args.tile_odb} holds {tile.getName()}, not dpd_tile")

# Find the top ports whose net joins a tile pin with no buffer of the top between
judged = []
for bterm in top.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    iterms = list(net.getITerms())
    tile_pins = [iterm for iterm in iterms if iterm.getInst().getMaster().getName() == "dpd_tile"]
    buffered = any(BUFFER.match(iterm.getInst().getMaster().getName()) for iterm in iterms)
    if tile_pins and (args.all_tile_ports or not buffered):
        judged.append((bterm.getName(), tile_pins[0].getMTerm().getName()))
if not judged:
    stop("no top port joins a tile pin without a buffer, so nothing was judged")

# In the tile, each such pin must meet buffers or inverters only
failures = {}
for port, pin in judged:
    tile_term = tile.findBTerm(pin)
    if tile_term is None or tile_term.getNet() is None:
        failures[port] = f"tile pin {pin} missing or unconnected"
        continue
    cells = [iterm.getInst().getMaster().getName() for iterm in tile_term.getNet().getITerms()]
    others = [cell for cell in cells if not BUFFER.match(cell)]
    if not cells or others:
        failures[port] = f"tile pin {pin} meets {sorted(set(others)) or 'nothing'}"

# report by bus
groups = {}
for port, pin in judged:
    key = re.sub(r"\[\d+\]", "[*]", port)
    total, bad = groups.get(key, (0, 0))
    groups[key] = (total + 1, bad + (port in failures))
for key, (total, bad) in sorted(groups.items()):
    print(f"check_port_buffers: {key:16s} {total:4d} ports through a tile pin, {bad} without a buffer in the tile",
          flush=True)
if failures:
    for port in sorted(failures)[:10]:
        print(f"check_port_buffers: FAIL {port}: {failures[port]}", flush=True)
    print(f"check_port_buffers: FAIL, {len(failures)} of {len(judged)} ports", flush=True)
    os._exit(1)
print(f"check_port_buffers: PASS, {len(judged)} ports meet a buffer inside the tile", flush=True)
os._exit(0)
