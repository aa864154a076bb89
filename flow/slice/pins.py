# ============================================================================
# pins.py   Slice ports by interface and edge
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu

# M4 carries the west and east pins, M5 the north and south pins
track = 0.048
track_offset = 0.012
pin_width = 0.024
pin_depth = 0.24

# The M5 supply straps run to the core edge, so no north or south pin may
# share their tracks.
strap_pitch = float(os.environ["STRAP_PITCH"])
strap_offset = float(os.environ["STRAP_OFFSET"])
strap_span = float(os.environ["STRAP_SPAN"])
core_x = block.getCoreArea().xMin() / dbu


def under_strap(x):
    # The strap offset gives the centre of the first 0.12 um strap
    position = (x - core_x - strap_offset + 0.06) % strap_pitch
    return position > strap_pitch - pin_width or position < strap_span + pin_width


# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    base, bit = bit_key(bterm.getName())
    ports.setdefault(base, []).append((bit, bterm.getName()))
for base in ports:
    ports[base] = [name for _, name in sorted(ports[base])]


def take(*bases):
    names = []
    for base in bases:
        if base not in ports:
            sys.exit(f"pins: port {base} not found")
        names += ports.pop(base)
    return names


west = take("tap_valid", "tap_ready", "tap_data")
east = take("desc_valid", "desc_ready", "desc_data",
            "l1req_valid", "l1req_ready", "l1req_data",
            "l1cmp_valid", "l1cmp_tag")
broadcast_in = take("bcast_in_valid", "bcast_in_kind", "bcast_in_slice",
                    "bcast_in_addr", "bcast_in_data")
broadcast_out = take("bcast_out_valid", "bcast_out_kind", "bcast_out_slice",
                     "bcast_out_addr", "bcast_out_data")
north_control = take("rst_n", "slice_id", "scan_en", "scan_in")
clock = take("clk")
lane_in = take("lane_in")
lane_out = take("lane_out")
scan_out = take("scan_out")
if ports:
    sys.exit(f"pins: no edge for {', '.join(sorted(ports))}")

lane_bits = 33
if len(lane_out) != len(lane_in) + lane_bits:
    sys.exit("pins: lane_out must be one lane wider than lane_in")

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------


def place(name, layer, x, y, size):
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]} {size[1]}}} "
                         f"-force_to_die_boundary")


def on_track(value):
    return track_offset + round((value - track_offset) / track) * track


def side_band(names, x, pitch_tracks, layer="M4"):
    # Downward from the north-east or north-west corner, beside the channel
    # north of the slice where the top's port buffers sit.
    y = on_track(die_height - 1.08)
    for name in names:
        place(name, layer, x, y, (pin_depth, pin_width))
        y -= pitch_tracks * track


def edge_run(names, start, pitch_tracks, y):
    # Eastward on M5 from start, stepping over the strap tracks
    x = on_track(start)
    placed = []
    for name in names:
        while under_strap(x):
            x += track
        place(name, "M5", x, y, (pin_width, pin_depth))
        placed.append(x)
        x += pitch_tracks * track
    return placed


north_y = die_height
south_y = 0.0

# North and south pins take the widest pitch, up to five tracks, at which
# the clock group and the lane run fit east of the middle, with a tenth more
# for the tracks stepped over at the straps. The broadcast run west of the
# middle is shorter.
east_space = (die_width / 2 - 1.08 - 4.0) / 1.1
pitch = min(5, int(east_space / ((len(north_control) + len(lane_out) + 1) * track)))
if pitch < 2:
    sys.exit("pins: the north edge is too short for its pins")

side_band(west, 0.0, 4)
side_band(east, die_width, 3)

# North edge: broadcast in, then the clock group centred on the middle, then
# the lanes out. South pins sit directly below their north partners.
middle = edge_run(clock, die_width / 2, pitch, north_y)[0]
control_x = edge_run(north_control, middle + pitch * track, pitch, north_y)

broadcast_width = len(broadcast_in) * pitch * track * 1.1
broadcast_x = edge_run(broadcast_in, max(1.08, middle - 2.0 - broadcast_width), pitch, north_y)
if broadcast_x[-1] >= middle:
    sys.exit("pins: broadcast run reaches the clock pin")
for name, x in zip(broadcast_out, broadcast_x):
    place(name, "M5", x, south_y, (pin_width, pin_depth))

lane_x = edge_run(lane_out, control_x[-1] + 2.0, pitch, north_y)
if lane_x[-1] > die_width - 1.08:
    sys.exit("pins: lane run leaves the north edge")
for name, x in zip(lane_in, lane_x[lane_bits:]):
    place(name, "M5", x, south_y, (pin_width, pin_depth))

edge_run(scan_out, control_x[0], pitch, south_y)

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

unplaced = [b.getName() for b in block.getBTerms()
            if b.getSigType() not in ("POWER", "GROUND")
            and not any(p.getPlacementStatus() != "NONE" for p in b.getBPins())]
if unplaced:
    sys.exit(f"pins: {len(unplaced)} ports unplaced, first {unplaced[0]}")

design.writeDb(os.environ["OUT"])
