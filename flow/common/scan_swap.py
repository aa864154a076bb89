# ============================================================================
# scan_swap.py   Plain flops to scan flops, chains open
# ============================================================================

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])
block = design.getBlock()
db = block.getDataBase()

excluded = os.environ.get("SCAN_EXCLUDE", "").split()
ties_per_net = 16


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"scan_swap: no master {name}")
    return found


# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------

# DFFHQNxN maps onto SDFHxN of the same flavour. SDFH has only QN, like the
# plain flop, so D, CLK and QN keep their nets.
plain = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
flops = []
skipped = 0
for inst in block.getInsts():
    match = plain.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded):
        skipped += 1
        continue
    flops.append((inst.getName(), f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"))
flops.sort()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: no scan_en port")
scan_enable = scan_enable.getNet()

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Scan inputs are tied low, a few flops to each tie cell, until the chains
# are stitched after placement. Flops that are neighbours by name share a tie.
tie_master = master("TIELOx1_ASAP7_75t_L")
tie_net = None
for index, (name, scan_name) in enumerate(flops):
    old = block.findInst(name)
    nets = {pin: old.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(old)

    new = odb.dbInst_create(block, master(scan_name), name)
    for pin, net in nets.items():
        if net is not None:
            new.findITerm(pin).connect(net)
    new.findITerm("SE").connect(scan_enable)

    if index % ties_per_net == 0:
        tie_name = f"scan_tie_{index // ties_per_net}"
        tie = odb.dbInst_create(block, tie_master, tie_name)
        tie_net = odb.dbNet_create(block, f"{tie_name}_lo")
        tie.findITerm("L").connect(tie_net)
    new.findITerm("SI").connect(tie_net)

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Thirteen thousand enable pins on one net make every parasitic estimate of
# the placer quadratic in time, so the enable is buffered here, by name
# order, in levels of at most 32 loads. Placement and repair_design then
# move and size the buffers.
buffer_master = master("BUFx4_ASAP7_75t_L")
loads_per_buffer = 32
loads = [block.findInst(name).findITerm("SE") for name, _ in flops]
level = 0
buffers = 0
while len(loads) > loads_per_buffer:
    inputs = []
    for start in range(0, len(loads), loads_per_buffer):
        name = f"scan_enable_buffer_{level}_{start // loads_per_buffer}"
        buffer = odb.dbInst_create(block, buffer_master, name)
        net = odb.dbNet_create(block, f"{name}_out")
        buffer.findITerm("Y").connect(net)
        for load in loads[start:start + loads_per_buffer]:
            load.disconnect()
            load.connect(net)
        inputs.append(buffer.findITerm("A"))
        buffers += 1
    for pin in inputs:
        pin.connect(scan_enable)
    loads = inputs
    level += 1

print(f"scan_swap: {len(flops)} flops swapped, {skipped} left plain, "
      f"{(len(flops) + ties_per_net - 1) // ties_per_net} ties, "
      f"{buffers} scan enable buffers in {level} levels")

# ----------------------------------------------------------------------------
# No plain flop left outside the exclusions
# ----------------------------------------------------------------------------

left = [i.getName() for i in block.getInsts()
        if plain.fullmatch(i.getMaster().getName())
        and not any(fnmatch.fnmatchcase(i.getName(), p) for p in excluded)]
if left:
    sys.exit(f"scan_swap: {len(left)} plain flops left, first {left[0]}")

# New cells take their supplies from the global connections
design.evalTclString("add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground")
design.evalTclString("global_connect")

design.writeDb(os.environ["OUT"])
