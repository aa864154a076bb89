#!/usr/bin/env python3
# ============================================================================
# scan_flush.py   Scan chain trace and flush simulation of a netlist
# ============================================================================

"""usage: scan_flush.py --top NAME --chains N --netlist V [--netlist V ...]
            --liberty-dir DIR --models DIR --work DIR [--clocks NAMES] [--jobs N]"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+")
LATCH = re.compile(r"DLL\w*_ASAP7_75t_\w+")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_\w+")
CELL_FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
CELL_FLAVOURS = ("LVT", "RVT", "SLVT")

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty-dir", required=True, help="cell and macro Liberty of the platform")
parser.add_argument("--models", required=True, help="folder of macro and clock-gate models")
parser.add_argument("--work", required=True)
parser.add_argument("--clocks", default="clk axi_clk")
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as text:
            tail = text.readlines()[-15:]
        sys.stdout.write("".join(tail))
        fail(f"{command[0]} exited with {status}, see {log}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
for path in arguments.netlist:
    if not os.path.isfile(path):
        fail(f"netlist {path} does not exist")

cell_libraries = []
for family in CELL_FAMILIES:
    for flavour in CELL_FLAVOURS:
        pattern = re.compile(rf"asap7sc7p5t_{family}_{flavour}_SS_nldm_\d+\.lib")
        found = [name for name in os.listdir(arguments.liberty_dir) if pattern.fullmatch(name)] \
            if os.path.isdir(arguments.liberty_dir) else []
        if len(found) != 1:
            fail(f"expected one {family} {flavour} SS library in {arguments.liberty_dir}, found {len(found)}")
        cell_libraries.append(os.path.join(arguments.liberty_dir, found[0]))

model_files = sorted(os.path.join(arguments.models, name) for name in os.listdir(arguments.models)
                     if name.endswith((".v", ".sv"))) if os.path.isdir(arguments.models) else []
if not model_files:
    fail(f"no models in {arguments.models}")
macro_libraries = []
for path in model_files:
    module = os.path.splitext(os.path.basename(path))[0]
    liberty = os.path.join(arguments.liberty_dir, f"{module}.lib")
    if os.path.isfile(liberty):
        macro_libraries.append(liberty)

work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
chains = arguments.chains

# ----------------------------------------------------------------------------
# Netlist to JSON, and cell models from Liberty
# ----------------------------------------------------------------------------

# Cells are read as black boxes with their pin directions, so that the
# netlist keeps its hierarchy and every instance name.
netlist_json = os.path.join(work, "netlist.json")
script = [f"read_liberty -lib {path}" for path in cell_libraries + macro_libraries]
script += [f"read_verilog -noautowire {path}" for path in arguments.netlist]
script += [f"hierarchy -top {arguments.top}", f"write_json {netlist_json}"]
with open(os.path.join(work, "netlist.ys"), "w") as output:
    output.write("\n".join(script) + "\n")
run(["yosys", "-q", "-s", os.path.join(work, "netlist.ys")], os.path.join(work, "netlist_yosys.log"))

# read_liberty leaves out the integrated clock gates, whose models come from
# the models folder or are written below.
cell_models = os.path.join(work, "cells.v")
script = [f"read_liberty -ignore_miss_func {path}" for path in cell_libraries]
script += [f"write_verilog -noattr {cell_models}"]
with open(os.path.join(work, "cells.ys"), "w") as output:
    output.write("\n".join(script) + "\n")
run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], os.path.join(work, "cells_yosys.log"))

with open(netlist_json) as text:
    modules = json.load(text)["modules"]
if arguments.top not in modules:
    fail(f"the netlists hold no module {arguments.top}")

# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

design_modules = {name for name, module in modules.items()
                  if not module.get("attributes", {}).get("blackbox") and (module["cells"] or module["ports"])}


def cell_kind(cell_type):
    if cell_type in design_modules:
        return "module"
    if SCAN_FLOP.fullmatch(cell_type):
        return "flop"
    if LATCH.fullmatch(cell_type):
        return "latch"
    if BUFFER.fullmatch(cell_type):
        return "buffer"
    if INVERTER.fullmatch(cell_type):
        return "inverter"
    return "other"


def port_bit_name(module, port, position):
    bits = modules[module]["ports"][port]["bits"]
    if len(bits) == 1:
        return port
    offset = modules[module]["ports"][port].get("offset", 0)
    return f"{port}[{position + offset}]"


index_cache = {}


def module_index(module):
    """Input loads and output ports of each net bit of one module."""
    if module in index_cache:
        return index_cache[module]
    loads = {}
    outputs = {}
    for cell_name, cell in modules[module]["cells"].items():
        directions = cell.get("port_directions")
        if directions is None and cell["type"] in design_modules:
            directions = {port: value["direction"] for port, value in modules[cell["type"]]["ports"].items()}
        if directions is None:
            if cell["connections"]:
                raise CheckError(f"cell {cell['type']} of {module}/{cell_name} has no model")
            continue
        for pin, bits in cell["connections"].items():
            if directions.get(pin) not in ("input", "inout"):
                continue
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((cell_name, pin, position))
    for port, value in modules[module]["ports"].items():
        if value["direction"] != "output":
            continue
        for position, bit in enumerate(value["bits"]):
            if isinstance(bit, int):
                outputs.setdefault(bit, []).append((port, position))
    index_cache[module] = (loads, outputs)
    return index_cache[module]


net_names = {}


def net_name(module, bit):
    if module not in net_names:
        names = {}
        for name, value in modules[module]["netnames"].items():
            for position, net_bit in enumerate(value["bits"]):
                if isinstance(net_bit, int) and (net_bit not in names or not value.get("hide_name")):
                    names[net_bit] = name if len(value["bits"]) == 1 else f"{name}[{position}]"
        net_names[module] = names
    return net_names[module].get(bit, f"bit {bit}")


def module_of(path):
    return path[-1][1] if path else arguments.top


def full_name(path, name):
    return "/".join([instance for instance, _ in path] + [name])


# A state is a net bit seen from one place in the hierarchy: the path of
# (instance, module) pairs down to its module, and the bit.
def scan_loads(path, bit):
    """Scan loads of a net, through buffers, inverters and hierarchy."""
    ends = []
    stack = [(path, bit, 0)]
    visited = set()
    while stack:
        path, bit, inverters = stack.pop()
        if (path, bit) in visited:
            continue
        visited.add((path, bit))
        module = module_of(path)
        loads, outputs = module_index(module)
        for cell_name, pin, position in loads.get(bit, []):
            cell = modules[module]["cells"][cell_name]
            kind = cell_kind(cell["type"])
            if kind == "flop" and pin == "SI":
                ends.append(("flop", path, cell_name, inverters))
            elif kind == "latch" and pin == "D":
                ends.append(("latch", path, cell_name, inverters))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = cell["connections"].get("Y", [None])[0]
                if isinstance(output, int):
                    stack.append((path, output, inverters + (kind == "inverter")))
            elif kind == "module":
                if pin not in modules[cell["type"]]["ports"]:
                    raise CheckError(f"{cell['type']} has no port {pin}, which {module}/{cell_name} connects")
                inner_bits = modules[cell["type"]]["ports"][pin]["bits"]
                if position >= len(inner_bits):
                    raise CheckError(f"{module}/{cell_name} connects more bits to {pin} than {cell['type']} has")
                inner = inner_bits[position]
                if isinstance(inner, int):
                    stack.append((path + ((cell_name, cell["type"]),), inner, inverters))
        for port, position in outputs.get(bit, []):
            if not path:
                if port == "scan_out":
                    ends.append(("port", (), port_bit_name(module, port, position), inverters))
                continue
            instance, _ = path[-1]
            parent = path[:-1]
            outer = modules[module_of(parent)]["cells"][instance]["connections"].get(port, [None] * (position + 1))
            outer = outer[position]
            if isinstance(outer, int):
                stack.append((parent, outer, inverters))
    return ends


scan_flop_counts = {}


def count_scan_flops(module):
    counts = scan_flop_counts
    if module not in counts:
        total = 0
        for cell in modules[module]["cells"].values():
            kind = cell_kind(cell["type"])
            if kind == "flop":
                total += 1
            elif kind == "module":
                total += count_scan_flops(cell["type"])
        counts[module] = total
    return counts[module]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chain(chain, seen):
    top_ports = modules[arguments.top]["ports"]
    for port in ("scan_in", "scan_out"):
        if port not in top_ports or len(top_ports[port]["bits"]) <= chain:
            raise CheckError(f"{arguments.top} has no port {port}[{chain}]")
    bit = top_ports["scan_in"]["bits"][chain]
    if not isinstance(bit, int):
        raise CheckError(f"scan_in[{chain}] is tied to {bit}")
    path = ()
    flops = []
    owners = []
    latches_seen = set()
    latches = 0
    inverters = 0
    while True:
        ends = scan_loads(path, bit)
        if len(ends) != 1:
            where = full_name(path, net_name(module_of(path), bit))
            raise CheckError(f"{len(ends)} scan loads on net {where} after {len(flops)} flops")
        kind, path, name, passed = ends[0]
        inverters += passed
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckError(f"ends at port {name} after {len(flops)} flops")
            break
        cell = modules[module_of(path)]["cells"][name]
        key = full_name(path, name)
        if kind == "latch":
            if key in latches_seen:
                raise CheckError(f"meets the latch {key} twice")
            latches_seen.add(key)
            latches += 1
            bit = cell["connections"].get("Q", [None])[0]
            if not isinstance(bit, int):
                raise CheckError(f"the latch {key} has no Q net")
            continue
        if key in seen:
            raise CheckError(f"meets {key} twice")
        seen.add(key)
        flops.append(key)
        owners.append(path[0][0] if path else arguments.top)
        bit = cell["connections"].get("QN", [None])[0]
        if not isinstance(bit, int):
            raise CheckError(f"{key} has no QN net")
    if not flops:
        raise CheckError("holds no scan flop")
    return {"flops": flops, "owners": owners, "latches": latches, "inverters": inverters,
            "inverted": (len(flops) + inverters) % 2 == 1}


seen = set()
traced = {}
errors = {}
try:
    for chain in range(chains):
        try:
            traced[chain] = trace_chain(chain, seen)
        except CheckError as error:
            errors[chain] = str(error)
    scan_flop_total = count_scan_flops(arguments.top)
except CheckError as error:
    fail(str(error))
if not traced:
    for chain, error in sorted(errors.items()):
        print(f"FAIL chain {chain}: {error}")
    fail("no chain could be traced")

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# Each chain gets 0011 repeated, a walking one and a walking zero placed by
# chain number, then pseudo-random bits seeded by chain number, so that two
# chains crossed or shorted show up.
pattern_length = 64
longest = max(len(result["flops"]) for result in traced.values())
cycles = longest + pattern_length + 16


def chain_stimulus(chain):
    generator = random.Random(chain + 1)
    bits = [int(bit) for bit in "0011" * 8]
    walk = [0] * 16
    walk[chain % 16] = 1
    bits += walk + [1 - bit for bit in walk]
    bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
    return bits


stimulus = {chain: chain_stimulus(chain) for chain in range(chains)}
with open(os.path.join(work, "stimulus.txt"), "w") as output:
    for cycle in range(cycles):
        output.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Shift mode: scan_en high, resets released, every other input low. The
# clocks share one waveform, as in scan shift. scan_out is sampled while the
# clock is low, where a chain that ends in a flop and one that ends in a
# lockup latch both show the same bit.
clock_names = arguments.clocks.split()
connections = []
for port, value in modules[arguments.top]["ports"].items():
    width = len(value["bits"])
    if value["direction"] == "output":
        source = "scan_out" if port == "scan_out" else ""
    elif port in clock_names:
        source = "clock"
    elif port == "scan_en":
        source = "1'b1"
    elif port == "scan_in":
        source = "scan_in"
    elif re.fullmatch(r"\w*rst_n", port):
        source = f"{width}'b" + "1" * width
    else:
        source = f"{width}'b0"
    connections.append(f"    .{port} ({source})")
port_list = ",\n".join(connections)

testbench = os.path.join(work, "scan_flush_tb.sv")
with open(testbench, "w") as output:
    output.write(f"""module scan_flush_tb;

  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire  [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [{cycles}];
  integer response;

  {arguments.top} dut (
{port_list}
  );

  initial begin
    $readmemb("{work}/stimulus.txt", stimulus);
    response = $fopen("{work}/response.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #2 $fwrite(response, "%b\\n", scan_out);
      #3 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
""")

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Clock gates of other sizes and flavours than the models folder holds get
# the same behaviour: the enable or test enable is latched while the clock
# is low.
with open(cell_models) as text:
    defined = set(re.findall(r"^module (\S+)\(", text.read(), re.MULTILINE))
for path in model_files:
    with open(path) as text:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", text.read(), re.MULTILINE))
defined |= design_modules

extra = []
used = {}
for name in design_modules:
    for cell_name, cell in modules[name]["cells"].items():
        used.setdefault(cell["type"], (name, cell_name, bool(cell["connections"])))
        if cell["connections"]:
            used[cell["type"]] = (name, cell_name, True)
for cell_type, (module, cell_name, connected) in sorted(used.items()):
    if cell_type in defined:
        continue
    if CLOCK_GATE.fullmatch(cell_type):
        extra.append(f"""module {cell_type} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
""")
    elif not connected:
        extra.append(f"module {cell_type} ();\nendmodule\n")
    else:
        fail(f"no model for cell {cell_type} ({module}/{cell_name})")
extra_models = os.path.join(work, "extra_models.sv")
with open(extra_models, "w") as output:
    output.write("\n".join(extra))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The data-flow optimizer is switched off and the C++ is built unoptimized:
# on the whole block it took a quarter of an hour, and the flush itself
# runs in seconds either way.
build = os.path.join(work, "obj")
shutil.rmtree(build, ignore_errors=True)
for stale in ("response.txt",):
    if os.path.exists(os.path.join(work, stale)):
        os.remove(os.path.join(work, stale))
run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_flush_tb",
     "-Mdir", build, "-o", "scan_flush", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
     "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-IMPLICITSTATIC", "-fno-dfg", "-CFLAGS", "-O0",
     cell_models, extra_models, *model_files, *arguments.netlist, testbench],
    os.path.join(work, "verilator.log"))
run([os.path.join(build, "scan_flush")], os.path.join(work, "simulation.log"))

response_path = os.path.join(work, "response.txt")
if not os.path.isfile(response_path):
    fail(f"the simulation wrote no {response_path}")
with open(response_path) as text:
    lines = text.read().split()
if len(lines) != cycles:
    fail(f"{response_path} holds {len(lines)} samples of {cycles}")
for number, line in enumerate(lines):
    if len(line) != chains or set(line) - {"0", "1"}:
        fail(f"{response_path} line {number + 1} is not {chains} binary digits: {line}")
response = {chain: [int(line[chains - 1 - chain]) for line in lines] for chain in range(chains)}

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

print(f"scan_flush: {arguments.top}, {chains} chains, {cycles} shift cycles in a two-state simulation, "
      f"{len(seen)} of {scan_flop_total} scan flops on a chain")
print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'latches':>7} {'polarity':>9} "
      f"{'compared':>8} {'mismatches':>10}  result")
failed = []
for chain in range(chains):
    if chain in errors:
        print(f"{chain:>5} {'-':>6} {'-':>9} {'-':>7} {'-':>9} {'-':>8} {'-':>10}  FAIL trace: {errors[chain]}")
        failed.append(chain)
        continue
    result = traced[chain]
    length = len(result["flops"])
    flip = 1 if result["inverted"] else 0
    mismatches = [cycle for cycle in range(length, cycles)
                  if response[chain][cycle] != stimulus[chain][cycle - length] ^ flip]
    compared = cycles - length
    detail = "pass"
    if mismatches:
        detail = f"FAIL first mismatch at shift cycle {mismatches[0]}"
        failed.append(chain)
    polarity = "inverted" if result["inverted"] else "true"
    print(f"{chain:>5} {length:>6} {result['inverters']:>9} {result['latches']:>7} {polarity:>9} "
          f"{compared:>8} {len(mismatches):>10}  {detail}")

# Flops of each chain by top-level instance
for chain, result in sorted(traced.items()):
    owners = {}
    for owner in result["owners"]:
        owners[owner] = owners.get(owner, 0) + 1
    if len(owners) > 1:
        print(f"chain {chain} segments: " + ", ".join(f"{owner} {count}" for owner, count in owners.items()))

problems = []
if failed:
    problems.append(f"{len(failed)} of {chains} chains failed")
if len(seen) != scan_flop_total:
    problems.append(f"{scan_flop_total - len(seen)} of {scan_flop_total} scan flops are on no traced chain")
if problems:
    fail(" and ".join(problems))
print(f"PASS scan_flush: {chains} chains flushed, {len(seen)} scan flops")
