# Top scan chain stitch

import os
import re
import sys

import odb

# Chains 0 to 15 run through the tiles and are left alone
CORE_CHAINS = (16, 17)
REGISTER_CHAIN = 18
STRIP_UM = 3.0
FIRST_STAGE = re.compile(r"stage1")


def log(message):
    print(f"scan_stitch: {message}", flush=True)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def clock_port(inst):
    """Clock port behind a flop's CLK, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|CKINV|INV|HB)", master):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm


def snake(flops):
    """Order flops up and down through an even number of vertical strips,
    west to east, so that the chain starts and ends at the south edge."""
    low = min(centre(inst)[0] for inst in flops)
    high = max(centre(inst)[0] for inst in flops) + 1
    strips = max(2, 2 * round((high - low) / (STRIP_UM * dbu) / 2))
    columns = [[] for _ in range(strips)]
    for inst in flops:
        columns[min(strips - 1, (centre(inst)[0] - low) * strips // (high - low))].append(inst)
    ordered = []
    for number, column in enumerate(columns):
        column.sort(key=lambda inst: centre(inst)[1], reverse=bool(number % 2))
        ordered.extend(column)
    for last in range(len(ordered) - 1, -1, -1):
        if not FIRST_STAGE.search(ordered[last].getName()):
            ordered.append(ordered.pop(last))
            break
    return ordered, strips


def supply(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.connect(block.findNet("VDD"))
        elif iterm.getSigType() == "GROUND":
            iterm.connect(block.findNet("VSS"))


def stitch(chain, ordered):
    """Join SI to the previous QN from scan_in to a buffer on scan_out."""
    first = port(f"scan_in[{chain}]")
    previous = first.getNet()
    if previous is None:
        previous = odb.dbNet.create(block, first.getName())
        first.connect(previous)
    length = 0
    for index, inst in enumerate(ordered):
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        qn = inst.findITerm("QN")
        previous = qn.getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"{inst.getName()}_scan")
            qn.connect(previous)
        if index:
            (x0, y0), (x1, y1) = centre(ordered[index - 1]), centre(inst)
            length += abs(x1 - x0) + abs(y1 - y0)

    # Replace the RTL's tie on scan_out with a buffer from the last flop, so
    # that the port load stays off the flop's functional net.
    last = port(f"scan_out[{chain}]")
    old = last.getNet()
    if old is not None:
        last.disconnect()
        if not old.getITerms() or all(iterm.isOutputSignal() for iterm in old.getITerms()):
            for iterm in list(old.getITerms()):
                iterm.disconnect()
            odb.dbNet.destroy(old)
    tail = odb.dbInst.create(block, buffer_master, f"scan_out_buffer_{chain}")
    tail.setLocation(*ordered[-1].getLocation())
    tail.setPlacementStatus("PLACED")
    tail.findITerm("A").connect(previous)
    net = odb.dbNet.create(block, f"scan_out_{chain}")
    last.connect(net)
    tail.findITerm("Y").connect(net)
    supply(tail)
    return length


# Sort the top's scan flops by clock domain
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {"clk": [], "reg_clk": []}
for inst in flops:
    if not inst.isPlaced():
        sys.exit(f"scan_stitch: {inst.getName()} is not placed")
    clock = clock_port(inst)
    if clock not in domains:
        sys.exit(f"scan_stitch: {inst.getName()} is clocked from {clock}, not clk or reg_clk")
    domains[clock].append(inst)
log(f"{len(domains['clk'])} flops on clk, {len(domains['reg_clk'])} on reg_clk")

# Split the clk flops at their median x: chain 16 west, chain 17 east
core = sorted(domains["clk"], key=centre)
half = len(core) // 2
parts = {CORE_CHAINS[0]: core[:half], CORE_CHAINS[1]: core[half:],
         REGISTER_CHAIN: domains["reg_clk"]}

report = []
for chain, part in parts.items():
    if not part:
        sys.exit(f"scan_stitch: chain {chain} has no flops")
    ordered, strips = snake(part)
    length = stitch(chain, ordered)
    line = (f"chain {chain}: {len(ordered)} flops, {strips} strips, {length / dbu:.0f} um flop to flop, "
            f"{ordered[0].getName()} to {ordered[-1].getName()}")
    log(line)
    report.append(line)

# Drop tie cells left without a load
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if all(len(net.getITerms()) == 1 and not net.getBTerms() for net in outputs):
        log(f"removed unused {inst.getName()}")
        odb.dbInst.destroy(inst)
        for net in outputs:
            odb.dbNet.destroy(net)

# Check that every flop left the scan enable net
left = [inst.getName() for inst in flops
        if inst.findITerm("SI").getNet().getId() == inst.findITerm("SE").getNet().getId()]
if left:
    sys.exit(f"scan_stitch: {len(left)} flops left off the chains, first {left[0]}")

with open(os.environ["SCAN_REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")
odb.write_db(db, os.environ["STAGE_OUT"])
log(f"wrote {os.environ['STAGE_OUT']}")
