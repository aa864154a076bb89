#!/usr/bin/env python3
# ============================================================================
# clock_check.py   Clock insertion, skew and balance at SS and FF
# ============================================================================

"""usage: clock_check.py --level slice|top --database ODB --sdc SDC --platform-dir DIR
            --work DIR [--macro-liberty LIB ...] [--view CORNER=LIB ...] [--spef SPEF]"""

import argparse
import os
import re
import shutil
import statistics
import subprocess
import sys

CORNERS = ("SS", "FF")
PORT_LIMIT_PS = 30.0
BALANCE_LIMIT_PS = 20.0
HARDENED = "dcr_slice"

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("slice", "top"), required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--platform-dir", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--macro-liberty", action="append", default=[])
parser.add_argument("--view", action="append", default=[], help="CORNER=LIB, the slice view of a corner")
parser.add_argument("--spef", default="", help="SPEF, with {corner} where each corner has its own")
parser.add_argument("--clock-layer", help="layer of the estimated clock wires, without a SPEF")
parser.add_argument("--threads", type=int, default=3)
arguments = parser.parse_args()

clocks = ["clk"] if arguments.level == "slice" else ["clk", "axi_clk"]
current_corner = None
clock_layer = arguments.clock_layer or ("M5" if arguments.level == "slice" else "M7")
failures = []


def fail(message):
    print(f"FAIL clock_check: {message}")
    sys.exit(1)


