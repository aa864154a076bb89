# ============================================================================
# turned_macro.py   Bad case: a line-array half turned to R90
# ============================================================================

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
line = next(i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x64")
line.setPlacementStatus("PLACED")
line.setOrient("R90")
line.setPlacementStatus("FIRM")
odb.write_db(db, os.environ["OUT"])
