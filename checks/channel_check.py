# ============================================================================
# channel_check.py   Channel width between partitions
# ============================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit checks/channel_check.py build/dcr_top/2_floorplan.odb
#   openroad -python -exit checks/channel_check.py --lef a.lef column.def

import argparse
import os
import sys

import odb

MAX_CHANNEL_UM = 12.0

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="database (.odb) or DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF")
parser.add_argument("--master", default="dcr_slice", help="partition master")
parser.add_argument("--max", type=float, default=MAX_CHANNEL_UM)
arguments = parser.parse_args(sys.argv[1:])


def fail(message):
    print(f"FAIL channel_check: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

for path in [arguments.layout] + arguments.lef:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

db = odb.dbDatabase.create()
if arguments.layout.endswith(".odb"):
    if odb.read_db(db, arguments.layout) is None:
        fail(f"cannot read {arguments.layout}")
else:
    if not arguments.lef:
        fail("a DEF needs its LEF files")
    for lef in arguments.lef:
        if odb.read_lef(db, lef) is None:
            fail(f"cannot read {lef}")
    if odb.read_def(db.getTech(), arguments.layout) is None:
        fail(f"cannot read {arguments.layout}")

chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{arguments.layout} holds no design")
scale = block.getDbUnitsPerMicron()

partitions = []
for inst in block.getInsts():
    if inst.getMaster().getName() != arguments.master:
        continue
    if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
        fail(f"partition {inst.getName()} is not placed")
    box = inst.getBBox()
    partitions.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if len(partitions) < 2:
    fail(f"found {len(partitions)} instances of {arguments.master}, a column needs two or more")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A channel is the gap from a partition to its nearest neighbour on one side
# among those that face it over some length.


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


errors = []
channels = []
for index, (name, x0, y0, x1, y1) in enumerate(partitions):
    north = None
    east = None
    for other in partitions[:index] + partitions[index + 1:]:
        other_name, a0, b0, a1, b1 = other
        if overlap(x0, x1, a0, a1) > 0 and overlap(y0, y1, b0, b1) > 0:
            if name < other_name:
                errors.append(f"{name} overlaps {other_name}")
            continue
        if overlap(x0, x1, a0, a1) > 0 and b0 >= y1:
            if north is None or b0 - y1 < north[1]:
                north = (other_name, b0 - y1)
        if overlap(y0, y1, b0, b1) > 0 and a0 >= x1:
            if east is None or a0 - x1 < east[1]:
                east = (other_name, a0 - x1)
    for neighbour in (north, east):
        if neighbour is None:
            continue
        width = neighbour[1] / scale
        channels.append((name, neighbour[0], width))
        if width > arguments.max:
            errors.append(f"channel {name} to {neighbour[0]} is {width:.3f} um wide,"
                          f" more than {arguments.max:.1f} um")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

for name, other, width in channels:
    print(f"channel {name:>12} {other:>12} {width:8.3f} um")
if errors:
    for error in errors:
        print(f"FAIL channel_check: {error}")
    sys.exit(1)
if not channels:
    fail(f"the {len(partitions)} partitions face no neighbour")
widest = max(width for _, _, width in channels)
print(f"PASS channel_check: {len(channels)} channels, widest {widest:.3f} um"
      f" of {arguments.max:.1f} um")
