# ============================================================================
# wire_above_top.py   Bad case: a signal wire on M7 in the slice
# ============================================================================

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
net = block.findBTerm("tap_valid").getNet()
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(db.getTech().findLayer("M7"), "ROUTED")
encoder.addPoint(10000, 10000)
encoder.addPoint(10000, 20000)
encoder.end()
odb.write_db(db, os.environ["OUT"])
