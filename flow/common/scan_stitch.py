# Scan chain stitch by location
#
# STAGE_IN, STAGE_OUT: placed databases read and written
# SCAN_IN, SCAN_OUT: port buses of the chain ends, one bit per chain
# SCAN_MASTER: scan flop master prefix (default SDFH)
# SCAN_FIRST_STAGE: regular expression for synchronizer first stages, which never end a chain (default stage1)
# SCAN_BUFFER: buffer between the last flop and its scan_out port (default BUFx2_ASAP7_75t_L)
# SCAN_STRIP_UM: target width of the strips that a chain snakes through (default 3)
# SCAN_REPORT: text report of the chains
#
# Every flop goes on one of the chains, so the level must have one clock domain.

import os
import re
import sys

import odb


def log(message):
    print(f"scan_stitch: {message}", flush=True)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
master_prefix = os.environ.get("SCAN_MASTER", "SDFH")
first_stage = re.compile(os.environ.get("SCAN_FIRST_STAGE", "stage1"))
buffer_master = db.findMaster(os.environ.get("SCAN_BUFFER", "BUFx2_ASAP7_75t_L"))
strip = float(os.environ.get("SCAN_STRIP_UM", "3")) * dbu


def bus(name):
    found = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if match:
            found[int(match.group(1))] = bterm
    if not found:
        sys.exit(f"scan_stitch: no port bus {name}")
    return [found[index] for index in sorted(found)]


def pin_x(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def output_net(inst):
    iterm = inst.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan")
        iterm.connect(net)
    return net


scan_in = bus(os.environ["SCAN_IN"])
scan_out = bus(os.environ["SCAN_OUT"])
chains = len(scan_in)
if len(scan_out) != chains:
    sys.exit("scan_stitch: scan_in and scan_out differ in width")

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(master_prefix)]
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    sys.exit(f"scan_stitch: {len(unplaced)} flops are not placed, first {unplaced[0]}")

# Split the flops by x into equal parts, one per chain, in the order of the
# chains' pins along the edge.
flops.sort(key=lambda inst: centre(inst))
order = sorted(range(chains), key=lambda chain: pin_x(scan_in[chain]) + pin_x(scan_out[chain]))
report = []
for rank, chain in enumerate(order):
    part = flops[rank * len(flops) // chains:(rank + 1) * len(flops) // chains]
    low = min(centre(inst)[0] for inst in part)
    high = max(centre(inst)[0] for inst in part) + 1

    # Snake up and down through an even number of strips, so that the chain
    # starts and ends at the edge of its scan pins.
    strips = max(2, 2 * round((high - low) / strip / 2))
    columns = [[] for _ in range(strips)]
    for inst in part:
        columns[min(strips - 1, (centre(inst)[0] - low) * strips // (high - low))].append(inst)
    if pin_x(scan_in[chain]) > pin_x(scan_out[chain]):
        columns.reverse()
    ordered = []
    for number, column in enumerate(columns):
        column.sort(key=lambda inst: centre(inst)[1], reverse=bool(number % 2))
        ordered.extend(column)

    # never end on a synchronizer's first stage
    for last in range(len(ordered) - 1, -1, -1):
        if not first_stage.search(ordered[last].getName()):
            ordered.append(ordered.pop(last))
            break

    # connect SI of each flop to the previous QN
    previous = scan_in[chain].getNet()
    if previous is None:
        previous = odb.dbNet.create(block, scan_in[chain].getName())
        scan_in[chain].connect(previous)
    length = 0
    for index, inst in enumerate(ordered):
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = output_net(inst)
        if index:
            (x0, y0), (x1, y1) = centre(ordered[index - 1]), centre(inst)
            length += abs(x1 - x0) + abs(y1 - y0)

    # Replace the RTL's tie on scan_out by a buffer from the last flop, which
    # keeps the port's load off that flop's functional net.
    port = scan_out[chain]
    old = port.getNet()
    if old is not None:
        port.disconnect()
        for iterm in list(old.getITerms()):
            if iterm.isOutputSignal():
                odb.dbInst.destroy(iterm.getInst())
        if not old.getITerms():
            odb.dbNet.destroy(old)
    tail = odb.dbInst.create(block, buffer_master, f"scan_out_buffer_{chain}")
    tail.setLocation(*ordered[-1].getLocation())
    tail.setPlacementStatus("PLACED")
    tail.findITerm("A").connect(previous)
    net = odb.dbNet.create(block, port.getName())
    port.connect(net)
    tail.findITerm("Y").connect(net)
    for iterm in tail.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(block.findNet("VDD"))
        elif iterm.getSigType() == "GROUND":
            iterm.connect(block.findNet("VSS"))

    line = (f"chain {chain}: {len(ordered)} flops, {strips} strips, "
            f"{length / dbu:.0f} um flop to flop, {ordered[0].getName()} to {ordered[-1].getName()}")
    log(line)
    report.append(line)

# drop tie cells and nets left without a load
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if all(len(net.getITerms()) == 1 and not net.getBTerms() for net in outputs):
        log(f"removed unused {inst.getName()}")
        odb.dbInst.destroy(inst)
        for net in outputs:
            odb.dbNet.destroy(net)

# check that no SI is left on the scan enable
left = [inst.getName() for inst in flops if inst.findITerm("SI").getNet().getId() == inst.findITerm("SE").getNet().getId()]
if left:
    sys.exit(f"scan_stitch: {len(left)} flops left off the chains, first {left[0]}")

with open(os.environ["SCAN_REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")
odb.write_db(db, os.environ["STAGE_OUT"])
