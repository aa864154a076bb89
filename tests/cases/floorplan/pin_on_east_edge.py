# ============================================================================
# pin_on_east_edge.py   Bad case: a tap pin moved to the east edge
# ============================================================================

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
die = block.getDieArea()
pin = block.findBTerm("tap_data[0]").getBPins()[0]
shape = pin.getBoxes()[0]
layer = shape.getTechLayer()
width = shape.xMax() - shape.xMin()
height = shape.yMax() - shape.yMin()
odb.dbBPin.destroy(pin)
moved = odb.dbBPin.create(block.findBTerm("tap_data[0]"))
odb.dbBox.create(moved, layer, die.xMax() - width, shape.yMin(), die.xMax(), shape.yMin() + height)
moved.setPlacementStatus("PLACED")
odb.write_db(db, os.environ["OUT"])
