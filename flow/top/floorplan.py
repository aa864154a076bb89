# ============================================================================
# floorplan.py   Top outline, slice column, rows and taps
# ============================================================================

import math
import os
import re
import sys

import odb
import openroad

platform = os.environ["PLATFORM_DIR"]
channel_target = float(os.environ.get("CHANNEL_UM", "10.0"))
strip_utilization = float(os.environ.get("STRIP_UTILIZATION", "0.5"))
track_share = float(os.environ.get("EDGE_TRACK_SHARE", "0.5"))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

tech = openroad.Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readVerilog(os.environ["TOP_NETLIST"])
design.link("dcr_top")

block = design.getBlock()
site = next(site for lib in block.getDataBase().getLibs()
            for site in lib.getSites() if site.getName() == "asap7sc7p5t")
site_width = site.getWidth()
row_height = site.getHeight()


def um(value):
    return block.dbuToMicrons(value)


def dbu(value):
    return design.micronToDBU(value)


def um2(value):
    return value / block.getDbUnitsPerMicron() ** 2


def ceil_to(value, step):
    return int(math.ceil(value / step)) * step


# ----------------------------------------------------------------------------
# Slices by query
# ----------------------------------------------------------------------------

slices = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "dcr_slice":
        continue
    match = re.fullmatch(r"u_slice(\d+)", inst.getName())
    if not match:
        sys.exit(f"floorplan: unexpected slice instance {inst.getName()}")
    slices[int(match.group(1))] = inst
if sorted(slices) != list(range(8)):
    sys.exit(f"floorplan: expected u_slice0 to u_slice7, found {sorted(slices)}")

slice_master = slices[0].getMaster()
slice_width = slice_master.getWidth()
slice_height = slice_master.getHeight()

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice pins lie on the slice's own M5 tracks across and M4 tracks
# upward, and the router finds no access to some off-track macro pins. Each
# slice therefore stands on the common grid of sites and M5 tracks across,
# and of rows and M4 tracks upward. The south strip holds the scan output
# buffers.
tech_db = block.getDataBase().getTech()
grid_x = math.lcm(site_width, tech_db.findLayer("M5").getPitchX())
grid_y = math.lcm(row_height, tech_db.findLayer("M4").getPitchY())
slice_pitch = ceil_to(slice_height + dbu(channel_target), grid_y)
channel = slice_pitch - slice_height
south_strip = ceil_to(13 * row_height, grid_y)

# Every net to a pin on a slice's west or east edge climbs to the channel in
# the gap beside the slice, on the vertical layers up to M7, because M1 to
# M6 are blocked over the slice. Each gap is as wide as its slice's edge pins
# take at the given share of those tracks, and never under 20 sites.
edge_pins = {"west": 0, "east": 0}
for mterm in slice_master.getMTerms():
    if mterm.getSigType() != "SIGNAL":
        continue
    for mpin in mterm.getMPins():
        boxes = list(mpin.getGeometry())
        if any(box.xMin() <= 0 for box in boxes):
            edge_pins["west"] += 1
        elif any(box.xMax() >= slice_width for box in boxes):
            edge_pins["east"] += 1
tracks_per_um = sum(1.0 / um(layer.getPitchX()) for layer in tech_db.getLayers()
                    if layer.getType() == "ROUTING" and layer.getDirection() == "VERTICAL"
                    and 2 <= layer.getRoutingLevel() <= 7)
sides = {edge: max(ceil_to(20 * site_width, grid_x),
                   ceil_to(dbu(count / (tracks_per_um * track_share)), grid_x))
         for edge, count in edge_pins.items()}

width = ceil_to(slice_width + sides["west"] + sides["east"], site_width)

top_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getMaster().getType() == "CORE")
strip = ceil_to(top_area / strip_utilization / width, row_height)
strip = max(strip, channel)

height = south_strip + 8 * slice_height + 7 * channel + strip

# The core stops one row short of the north and south edges, which keeps the
# outer rails whole inside the die.
core = f"0 {um(row_height)} {um(width)} {um(height - row_height)}"
design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {um(width)} {um(height)}}} -core_area {{{core}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# Slice column, u_slice0 north to u_slice7 south
# ----------------------------------------------------------------------------

x = sides["west"]
for index, inst in sorted(slices.items()):
    y = south_strip + (7 - index) * slice_pitch
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stay only in the channels, the north strip and the south strip. The
# halo keeps two rows free above and below each slice and removes the short
# rows beside it.
halo_x = um(max(sides.values()))
halo_y = um(2 * row_height)
design.evalTclString(
    f"cut_rows -halo_width_x {halo_x} -halo_width_y {halo_y}"
    f" -row_min_width {um(slice_width) / 2}")
design.evalTclString(
    f"tapcell -distance 25"
    f" -tapcell_master TAPCELL_ASAP7_75t_R"
    f" -endcap_master TAPCELL_ASAP7_75t_R"
    f" -halo_width_x {halo_x} -halo_width_y {halo_y}")

# The placement halo is one row short of the row cut, so that the power grid
# can still drop vias onto the outer rails of each channel.
for inst in slices.values():
    odb.dbBox_create(inst, sides["west"], row_height, sides["east"], row_height)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

rows = list(block.getRows())
row_area = sum(row.getBBox().area() for row in rows)
print(f"floorplan: die {um(width):.3f} x {um(height):.3f} um,"
      f" aspect 1:{height / width:.2f}")
print(f"floorplan: slice {um(slice_width):.3f} x {um(slice_height):.3f} um,"
      f" pitch {um(slice_pitch):.3f} um, channel {um(channel):.3f} um")
print(f"floorplan: top cell area {um2(top_area):.1f} um2,"
      f" strip {um(strip):.3f} um at {strip_utilization:.0%},"
      f" south strip {um(south_strip):.3f} um")
print(f"floorplan: {len(rows)} rows, {um2(row_area):.1f} um2 of row area")
print(f"floorplan: gaps beside the slices {um(sides['west']):.3f} um west for"
      f" {edge_pins['west']} pins, {um(sides['east']):.3f} um east for {edge_pins['east']} pins")

design.writeDb(os.environ["OUTPUT"])
