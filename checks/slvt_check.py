# ============================================================================
# slvt_check.py   Share of SLVT cells in a placed database
# ============================================================================
#
# Usage: openroad -python -exit checks/slvt_check.py DATABASE [LIMIT_PCT]
# Counts standard cells by threshold flavour from the ASAP7 master suffix
# (_R, _L, _SL, _SRAM). Fill, tap and end cells count as cells too, since the
# requirement is a share of all cells; macros and hardened blocks do not.

import re
import sys

import odb

if len(sys.argv) < 2:
    sys.exit("usage: slvt_check.py DATABASE [LIMIT_PCT]")
database = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None:
    sys.exit(f"FAIL slvt: {database} holds no design")

# Count by flavour
counts = {}
unknown = []
for inst in chip.getBlock().getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    match = re.search(r"_ASAP7_75t_(SL|SRAM|R|L)$", master.getName())
    if match is None:
        unknown.append(master.getName())
        continue
    counts[match.group(1)] = counts.get(match.group(1), 0) + 1

if unknown:
    sys.exit(f"FAIL slvt: {len(unknown)} cells of no known flavour, first {unknown[0]}")
total = sum(counts.values())
if total == 0:
    sys.exit("FAIL slvt: no standard cells found")

share = 100.0 * counts.get("SL", 0) / total
flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
print(f"slvt: {flavours}; SLVT {share:.2f}% of {total} cells, limit {limit:.0f}%")
if share > limit:
    sys.exit(f"FAIL slvt: {share:.2f}% of cells are SLVT, more than {limit:.0f}%")
print("PASS slvt")
