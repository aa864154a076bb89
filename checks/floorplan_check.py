# ============================================================================
# floorplan_check.py   Slice floorplan, pins, scan and layers against plan
# ============================================================================

"""usage: openroad -python -exit checks/floorplan_check.py
            --floorplan ODB --placed ODB --limits TOML --utilization U
            --channel UM --halo UM --routing-layers M2-M6 [--scan-exclude PATTERN]
            [--chains N]

Every item prints PASS or FAIL, and any FAIL ends the run with exit 1.
"""

import argparse
import fnmatch
import re
import sys
import tomllib

import odb

# Targets of the specification
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
PIN_CHANNEL = 14.0
SLVT_SHARE = 0.25
MACRO_ORIENTATIONS = {"R0", "MY"}
# The west band, the two macro rows and their channel take about 64 um,
# which is half the core at 32 reorder-buffer entries. The rest, east of
# them, holds the reorder buffer and the east ports over the full height.
MACRO_WEST_SHARE = 0.55
SIDE_BAND = 40.0
CLOCK_OFFSET = 2.0
LANE_BITS = 33

EDGE_OF_PORT = [
    ("west", ("tap_",)),
    ("east", ("desc_", "l1req_", "l1cmp_")),
    ("north", ("clk", "rst_n", "slice_id", "scan_en", "scan_in", "bcast_in_", "lane_out")),
    ("south", ("bcast_out_", "lane_in", "scan_out")),
]

failures = []


