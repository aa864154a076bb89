# ============================================================================
# mostly_slvt.py   Bad case: every other cell swapped to SLVT
# ============================================================================

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["IN"])
block = db.getChip().getBlock()
library = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

swapped = 0
for index, inst in enumerate(block.getInsts()):
    name = inst.getMaster().getName()
    base, _, flavour = name.rpartition("_")
    if index % 2 or flavour not in ("L", "R"):
        continue
    twin = library.get(base + "_SL")
    if twin is not None:
        inst.swapMaster(twin)
        swapped += 1
print(f"mostly_slvt: {swapped} cells swapped")
odb.write_db(db, os.environ["OUT"])
