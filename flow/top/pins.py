# ============================================================================
# pins.py   Block pins by interface, edge and slice band
# ============================================================================

import os
import re
import sys

import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db_tech = block.getTech()
die = block.getDieArea()

horizontal_layers = ["M4", "M6"]
vertical_layer = "M5"
# The power grid's stacked vias on the last row's rail leave M5 pads whose
# upper edge stands 0.513 um inside the north edge. North pins of 0.5 um,
# flush with the edge, ended 13 nm above them (run T5: 36 markers of
# M5.S.2, which asks 40 nm), so every pin is 0.4 um long.
pin_length = design.micronToDBU(0.4)
north_step = 4
group_gap = design.micronToDBU(2.0)


def um(value):
    return block.dbuToMicrons(value)


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def tracks(layer_name, axis):
    grid = block.findTrackGrid(db_tech.findLayer(layer_name))
    return sorted(grid.getGridY() if axis == "y" else grid.getGridX())


# ----------------------------------------------------------------------------
# Ports and the slice pins they reach
# ----------------------------------------------------------------------------

slices = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_slice(\d+)", inst.getName())
    if match and inst.getMaster().getName() == "dcr_slice":
        slices[int(match.group(1))] = inst
if sorted(slices) != list(range(8)):
    sys.exit(f"pins: expected u_slice0 to u_slice7, found {sorted(slices)}")


def slice_pins(term):
    """The slice pins on a port's net, as (slice index, iterm)."""
    found = []
    for iterm in term.getNet().getITerms():
        for index, inst in slices.items():
            if iterm.getInst() == inst:
                found.append((index, iterm))
    return found


def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


ports = [term for term in block.getBTerms()
         if term.getSigType() not in ("POWER", "GROUND")]

west = {index: [] for index in slices}
east = {index: [] for index in slices}
north = []
south = []
for term in ports:
    name = term.getName()
    reached = slice_pins(term)
    if name.startswith(("tap_", "desc_", "l1req_", "l1cmp_")):
        if len({index for index, _ in reached}) != 1:
            sys.exit(f"pins: {name} reaches slices {[i for i, _ in reached]}, expected one")
        index, iterm = reached[0]
        side = west if name.startswith("tap_") else east
        side[index].append((centre(iterm)[1], name))
    elif name.startswith("scan_out"):
        south.append((term, reached))
    else:
        north.append((term, reached))

# ----------------------------------------------------------------------------
# West and east: the band beside the channel north of each slice
# ----------------------------------------------------------------------------

# Each port takes the slot that keeps the order of the slice pins it reaches,
# so the wires through the port buffers in the channel do not cross.


# Slice 0 has the strip to its north, and takes a band as high as a channel.
def band(index):
    low = slices[index].getBBox().yMax()
    if index == 0:
        return low, low + slices[0].getBBox().yMin() - slices[1].getBBox().yMax()
    return low, slices[index - 1].getBBox().yMin()


