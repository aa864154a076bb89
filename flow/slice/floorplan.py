# ============================================================================
# floorplan.py   Slice die, rows, macros and taps
# ============================================================================

import math
import os
import sys

from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
design_name = os.environ["DESIGN"]
utilization = float(os.environ["UTILIZATION"])
aspect = float(os.environ["ASPECT"])
channel = float(os.environ["CHANNEL"])
halo = float(os.environ["HALO"])

tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString(command)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

tcl(f"read_lef {platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tcl(f"read_lef {platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in os.environ["MACROS"].split():
    tcl(f"read_lef {platform}/lef/{macro}.lef")
tcl("source flow/common/libraries.tcl")
tcl(f"read_verilog {os.environ['NETLIST']}")
tcl(f"link_design {design_name}")

# ABC's buffers go, since repair_design buffers the placed netlist afresh
tcl("remove_buffers")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def find_macros(master, count):
    found = sorted((i for i in macros if i.getMaster().getName() == master), key=lambda i: i.getName())
    if len(found) != count:
        sys.exit(f"floorplan: expected {count} {master}, found {len(found)}")
    return found


surface = find_macros("fakeram_32x46", 1)[0]
tags = find_macros("fakeram7_64x28", 4)
clears = find_macros("fakeregfile_64x64", 2)
lines = find_macros("fakeram_256x64", 2)
if len(macros) != 9:
    sys.exit(f"floorplan: expected 9 macros, found {len(macros)}")


# ----------------------------------------------------------------------------
# Size from the synthesized area
# ----------------------------------------------------------------------------

cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in cells)
macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in macros)

site_width = 0.054
row_height = 0.270
margin = 1.08

core_area = (cell_area + macro_area) / utilization
core_width = snap(math.sqrt(core_area * aspect), 0.432)
core_height = snap(core_area / core_width, row_height)

# North and south bands keep rows for the broadcast and lane registers
# beside their pins, so no macro sits against those edges.
edge_band = 4.32
line_height = um(lines[0].getMaster().getHeight())
clear_height = um(clears[0].getMaster().getHeight())
surface_height = um(surface.getMaster().getHeight())
tag_height = um(tags[0].getMaster().getHeight())
# Where the macro rows need more height than the aspect gives, the height
# is theirs and the width follows from the area, so the utilization holds.
least_height = 2 * edge_band + line_height + clear_height + surface_height + 4 * halo
if core_height < least_height:
    core_height = snap(least_height, row_height)
    core_width = snap(core_area / core_height, 0.432)
    print(f"floorplan: height set by the macro rows to {core_height:.2f} um")

die_width = core_width + 2 * margin
die_height = core_height + 2 * margin

print(f"floorplan: cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, "
      f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")

tcl(f"initialize_floorplan -site asap7sc7p5t "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin} {margin} {margin + core_width:.3f} {margin + core_height:.3f}}}")
tcl(f"source {platform}/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------


def place(inst, x, y, orient):
    # Heights on the M4 pitch keep the macro pins on tracks. Returns the east
    # edge in core coordinates.
    inst.setOrient(orient)
    inst.setLocation(to_dbu(snap(margin + x, site_width)), to_dbu(snap(margin + y, 0.048)))
    inst.setPlacementStatus("FIRM")
    return um(inst.getBBox().xMax()) - margin


# Every macro has its pins on its west edge in R0, so MY turns them east.
# Pairs face each other across a pin channel. The west band holds the tap
# port and the replay queue, and is the surface table's pin channel.
west_band = 14.04

# North row: line-array halves around one channel
line_y = core_height - edge_band - line_height
line_east = place(lines[0], west_band, line_y, "MY")
place(lines[1], line_east + channel, line_y, "R0")

# South row: tag column facing the first clear-table half, the second half
# back to back with it and facing the reorder buffer
# The tags are stacked 96 nm apart. Abutted, the lowest pin of one stands
# 48 nm from the obstruction of the one below, and wide M4 needs 72 nm.
tag_gap = 0.096
for way, tag in enumerate(tags):
    tag_east = place(tag, west_band, edge_band + (len(tags) - 1 - way) * (tag_height + tag_gap), "MY")
clear_east = place(clears[0], tag_east + channel, edge_band, "R0")
place(clears[1], clear_east, edge_band, "MY")

# Surface table at the west end of the spine, pins toward the tap port, as
# near mid-height as the band between the rows allows
spine_bottom = edge_band + clear_height + halo
spine_top = line_y - halo
surface_y = min(max((core_height - surface_height) / 2, spine_bottom), spine_top - surface_height)
place(surface, west_band, surface_y, "R0")

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------

# Rows are cut a halo away from every macro, which is the macro keep-out.
# Both levels place the one tap master TAPCELL_ASAP7_75t_R (the platform's
# tap), so that a check of the nested block finds the slice's taps among the
# masters that the top places. A tap has no transistor, and its flavour has
# no electrical role.
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R "
    f"-endcap_master TAPCELL_ASAP7_75t_R -halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(os.environ["OUT"])
