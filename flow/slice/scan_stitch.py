# ============================================================================
# scan_stitch.py   Slice scan chains by location, with lockup latches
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
dbu = block.getDbUnitsPerMicron()

chain_count = 8
excluded = os.environ.get("SCAN_EXCLUDE", "").split()
scan_flop = re.compile(r"SDFHx\d_ASAP7_75t_\w+")


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


def is_excluded(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm.getNet()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# Each chain is walked from its scan input to its scan output, through the
# buffers and inverters that repair may put on it. Every scan flop must be
# met exactly once, and the last one must feed a lockup latch.
passing = ("BUF", "INV", "HB")


def scan_ends(net):
    ends = []
    nets = [net]
    visited = set()
    while nets:
        net = nets.pop()
        if net is None:
            fail("a scan output is unconnected")
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        ends += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and scan_flop.fullmatch(name):
                ends.append(("flop", inst))
            elif name.startswith("DLLx") and pin == "D":
                ends.append(("latch", inst))
            elif name.startswith(passing):
                nets += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
    return ends


def trace_chains():
    seen = set()
    lengths = []
    for chain in range(chain_count):
        net = port_net(f"scan_in[{chain}]")
        flops = 0
        while True:
            ends = scan_ends(net)
            if len(ends) != 1:
                fail(f"chain {chain} has {len(ends)} scan loads at net {net.getName()} after {flops} flops")
            kind, end = ends[0]
            if kind != "flop":
                break
            if end.getName() in seen:
                fail(f"chain {chain} meets {end.getName()} twice")
            seen.add(end.getName())
            flops += 1
            net = end.findITerm("QN").getNet()
        if kind != "latch" or flops == 0:
            fail(f"chain {chain} ends in a {kind} after {flops} flops, not in a lockup latch")
        ends = scan_ends(end.findITerm("Q").getNet())
        if [(kind, end.getName()) for kind, end in ends] != [("port", f"scan_out[{chain}]")]:
            fail(f"the lockup latch of chain {chain} does not drive scan_out[{chain}] alone")
        lengths.append(flops)
    total = sum(1 for inst in block.getInsts() if scan_flop.fullmatch(inst.getMaster().getName()))
    if len(seen) != total:
        fail(f"the chains hold {len(seen)} of {total} scan flops")
    return lengths


if os.environ.get("TRACE_ONLY"):
    print(f"scan_stitch: chain lengths {trace_chains()}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

flops = []
for inst in block.getInsts():
    if not scan_flop.fullmatch(inst.getMaster().getName()):
        continue
    if is_excluded(inst.getName()):
        fail(f"{inst.getName()} is excluded from scan but is a scan flop")
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
    flops.append(inst)
if len(flops) < chain_count:
    fail(f"only {len(flops)} scan flops")

clock = port_net("clk")

# ----------------------------------------------------------------------------
# Open ties
# ----------------------------------------------------------------------------

# The scan inputs of the flops and the scan outputs of the slice were tied
# low until now. Ties that drive nothing afterwards are removed.
tie_nets = set()
for inst in flops:
    scan_input = inst.findITerm("SI")
    if scan_input.getNet() is not None:
        tie_nets.add(scan_input.getNet().getName())
        scan_input.disconnect()

for chain in range(chain_count):
    bterm = block.findBTerm(f"scan_out[{chain}]")
    if bterm is None:
        fail(f"no port scan_out[{chain}]")
    if bterm.getNet() is not None:
        tie_nets.add(bterm.getNet().getName())
        bterm.disconnect()

removed_ties = 0
for name in sorted(tie_nets):
    net = block.findNet(name)
    if net is None:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    others = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
    if others or net.getBTerms():
        continue
    for driver in drivers:
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith("TIELO"):
            fail(f"net {name} on a scan input is driven by {inst.getName()}, not a tie")
        odb.dbInst_destroy(inst)
        removed_ties += 1
    odb.dbNet_destroy(net)

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Columns of equal flop count, west to east, give chains 0 to 7. Each chain
# snakes down its column in bands of whole rows, so it starts under the scan
# inputs on the north edge and ends over the scan outputs on the south edge.
# A band of sqrt(3 A / n) for n flops over an area A gives the shortest snake
# through evenly spread points.
row_height = block.getRows()[0].getSite().getHeight()
flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
columns = []
start = 0
for chain in range(chain_count):
    size = len(flops) // chain_count + (1 if chain < len(flops) % chain_count else 0)
    columns.append(flops[start:start + size])
    start += size

chains = []
for column in columns:
    xs = [centre(inst)[0] for inst in column]
    ys = [centre(inst)[1] for inst in column]
    area = max(max(xs) - min(xs), row_height) * max(max(ys) - min(ys), row_height)
    band = max(1, round((3 * area / len(column)) ** 0.5 / row_height)) * row_height
    bands = {}
    for inst in column:
        bands.setdefault(inst.getLocation()[1] // band, []).append(inst)
    order = []
    for index, key in enumerate(sorted(bands, reverse=True)):
        members = sorted(bands[key], key=lambda inst: (centre(inst)[0], -centre(inst)[1], inst.getName()))
        order += members if index % 2 == 0 else members[::-1]
    chains.append(order)

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

latch_master = master("DLLx1_ASAP7_75t_L")
buffer_master = master("BUFx4_ASAP7_75t_L")
core = block.getCoreArea()


def place_near(inst, x, y):
    x = min(max(x, core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(y, core.yMin()), core.yMax() - row_height)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


def add_buffer(name, input_net, x, y, output_net=None):
    buffer = odb.dbInst_create(block, buffer_master, name)
    buffer.findITerm("A").connect(input_net)
    if output_net is None:
        output_net = odb.dbNet_create(block, f"{name}_out")
    buffer.findITerm("Y").connect(output_net)
    place_near(buffer, x, y)
    return output_net


wire_length = 0
for chain, order in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    pin_box = scan_in.getBBox()
    net = add_buffer(f"scan_in_buffer_{chain}", scan_in.getNet(), pin_box.xMin(), core.yMax())
    previous = None
    for inst in order:
        inst.findITerm("SI").connect(net)
        net = inst.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_chain_{chain}_{inst.getName()}_qn")
            inst.findITerm("QN").connect(net)
        if previous is not None:
            (x0, y0), (x1, y1) = centre(previous), centre(inst)
            wire_length += abs(x1 - x0) + abs(y1 - y0)
        previous = inst

    # The lockup latch opens on the falling edge, so the first flop of the
    # next slice down the column keeps half a cycle of hold.
    last = order[-1]
    if is_excluded(last.getName()):
        fail(f"chain {chain} ends on {last.getName()}, a synchronizer stage")
    latch = odb.dbInst_create(block, latch_master, f"scan_lockup_{chain}")
    latch.findITerm("D").connect(net)
    latch.findITerm("CLK").connect(clock)
    latch_net = odb.dbNet_create(block, f"scan_lockup_{chain}_out")
    latch.findITerm("Q").connect(latch_net)
    place_near(latch, *centre(last))

    scan_out = block.findBTerm(f"scan_out[{chain}]")
    out_net = odb.dbNet_create(block, f"scan_out[{chain}]")
    scan_out.connect(out_net)
    add_buffer(f"scan_out_buffer_{chain}", latch_net, scan_out.getBBox().xMin(), core.yMin(), out_net)

# ----------------------------------------------------------------------------
# Legalize and check
# ----------------------------------------------------------------------------

design.evalTclString("add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground")
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

lengths = trace_chains()
print(f"scan_stitch: {len(flops)} flops in {chain_count} chains of {min(lengths)} to {max(lengths)}, "
      f"{removed_ties} ties removed, chain wire {wire_length / dbu:.0f} um between flops")
design.writeDb(os.environ["OUT"])