def band_slots(low, high, count):
    margin = design.micronToDBU(0.2)
    for step in range(4, 0, -1):
        slots = []
        for layer in horizontal_layers:
            inside = [y for y in tracks(layer, "y") if low + margin <= y <= high - margin]
            slots += [(y, layer) for y in inside[::step]]
        if len(slots) >= count:
            break
    if len(slots) < count:
        sys.exit(f"pins: {count} pins do not fit between {um(low)} and {um(high)} um")
    slots.sort(reverse=True)
    if count == 1:
        return [slots[len(slots) // 2]]
    return [slots[round(i * (len(slots) - 1) / (count - 1))] for i in range(count)]


placements = []
for side, x in ((west, die.xMin()), (east, die.xMax())):
    for index, wanted in side.items():
        if not wanted:
            continue
        low, high = band(index)
        ordered = sorted(wanted, key=lambda item: (-item[0], bit_key(item[1])))
        for (slice_y, name), (y, layer) in zip(ordered, band_slots(low, high, len(ordered))):
            placements.append((name, layer, x, y, "side"))

# ----------------------------------------------------------------------------
# North: groups above the slice 0 pins that they feed
# ----------------------------------------------------------------------------

first = slices[0]


def span(prefix):
    xs = [centre(iterm)[0] for iterm in first.getITerms()
          if iterm.getMTerm().getName().startswith(prefix)]
    if not xs:
        sys.exit(f"pins: u_slice0 has no pins {prefix}*")
    return (min(xs) + max(xs)) // 2


def matching_x(name):
    """The fill return of the register port is broadcast as it came in."""
    base, bit = bit_key(name)
    field = {"l2fill_valid": "bcast_in_valid", "l2fill_id": "bcast_in_slice",
             "l2fill_addr": "bcast_in_addr", "l2fill_data": "bcast_in_data"}.get(base)
    if field is None:
        return None
    pin = field if bit < 0 else f"{field}[{bit}]"
    iterm = first.findITerm(pin)
    return centre(iterm)[0] if iterm else None


groups = {
    "register": {"anchor": die.xMin(), "names": []},
    "control": {"anchor": span("clk"), "names": []},
    "fill": {"anchor": span("bcast_in_"), "names": []},
    "request": {"anchor": span("lane_out"), "names": []},
}
for term, reached in north:
    name = term.getName()
    if name.startswith("s_axi_"):
        group = "register"
    elif name.startswith("l2fill_"):
        group = "fill"
    elif name.startswith("l2req_"):
        group = "request"
    else:
        group = "control"
    groups[group]["names"].append(name)

control_order = ["rst_n", "clk", "axi_clk", "axi_rst_n", "scan_en"]
for name, group in groups.items():
    names = group["names"]
    if name == "fill":
        names.sort(key=lambda n: (matching_x(n) is None, matching_x(n) or 0, bit_key(n)))
    elif name == "control":
        names.sort(key=lambda n: (control_order.index(n) if n in control_order
                                  else len(control_order), bit_key(n)))
    else:
        names.sort(key=bit_key)

columns = tracks(vertical_layer, "x")
pitch = (columns[1] - columns[0]) * north_step
edge_margin = design.micronToDBU(2.0)

# Pack the groups along the edge around their anchors, then pull them back
# inside the edge if the last one overflows.
ordered_groups = sorted((group for group in groups.values() if group["names"]),
                        key=lambda group: group["anchor"])
start = die.xMin() + edge_margin
for group in ordered_groups:
    width = pitch * (len(group["names"]) - 1)
    group["start"] = max(group["anchor"] - width // 2, start)
    start = group["start"] + width + group_gap
end = die.xMax() - edge_margin
for group in reversed(ordered_groups):
    width = pitch * (len(group["names"]) - 1)
    group["start"] = min(group["start"], end - width)
    end = group["start"] - group_gap
if ordered_groups and ordered_groups[0]["start"] < die.xMin() + edge_margin:
    sys.exit("pins: the north groups do not fit on the edge")


def snap(x):
    return min(columns, key=lambda column: abs(column - x))


for group in ordered_groups:
    for position, name in enumerate(group["names"]):
        x = snap(group["start"] + position * pitch)
        placements.append((name, vertical_layer, x, die.yMax(), "north"))

# ----------------------------------------------------------------------------
# South: scan outputs below the slice 7 pins that drive them
# ----------------------------------------------------------------------------

taken = []
loose = []
for term, reached in sorted(south, key=lambda item: bit_key(item[0].getName())):
    below = [centre(iterm)[0] for index, iterm in reached if index == 7]
    if below:
        x = snap(below[0])
        taken.append(x)
        placements.append((term.getName(), vertical_layer, x, die.yMin(), "south"))
    else:
        loose.append(term.getName())
x = max(taken) if taken else (die.xMin() + die.xMax()) // 2
for name in loose:
    x = snap(x + pitch)
    placements.append((name, vertical_layer, x, die.yMin(), "south"))

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# place_pin centres the shape on its location, so each location stands half a
# pin inside its edge and the shape ends flush with the die (centred on the
# edge, it stood 0.25 um outside).
counts = {}
half = pin_length // 2
for name, layer, x, y, edge in placements:
    width = db_tech.findLayer(layer).getWidth()
    if layer == vertical_layer:
        size = f"{um(width)} {um(pin_length)}"
        y = y - half if y == die.yMax() else y + half
    else:
        size = f"{um(pin_length)} {um(width)}"
        x = x + half if x == die.xMin() else x - half
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer}"
        f" -location {{{um(x)} {um(y)}}} -pin_size {{{size}}}")
    edge_name = edge if edge != "side" else ("west" if x == die.xMin() + half else "east")
    counts[edge_name] = counts.get(edge_name, 0) + 1

unplaced = [term.getName() for term in ports if not term.getBPins()]
if unplaced:
    sys.exit(f"pins: {len(unplaced)} ports left without a pin, first {unplaced[:5]}")

for edge in ("north", "west", "east", "south"):
    print(f"pins: {edge:5} {counts.get(edge, 0):5}")
for group in ordered_groups:
    names = group["names"]
    print(f"pins: north {names[0]:>16} .. {names[-1]:<16}"
          f" from {um(group['start']):8.3f} um, {len(names)} pins")

design.writeDb(os.environ["OUTPUT"])
