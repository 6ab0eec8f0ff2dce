# Tile database with one DAC code pin off its buffer
#
# Writes a copy of a routed tile in which dac_code[0] also meets an AND2
# gate, a bad input on which scripts/check_port_buffers.py must fail.

import os
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# add a gate on the pin's net
net = block.findBTerm("dac_code[0]").getNet()
master = database.findMaster("AND2x2_ASAP7_75t_L")
gate = odb.dbInst_create(block, master, "unbuffered_gate")
gate.findITerm("A").connect(net)
odb.write_db(database, target)
print(f"unbuffered_tile: wrote {target}", flush=True)
os._exit(0)
