# ============================================================================
# scan_chain.py   Top scan flops and chain 8, with lockup latches
# ============================================================================

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()

chain = 8
excluded = os.environ.get("SCAN_EXCLUDE", "").split()
plain_flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)")
scan_flop = re.compile(r"SDFHx\d_ASAP7_75t_\w+")
loads_per_buffer = 32


def fail(message):
    sys.exit(f"scan_chain: {message}")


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
        fail(f"no net on port {name}")
    return bterm.getNet()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()


def place_near(inst, x, y):
    x = min(max(int(x), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(y), core.yMin()), core.yMax() - row_height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

# The chain is walked from scan_in[8] to scan_out[8] through the buffers and
# inverters that repair may add. Every scan flop of the top must be met
# exactly once, each change of clock must pass a lockup latch of the
# launching clock, and the chain must end in a lockup latch.
passing = ("BUF", "INV", "HB")


def scan_loads(net):
    loads = []
    nets = [net]
    visited = set()
    while nets:
        net = nets.pop()
        if net is None:
            fail("a chain net is unconnected")
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        loads += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and scan_flop.fullmatch(name):
                loads.append(("flop", inst))
            elif name.startswith("DLLx") and pin == "D":
                loads.append(("latch", inst))
            elif name.startswith(passing):
                nets += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
    return loads


def clock_root(inst):
    """The clock port behind a register's clock pin, through the tree."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            fail(f"{inst.getName()} has an open clock path")
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"clock net {net.getName()} has {len(drivers)} drivers")
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    fail(f"no clock port behind {inst.getName()}")


def trace_chain():
    net = port_net(f"scan_in[{chain}]")
    flops = []
    seen = set()
    latches = []
    clock = None
    open_latch = None
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            fail(f"chain {chain} has {len(loads)} scan loads on {net.getName()} after {len(flops)} flops")
        kind, end = loads[0]
        if kind == "port":
            break
        if kind == "latch":
            open_latch = clock_root(end)
            latches.append((end.getName(), open_latch))
            net = end.findITerm("Q").getNet()
            continue
        if end.getName() in seen:
            fail(f"chain {chain} meets {end.getName()} twice")
        seen.add(end.getName())
        own_clock = clock_root(end)
        if clock is not None and own_clock != clock and open_latch != clock:
            fail(f"chain {chain} passes from {clock} to {own_clock} at {end.getName()} without a lockup latch")
        clock = own_clock
        open_latch = None
        flops.append(end)
        net = end.findITerm("QN").getNet()
    if end.getName() != f"scan_out[{chain}]":
        fail(f"chain {chain} ends on {end.getName()}")
    if open_latch is None or open_latch != clock:
        fail(f"chain {chain} does not end in a lockup latch of {clock}")
    total = sum(1 for inst in block.getInsts() if scan_flop.fullmatch(inst.getMaster().getName()))
    if len(flops) != total:
        fail(f"chain {chain} holds {len(flops)} of {total} scan flops")
    for inst in flops:
        if is_excluded(inst.getName()):
            fail(f"chain {chain} holds {inst.getName()}, a synchronizer stage")
    return flops, latches


if os.environ.get("TRACE_ONLY"):
    flops, latches = trace_chain()
    print(f"scan_chain: chain {chain} holds {len(flops)} flops and the latches "
          f"{', '.join(f'{name} ({clock})' for name, clock in latches)}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Scan flops in place
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same flavour where it stands, with D, CLK
# and QN on their nets. The wider flops are legalized at the end.
clocks = {name: port_net(name) for name in ("clk", "axi_clk")}
domains = {name: [] for name in clocks}
skipped = 0
swaps = []
for inst in block.getInsts():
    match = plain_flop.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    if is_excluded(inst.getName()):
        skipped += 1
        continue
    swaps.append((inst, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"))

for old, scan_name in swaps:
    name = old.getName()
    location = old.getLocation()
    orient = old.getOrient()
    nets = {pin: old.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    clock = [domain for domain, net in clocks.items() if nets["CLK"] is not None
             and nets["CLK"].getId() == net.getId()]
    if len(clock) != 1:
        fail(f"{name} is clocked by neither clk nor axi_clk")
    odb.dbInst_destroy(old)

    new = odb.dbInst_create(block, master(scan_name), name)
    for pin, net in nets.items():
        if net is not None:
            new.findITerm(pin).connect(net)
    new.setOrient(orient)
    new.setLocation(*location)
    new.setPlacementStatus("PLACED")
    domains[clock[0]].append(new)

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The enable fans out from the output of its port buffer, in groups of 32
# neighbouring flops, so that no port drives more than its buffer.
enable_port = block.findBTerm("scan_en")
if enable_port is None or enable_port.getNet() is None:
    fail("no scan_en port")
port_loads = [iterm for iterm in enable_port.getNet().getITerms() if iterm.isInputSignal()]
if len(port_loads) != 1 or not port_loads[0].getInst().getMaster().getName().startswith("BUF"):
    fail("scan_en does not drive a single port buffer")
enable = [iterm for iterm in port_loads[0].getInst().getITerms() if iterm.isOutputSignal()][0].getNet()

buffer_master = master("BUFx4_ASAP7_75t_L")
loads = sorted((inst.findITerm("SE") for domain in domains.values() for inst in domain),
               key=lambda iterm: (centre(iterm.getInst())[0], centre(iterm.getInst())[1]))
level = 0
enable_buffers = 0
while len(loads) > loads_per_buffer:
    inputs = []
    for start in range(0, len(loads), loads_per_buffer):
        group = loads[start:start + loads_per_buffer]
        name = f"scan_enable_buffer_{level}_{start // loads_per_buffer}"
        buffer = odb.dbInst_create(block, buffer_master, name)
        net = odb.dbNet_create(block, f"{name}_out")
        buffer.findITerm("Y").connect(net)
        for load in group:
            load.connect(net)
        xs = [centre(load.getInst())[0] for load in group]
        ys = [centre(load.getInst())[1] for load in group]
        place_near(buffer, sum(xs) / len(xs), sum(ys) / len(ys))
        inputs.append(buffer.findITerm("A"))
        enable_buffers += 1
    loads = inputs
    level += 1
for load in loads:
    load.connect(enable)

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each domain snakes through its own flops in bands of whole rows, north to
# south. A band of sqrt(3 A / n) for n flops over an area A gives the
# shortest snake through evenly spread points. The axi_clk flops come
# first, since they stand in the west corner next to the scan inputs.


def snake(flops):
    xs = [centre(inst)[0] for inst in flops]
    ys = [centre(inst)[1] for inst in flops]
    area = max(max(xs) - min(xs), row_height) * max(max(ys) - min(ys), row_height)
    band = max(1, round((3 * area / len(flops)) ** 0.5 / row_height)) * row_height
    bands = {}
    for inst in flops:
        bands.setdefault(inst.getLocation()[1] // band, []).append(inst)
    order = []
    for index, key in enumerate(sorted(bands, reverse=True)):
        members = sorted(bands[key], key=lambda inst: (centre(inst)[0], inst.getName()))
        order += members if index % 2 == 0 else members[::-1]
    return order


segments = [("axi_clk", snake(domains["axi_clk"])), ("clk", snake(domains["clk"]))]
if not all(order for _, order in segments):
    fail(f"a domain has no scan flops: {[(clock, len(order)) for clock, order in segments]}")

# ----------------------------------------------------------------------------
# Open ends
# ----------------------------------------------------------------------------

# scan_out[8] is tied low through a buffer until now. The buffer and its tie
# are removed, and nothing else may hang on them.
scan_out = block.findBTerm(f"scan_out[{chain}]")
removed = 0
old_net = scan_out.getNet()
if old_net is not None:
    cells = []
    net = old_net
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        others = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
        if len(drivers) != 1 or (net is not old_net and len(others) != 1) or (net is old_net and others):
            fail(f"scan_out[{chain}] is not a plain tie, see net {net.getName()}")
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        cells.append((inst, net))
        if name.startswith("TIELO"):
            net = None
        elif name.startswith("BUF") and inputs and inputs[0].getNet() is not None:
            net = inputs[0].getNet()
        else:
            fail(f"scan_out[{chain}] is driven by {inst.getName()} ({name}), not a tie")
    scan_out.disconnect()
    for inst, net in cells:
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        removed += 1

scan_in = block.findBTerm(f"scan_in[{chain}]")
if scan_in is None:
    fail(f"no port scan_in[{chain}]")
if scan_in.getNet() is None:
    net = odb.dbNet_create(block, f"scan_in[{chain}]")
    scan_in.connect(net)
if any(iterm.isInputSignal() for iterm in scan_in.getNet().getITerms()):
    fail(f"scan_in[{chain}] already has loads")

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

latch_master = master("DLLx1_ASAP7_75t_L")
port_buffer = master("BUFx4_ASAP7_75t_R")


def add_buffer(name, input_net, x, y, output_net=None):
    buffer = odb.dbInst_create(block, port_buffer, name)
    buffer.findITerm("A").connect(input_net)
    if output_net is None:
        output_net = odb.dbNet_create(block, f"{name}_out")
    buffer.findITerm("Y").connect(output_net)
    place_near(buffer, x, y)
    return output_net


def add_latch(name, data_net, clock, near):
    """A lockup latch of the launching clock, open while it is low."""
    latch = odb.dbInst_create(block, latch_master, name)
    latch.findITerm("D").connect(data_net)
    latch.findITerm("CLK").connect(clocks[clock])
    net = odb.dbNet_create(block, f"{name}_out")
    latch.findITerm("Q").connect(net)
    place_near(latch, *centre(near))
    return net


pin_box = scan_in.getBBox()
net = add_buffer(f"scan_in_buffer_{chain}", scan_in.getNet(), pin_box.xMin(), core.yMax())
wire_length = 0
previous = None
for index, (clock, order) in enumerate(segments):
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
    last = order[-1]
    if is_excluded(last.getName()):
        fail(f"chain {chain} ends a segment on {last.getName()}, a synchronizer stage")
    name = f"scan_lockup_{chain}" if index == len(segments) - 1 else f"scan_lockup_{chain}_{clock}"
    net = add_latch(name, net, clock, last)

# The output buffer stands in the south strip beside the pin, and repair
# buffers the wire down the column.
out_net = odb.dbNet_create(block, f"scan_out[{chain}]")
scan_out.connect(out_net)
add_buffer(f"scan_out_buffer_{chain}", net, scan_out.getBBox().xMin(), core.yMin(), out_net)

# ----------------------------------------------------------------------------
# Legalize and check
# ----------------------------------------------------------------------------

design.evalTclString("add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground")
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

flops, latches = trace_chain()
print(f"scan_chain: {len(swaps)} flops swapped ({', '.join(f'{len(order)} {clock}' for clock, order in segments)}),"
      f" {skipped} synchronizer flops left plain")
print(f"scan_chain: chain {chain} holds {len(flops)} flops, latches"
      f" {', '.join(f'{name} ({clock})' for name, clock in latches)}, chain wire {wire_length / dbu:.0f} um")
print(f"scan_chain: {enable_buffers} scan enable buffers in {level} levels, {removed} tie cells removed")
design.writeDb(os.environ["OUTPUT"])