def result(label, value, limit, good):
    value_text = f"{value:9.1f}" if isinstance(value, float) else f"{value:>9}"
    limit_text = f"{limit:6.0f}" if limit is not None else f"{'':>6}"
    verdict = "" if limit is None else ("pass" if good else "FAIL")
    print(f"  {label:<44} {value_text} {limit_text}  {verdict}")
    if limit is not None and not good:
        failures.append(f"{label} at {current_corner}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if shutil.which("openroad") is None:
    fail("openroad is not installed")
for path in [arguments.database, arguments.sdc] + arguments.macro_liberty:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

views = {}
for entry in arguments.view:
    corner, _, path = entry.partition("=")
    views[corner] = path
if arguments.level == "top":
    for corner in CORNERS:
        if corner not in views:
            fail(f"no slice view for {corner}")
        if not os.path.isfile(views[corner]):
            fail(f"slice view {views[corner]} does not exist")


def view_insertion(path):
    """The clock pin's min and max clock tree paths, rise tables of transition and ps."""
    with open(path) as text:
        content = text.read()
    match = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n\s*pin\s*\(', content, re.DOTALL)
    if match is None:
        fail(f"{path} has no pin clk")
    found = {}
    for timing in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*(?:timing_sense\s*:\s*\w+\s*;\s*)?"
                              r"cell_rise\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*"
                              r"values\s*\(\s*\"([^\"]*)\"", match.group(1)):
        points = [float(value) for value in timing.group(2).split(",")]
        values = [float(value) for value in timing.group(3).split(",")]
        if len(points) != len(values) or len(points) < 2:
            fail(f"{path}: the {timing.group(1)} clock tree path is no table")
        found[timing.group(1)] = list(zip(points, values))
    if set(found) != {"min", "max"}:
        fail(f"{path} has no min and max clock tree path tables on clk")
    return found["min"], found["max"]


def interpolate(table, x):
    for index in range(1, len(table) - 1):
        if x <= table[index][0]:
            break
    else:
        index = len(table) - 1
    (x0, y0), (x1, y1) = table[index - 1], table[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# The slice's registers stand at its pin's arrival plus the midpoint of the
# view's early and late mean latency, read at the pin's transition
def register_insertion(insertion, slew):
    low, high = insertion
    return (interpolate(low, slew) + interpolate(high, slew)) / 2


# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

def measure(corner):
    os.makedirs(arguments.work, exist_ok=True)
    output = os.path.join(arguments.work, f"arrivals_{corner}.tsv")
    log = os.path.join(arguments.work, f"arrivals_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    spef = arguments.spef.replace("{corner}", corner)
    if spef and not os.path.isfile(spef):
        fail(f"SPEF {spef} does not exist")
    environment = dict(os.environ, DATABASE=arguments.database, PLATFORM_DIR=arguments.platform_dir,
                       CORNER=corner, SDC=arguments.sdc, CLOCKS=" ".join(clocks), CLOCK_LAYER=clock_layer,
                       OUTPUT=output, SPEF=spef,
                       MACRO_LIBERTY=" ".join(arguments.macro_liberty),
                       EXTRA_LIBERTY=views.get(corner, ""))
    with open(log, "w") as text:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(arguments.threads),
                                 "checks/clock_arrivals.tcl"], env=environment, stdout=text,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        errors = [line.strip() for line in text if "clock_arrivals:" in line and "Error" in line]
    if status != 0:
        if errors:
            fail(errors[-1].split("clock_arrivals: ", 1)[1] + f" ({corner})")
        fail(f"openroad exited with {status} at {corner}, see {log}")

    sinks = []
    slews = {}
    trees = {}
    parasitics = None
    ended = False
    with open(output) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "tree" and len(fields) == 5:
                trees[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "parasitics" and len(fields) == 2:
                parasitics = fields[1]
            elif fields[0] == "sink" and len(fields) == 7:
                sinks.append({"kind": fields[1], "clock": fields[2], "port": fields[3] == "1",
                              "arrival": float(fields[4]), "name": fields[5], "master": fields[6]})
            elif fields[0] == "slew" and len(fields) == 3:
                slews[fields[1]] = float(fields[2])
            elif fields == ["end"]:
                ended = True
            else:
                fail(f"{output} line {number} is not understood: {line.strip()}")
    if not ended or parasitics is None or set(trees) != set(clocks):
        fail(f"{output} is incomplete")
    for sink in sinks:
        if sink["kind"] == "macro":
            if sink["name"] not in slews:
                fail(f"{output} gives no transition at {sink['name']}")
            sink["slew"] = slews[sink["name"]]
    return sinks, trees, parasitics


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def spread(values):
    return max(values) - min(values)


def port_registers(label, flops, reference):
    port_flops = [sink for sink in flops if sink["port"]]
    if not port_flops:
        result(f"{label} port registers", "none", None, True)
        return
    worst = max(port_flops, key=lambda sink: abs(sink["arrival"] - reference))
    offset = worst["arrival"] - reference
    result(f"{label} port registers ({len(port_flops)}), worst", offset, PORT_LIMIT_PS,
           abs(offset) <= PORT_LIMIT_PS)
    print(f"    worst at {worst['name']}")


def judge_slice(sinks):
    flops = [sink for sink in sinks if sink["kind"] == "flop"]
    macros = [sink for sink in sinks if sink["kind"] == "macro"]
    if not flops:
        fail("no flip-flop is clocked")
    times = [sink["arrival"] for sink in flops]
    mean = statistics.fmean(times)
    result(f"flip-flops ({len(flops)}), earliest", min(times), None, True)
    result("flip-flops, mean", mean, None, True)
    result("flip-flops, latest", max(times), None, True)
    result("flip-flops, skew", spread(times), None, True)
    for sink in sorted(macros, key=lambda sink: sink["name"]):
        result(f"{sink['name']}", sink["arrival"], None, True)
    if macros:
        macro_times = [sink["arrival"] for sink in macros]
        result("macros against the flip-flop mean, earliest", min(macro_times) - mean, None, True)
        result("macros against the flip-flop mean, latest", max(macro_times) - mean, None, True)
        result("skew over flip-flops and macros", spread(times + macro_times), None, True)
    port_registers("clk", flops, mean)
    latches = [sink for sink in sinks if sink["kind"] == "latch"]
    if latches:
        print(f"  {len(latches)} lockup latches are left out, since they take the falling edge")


def judge_top(sinks, insertion):
    slices = sorted((sink for sink in sinks if sink["master"] == HARDENED and sink["clock"] == "clk"),
                    key=lambda sink: sink["name"])
    if not slices:
        fail(f"no {HARDENED} clock pin is clocked by clk")
    middles = [register_insertion(insertion, sink["slew"]) for sink in slices]
    print(f"  slice registers taken at the pin plus {min(middles):.1f} to {max(middles):.1f} ps, the view's"
          f" mean register insertion at the pin's transition")

    pins = [sink["arrival"] for sink in slices]
    for sink in slices:
        result(f"{sink['name']}", sink["arrival"], None, True)
    result("slice clock pins, spread", spread(pins), BALANCE_LIMIT_PS, spread(pins) <= BALANCE_LIMIT_PS)

    column = {}
    for sink, middle in zip(slices, middles):
        column[sink["name"].split("/")[0] + " registers"] = sink["arrival"] + middle
    reference = statistics.fmean(column.values())
    own = {}
    for clock in clocks:
        flops = [sink for sink in sinks if sink["kind"] == "flop" and sink["clock"] == clock]
        if not flops:
            fail(f"no register of the top is clocked by {clock}")
        own[clock] = flops
        column[f"top {clock} registers, mean ({len(flops)})"] = statistics.fmean(sink["arrival"] for sink in flops)
    for label, value in column.items():
        result(label, value, None, True)
    values = list(column.values())
    result("column and top registers, spread", spread(values), BALANCE_LIMIT_PS,
           spread(values) <= BALANCE_LIMIT_PS)
    axi = statistics.fmean(sink["arrival"] for sink in own["axi_clk"])
    result("axi_clk against the slice registers", axi - reference, BALANCE_LIMIT_PS,
           abs(axi - reference) <= BALANCE_LIMIT_PS)
    for clock in clocks:
        times = [sink["arrival"] for sink in own[clock]]
        result(f"top {clock} registers, skew", spread(times), None, True)
        port_registers(f"top {clock}", own[clock], statistics.fmean(times))


for corner in CORNERS:
    current_corner = corner
    sinks, trees, parasitics = measure(corner)
    print(f"clock_check: {arguments.level} {os.path.basename(arguments.database)} at {corner}, "
          f"parasitics {parasitics}")
    for clock, (total, largest) in trees.items():
        print(f"  {clock}: {total} sinks, at most {largest} on one net")
    print(f"  {'item':<44} {'ps':>9} {'limit':>6}")
    if arguments.level == "slice":
        judge_slice(sinks)
    else:
        judge_top(sinks, view_insertion(views[corner]))

if failures:
    fail(f"{len(failures)} items over their limits: " + " / ".join(failures))
print(f"PASS clock_check: {arguments.level} at {' and '.join(CORNERS)}")
