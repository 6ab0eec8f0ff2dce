# Scan flop swap
#
# STAGE_IN, STAGE_OUT: databases read and written
# SCAN_ENABLE: scan enable port
# SCAN_FROM, SCAN_TO: plain and scan flop masters (default DFFHQNx1 and SDFHx1, LVT)

import os
import sys

import odb


def log(message):
    print(f"scan_swap: {message}", flush=True)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
plain_name = os.environ.get("SCAN_FROM", "DFFHQNx1_ASAP7_75t_L")
scan_name = os.environ.get("SCAN_TO", "SDFHx1_ASAP7_75t_L")
scan = db.findMaster(scan_name)
if scan is None:
    sys.exit(f"scan_swap: no master {scan_name}")

enable_port = block.findBTerm(os.environ["SCAN_ENABLE"])
if enable_port is None:
    sys.exit(f"scan_swap: no port {os.environ['SCAN_ENABLE']}")
enable = enable_port.getNet()
if enable is None:
    enable = odb.dbNet.create(block, os.environ["SCAN_ENABLE"])
    enable_port.connect(enable)

# Any other flop would stay off the chains, so stop on one.
others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                 if inst.getMaster().isSequential() and inst.getMaster().getName() != plain_name
                 and not inst.getMaster().getName().startswith("ICG")
                 and not inst.getMaster().isBlock()})
if others:
    sys.exit(f"scan_swap: flops that have no scan twin here: {' '.join(others)}")

# Replace every plain flop by its scan twin under the same name (odb's swapMaster
# refuses masters with other pins). SI joins the scan enable net until the chains
# are stitched, which holds it at 0 in func without a tie cell for every flop.
swapped = 0
for inst in [inst for inst in block.getInsts() if inst.getMaster().getName() == plain_name]:
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    x, y = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst.destroy(inst)
    twin = odb.dbInst.create(block, scan, name)
    twin.setLocation(x, y)
    twin.setOrient(orient)
    twin.setPlacementStatus(status)
    for pin, net in nets.items():
        if net is not None:
            twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(enable)
    twin.findITerm("SI").connect(enable)
    swapped += 1
log(f"{swapped} flops now {scan_name}")

odb.write_db(db, os.environ["STAGE_OUT"])