def result(name, good, detail=""):
    print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not good:
        failures.append(name)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"floorplan_check: {path} holds no design")
    return db.getChip().getBlock()


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        sys.exit(f"floorplan_check: {name} is not a metal layer")
    return int(match.group(1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def is_physical(master):
    kind = master.getType()
    return "WELLTAP" in kind or "SPACER" in kind or kind.startswith("ENDCAP")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------


def check_settings(options, limits):
    result("setting utilization", abs(options.utilization - UTILIZATION) < 1e-9,
           f"{options.utilization} against {UTILIZATION}")
    rows = options.channel - 2 * options.halo
    result("setting pin channel", rows >= PIN_CHANNEL,
           f"{options.channel} um with {options.halo} um halos leaves {rows:.2f} um of rows")
    lowest, highest = options.routing_layers.split("-")
    top = limits["routing"]["top_layer"]
    result("setting routing layers", layer_number(highest) <= layer_number(top),
           f"{options.routing_layers} against {top}")


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------


def check_floorplan(block, options):
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros.append(inst)
            cell_area += area
        elif not is_physical(master):
            cell_area += area
    share = cell_area / core_area
    result("utilization", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * share:.1f}% of the core, cells and macros without taps")
    result("macro count", len(macros) == 9, f"{len(macros)} macros")

    boxes = {inst.getName(): box(inst.getBBox(), dbu) for inst in macros}
    middle = (core[1] + core[3]) / 2
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        bounds = boxes[name]
        result(f"orientation {name}", inst.getOrient() in MACRO_ORIENTATIONS, inst.getOrient())

        # Pin edge from the signal pins themselves
        centres = [(it.getBBox().xMin() + it.getBBox().xMax()) / 2 / dbu
                   for it in inst.getITerms() if it.getSigType() == "SIGNAL"]
        average = sum(centres) / len(centres)
        facing_west = abs(average - bounds[0]) < abs(average - bounds[2])
        if facing_west:
            channel = (bounds[0] - PIN_CHANNEL, bounds[1], bounds[0], bounds[3])
        else:
            channel = (bounds[2], bounds[1], bounds[2] + PIN_CHANNEL, bounds[3])
        blocked = [other for other, other_box in boxes.items()
                   if other != name and overlaps(channel, other_box)]
        inside = channel[0] >= core[0] - 1e-6 and channel[2] <= core[2] + 1e-6
        result(f"pin channel {name}", inside and not blocked,
               f"pins face {'west' if facing_west else 'east'}"
               + (f", blocked by {', '.join(blocked)}" if blocked else "")
               + ("" if inside else ", leaves the core"))

        west_share = (bounds[2] - core[0]) / (core[2] - core[0])
        result(f"west of the reorder buffer {name}", west_share <= MACRO_WEST_SHARE,
               f"east edge at {100 * west_share:.0f}% of the core width")
        if master == "fakeram_256x64":
            result(f"north row {name}", bounds[1] >= middle, f"bottom at {bounds[1]:.1f} um")
        if master in ("fakeram7_64x28", "fakeregfile_64x64"):
            result(f"south row {name}", bounds[3] <= middle, f"top at {bounds[3]:.1f} um")
        if master == "fakeram_32x46":
            westmost = min(b[0] for b in boxes.values())
            south_top = max(boxes[i.getName()][3] for i in macros
                            if i.getMaster().getName() in ("fakeram7_64x28", "fakeregfile_64x64"))
            north_bottom = min(boxes[i.getName()][1] for i in macros
                               if i.getMaster().getName() == "fakeram_256x64")
            result(f"spine west end {name}",
                   bounds[0] <= westmost + 0.5 and bounds[1] >= south_top and bounds[3] <= north_bottom,
                   f"at x {bounds[0]:.1f} um, y {bounds[1]:.1f} to {bounds[3]:.1f} um, "
                   f"between the rows at {south_top:.1f} and {north_bottom:.1f} um")

    # Keep-outs: no row within a halo of a macro
    crowded = 0
    for row in block.getRows():
        row_box = box(row.getBBox(), dbu)
        for bounds in boxes.values():
            guard = (bounds[0] - options.halo, bounds[1] - options.halo,
                     bounds[2] + options.halo, bounds[3] + options.halo)
            if overlaps(row_box, guard):
                crowded += 1
    result("macro keep-outs", crowded == 0, f"{crowded} rows inside a {options.halo} um halo")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def check_pins(block, limits):
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea(), dbu)
    top = layer_number(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    positions = {}
    wrong_side = []
    outside_band = []
    high = []
    supply_wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            result(f"pin {name}", False, "not placed")
            continue
        shape = pins[0].getBoxes()[0]
        layer = shape.getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layer != supply_layer:
                supply_wrong.append(name)
            continue
        if layer_number(layer) > top:
            high.append(name)
        bounds = box(shape, dbu)
        x = (bounds[0] + bounds[2]) / 2
        y = (bounds[1] + bounds[3]) / 2
        side = ("west" if bounds[0] <= die[0] else "east" if bounds[2] >= die[2]
                else "south" if bounds[1] <= die[1] else "north" if bounds[3] >= die[3] else "inside")
        positions[name] = (x, y)
        wanted = next((edge for edge, prefixes in EDGE_OF_PORT if name.split("[")[0].startswith(prefixes)), None)
        if side != wanted:
            wrong_side.append(f"{name} {side}")
        if side in ("west", "east") and y < die[3] - SIDE_BAND:
            outside_band.append(name)
    result("pin sides", not wrong_side, ", ".join(wrong_side[:5]))
    result("pin band beside the north channel", not outside_band,
           f"west and east pins in the top {SIDE_BAND} um" + (f", not {outside_band[0]}" if outside_band else ""))
    result("pin layers", not high, f"at most {limits['routing']['top_layer']}" + (f", not {high[0]}" if high else ""))
    result("supply pin layer", not supply_wrong, supply_layer)

    middle = (die[0] + die[2]) / 2
    clock = positions.get("clk", (None, None))[0]
    result("clock pin", clock is not None and abs(clock - middle) <= CLOCK_OFFSET,
           f"at {clock} um, middle {middle:.2f} um")

    def lined_up(south, north):
        missing = [(s, n) for s, n in zip(south, north)
                   if s not in positions or n not in positions or abs(positions[s][0] - positions[n][0]) > 1e-3]
        return missing

    broadcast = [n for n in positions if n.startswith("bcast_in_")]
    pairs = lined_up([n.replace("bcast_in_", "bcast_out_") for n in broadcast], broadcast)
    result("broadcast straight through", not pairs, f"{len(broadcast)} bits" + (f", not {pairs[0]}" if pairs else ""))
    lanes = sorted((n for n in positions if n.startswith("lane_in[")), key=lambda n: int(n[8:-1]))
    pairs = lined_up(lanes, [f"lane_out[{int(n[8:-1]) + LANE_BITS}]" for n in lanes])
    result("lanes straight through", not pairs, f"{len(lanes)} bits" + (f", not {pairs[0]}" if pairs else ""))


# ----------------------------------------------------------------------------
# Placed cells: scan, Vt and wires
# ----------------------------------------------------------------------------


def check_placed(block, options, limits):
    excluded = options.scan_exclude.split()
    scan_enable = block.findBTerm("scan_en")
    enable_net = scan_enable.getNet() if scan_enable else None
    plain = []
    unscannable = []
    loose = []
    stitched = 0
    scan_flops = 0
    cells = 0
    slvt = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not inst.isPlaced():
            unplaced += 1
        if is_physical(master) or master.isBlock():
            continue
        cells += 1
        if name.endswith("_SL"):
            slvt += 1
        if name.startswith("DFFHQx4") or name.startswith("DFFLQx4"):
            unscannable.append(inst.getName())
        if name.startswith("DFFHQN") and not any(fnmatch.fnmatchcase(inst.getName(), p) for p in excluded):
            plain.append(inst.getName())
        if name.startswith("SDFH"):
            scan_flops += 1
            if enable_net is None or not buffered_from(inst.findITerm("SE").getNet(), enable_net):
                loose.append(inst.getName())
            source = inst.findITerm("SI").getNet()
            if source is not None and any(it.getInst().getMaster().getName().startswith("SDFH")
                                          and it.getMTerm().getName() == "QN" for it in source.getITerms()):
                stitched += 1

    result("placed", unplaced == 0, f"{unplaced} instances unplaced")
    result("no flop without a scan twin", not unscannable, ", ".join(unscannable[:3]))
    result("scan flops", not plain and scan_flops > 0,
           f"{scan_flops} scan flops, {len(plain)} plain" + (f", first {plain[0]}" if plain else ""))
    result("scan enable", not loose, "SE buffered from scan_en" + (f", not {loose[0]}" if loose else ""))
    if options.chains is None:
        print(f"NOTE scan chains: {stitched} scan inputs stitched, chains not judged before stitching")
    else:
        result("scan chains", stitched >= scan_flops - options.chains,
               f"{stitched} of {scan_flops} scan inputs from a flop, {options.chains} chains")
    share = slvt / cells if cells else 1.0
    result("SLVT share", share <= SLVT_SHARE, f"{100 * share:.1f}% of {cells} cells")

    top = layer_number(limits["routing"]["top_layer"])
    high = []
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        layers = [name for name in wire_layers(net.getWire()) if re.fullmatch(r"M\d+", name)]
        if any(layer_number(name) > top for name in layers):
            high.append(net.getName())
    result("signal wires", not high,
           f"{wired} routed nets, {len(high)} above {limits['routing']['top_layer']}"
           + (f", first {high[0]}" if high else ""))


def buffered_from(net, source, depth=32):
    # Follows buffers and inverter pairs back toward the source net
    inverted = False
    for _ in range(depth):
        if net is None:
            return False
        if net == source:
            return not inverted
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return False
        cell = drivers[0].getInst().getMaster().getName()
        if not cell.startswith(("BUF", "INV")):
            return False
        inverted ^= cell.startswith("INV")
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    shaped = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
              odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in shaped:
            layers.add(decoder.getLayer().getName())


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--routing-layers", required=True)
    parser.add_argument("--scan-exclude", default="")
    parser.add_argument("--chains", type=int)
    options = parser.parse_args()

    with open(options.limits, "rb") as stream:
        limits = tomllib.load(stream)

    check_settings(options, limits)
    check_floorplan(load(options.floorplan), options)
    placed = load(options.placed)
    check_pins(placed, limits)
    check_placed(placed, options, limits)

    if failures:
        print(f"floorplan_check: {len(failures)} items failed")
        sys.exit(1)
    print("floorplan_check: every item passed")


main()
