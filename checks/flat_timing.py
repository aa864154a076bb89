#!/usr/bin/env python3
# ============================================================================
# flat_timing.py   Flat top timing against the slice-view timing
# ============================================================================

"""usage: flat_timing.py --top-netlist V --slice-netlist V --top-spef SPEF --slice-spef SPEF
            --view CORNER=EARLY,LATE ... --sdc SDC --platform-dir DIR --work DIR [--macro-liberty LIB ...]"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef", required=True, help="with {corner} where each corner has its own")
parser.add_argument("--slice-spef", required=True, help="with {corner} where each corner has its own")
parser.add_argument("--view", action="append", default=[],
                    help="CORNER=EARLY,LATE, the slice's early and late views of a corner")
parser.add_argument("--sdc", required=True)
parser.add_argument("--platform-dir", required=True)
parser.add_argument("--macro-liberty", action="append", default=[])
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--ideal-clocks", action="store_true", help="for trials on a top without a tree")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if shutil.which("sta") is None:
    fail("sta is not installed")

views = {}
for entry in arguments.view:
    corner, _, paths = entry.partition("=")
    views[corner] = paths.split(",")
    if len(views[corner]) != 2:
        fail(f"--view {entry} is not CORNER=EARLY,LATE")
missing = []
for corner in CORNERS:
    for kind, path in (("top SPEF", arguments.top_spef), ("slice SPEF", arguments.slice_spef)):
        path = path.replace("{corner}", corner)
        if not os.path.isfile(path) and f"{kind} {path}" not in missing:
            missing.append(f"{kind} {path}")
    if corner not in views:
        missing.append(f"slice view for {corner}")
    else:
        missing.extend(f"slice view {path}" for path in views[corner] if not os.path.isfile(path))
for kind, path in (("top netlist", arguments.top_netlist), ("slice netlist", arguments.slice_netlist),
                   ("constraints", arguments.sdc)):
    if not os.path.isfile(path):
        missing.append(f"{kind} {path}")
for path in arguments.macro_liberty:
    if not os.path.isfile(path):
        missing.append(f"macro Liberty {path}")
if missing:
    for item in missing:
        print(f"missing {item}")
    fail(f"{len(missing)} inputs are missing, first the {missing[0]}")
os.makedirs(arguments.work, exist_ok=True)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One corner a session, flat and on the views
def session(mode, corner):
    name = f"{mode}_{corner}"
    output = os.path.join(arguments.work, f"{name}.tsv")
    log = os.path.join(arguments.work, f"{name}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, MODE=mode, CORNER=corner, PLATFORM_DIR=arguments.platform_dir,
                       SDC=arguments.sdc, TOP_NETLIST=arguments.top_netlist,
                       SLICE_NETLIST=arguments.slice_netlist,
                       TOP_SPEF=arguments.top_spef.replace("{corner}", corner),
                       SLICE_SPEF=arguments.slice_spef.replace("{corner}", corner),
                       MACRO_LIBERTY=" ".join(arguments.macro_liberty), VIEW=" ".join(views[corner]),
                       OUTPUT=output, REPORT=os.path.join(arguments.work, f"{name}_paths.txt"),
                       IDEAL_CLOCKS="1" if arguments.ideal_clocks else "0")
    with open(log, "w") as text:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "checks/flat_timing.tcl"],
                                env=environment, stdout=text, stderr=subprocess.STDOUT).returncode
    return name, status, output, log


def read_figures(name, status, output, log):
    with open(log) as text:
        lines = text.read().splitlines()
    stops = [line for line in lines if line.startswith("flat_timing: FAIL")]
    if stops:
        fail(f"{name}: {stops[0].split('FAIL ', 1)[1]}")
    if status != 0:
        fail(f"sta exited with {status} in {name}, see {log}")
    if not os.path.isfile(output):
        fail(f"{name} wrote no {output}, see {log}")
    figures = {}
    ended = False
    with open(output) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in CHECKS and len(fields) == 3:
                figures[fields[0]] = (float(fields[1]), float(fields[2]))
            elif fields[0] in ("slices", "instances") and len(fields) == 2:
                figures[fields[0]] = int(fields[1])
            elif fields == ["end"]:
                ended = True
            else:
                fail(f"{output} line {number} is not understood: {line.strip()}")
    if not ended or set(CHECKS) - set(figures):
        fail(f"{output} is incomplete")
    return figures


jobs = [(mode, corner) for corner in CORNERS for mode in ("flat", "views")]
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    finished = list(pool.map(lambda job: session(*job), jobs))
figures = {}
for name, status, output, log in finished:
    figures[name] = read_figures(name, status, output, log)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

flat_ss = figures["flat_SS"]
print(f"flat_timing: dcr_top with {flat_ss['slices']} slices flat, {flat_ss['instances']} instances, "
      f"constraints {arguments.sdc}")
print(f"  top SPEF {arguments.top_spef}, slice SPEF {arguments.slice_spef}")
if arguments.ideal_clocks:
    print("  ideal clocks: a trial, not a sign-off figure")
print(f"  {'corner':<6} {'check':<6} {'flat WNS':>9} {'flat TNS':>11} {'view WNS':>9} {'view TNS':>11} "
      f"{'difference':>10}  result")
failures = []
for corner in CORNERS:
    for check in CHECKS:
        flat_worst, flat_total = figures[f"flat_{corner}"][check]
        view_worst, view_total = figures[f"views_{corner}"][check]
        verdict = "pass" if flat_worst >= 0 else "FAIL"
        if flat_worst < 0:
            failures.append(f"{check} at {corner}")
        print(f"  {corner:<6} {check:<6} {flat_worst:9.1f} {flat_total:11.1f} {view_worst:9.1f} "
              f"{view_total:11.1f} {flat_worst - view_worst:10.1f}  {verdict}")
print("  times in ps, difference is flat WNS less view WNS")

if failures:
    fail("negative flat slack: " + ", ".join(failures))
if arguments.ideal_clocks:
    fail("clocks were ideal, so the run is a trial only")
print(f"PASS flat_timing: flat slack is positive at {', '.join(CORNERS)}")
