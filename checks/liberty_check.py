#!/usr/bin/env python3
# ============================================================================
# liberty_check.py   Block Liberty against flat timing at the ports
# ============================================================================

"""usage: liberty_check.py --top-netlist V --slice-netlist V --top-spef SPEF --slice-spef SPEF
            --model CORNER=LIB ... --sdc SDC --platform-dir DIR --work DIR
            --group NAME=PATTERNS ... [--free PORT ...] [--no-path GROUP:DIRECTION:CHECK ...]
            [--macro-liberty LIB ...] [--jobs N] [--timeout SECONDS]"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

CHECKS = ("setup", "hold")
DIRECTIONS = ("in", "out")

# Allowances in ps from run T9 (Rancagua-DCR design specification, section
# 10.9). Both levels' views hold scalar arcs made at zero
# transition, so the transitions at the block's pins and at the slice pins
# each move the flat timing against them. The views also keep one
# clock-to-output arc per edge, the late one, while flat hold timing takes
# the early arrival.
ALLOWANCE_PS = {
    "SS": {"clock": 8.0, "slice_clock": 6.0, "data": 9.0, "slice_data": 19.8, "spread": 47.4, "other": 1.0},
    "FF": {"clock": 3.1, "slice_clock": 3.1, "data": 3.9, "slice_data": 10.5, "spread": 21.6, "other": 1.0},
}


def tolerance(corner, direction, check):
    allowance = ALLOWANCE_PS[corner]
    clock = allowance["clock"] + allowance["slice_clock"]
    data = allowance["data"] + allowance["slice_data"]
    if direction == "in":
        worst = max(clock, data)
    elif check == "setup":
        worst = clock
    else:
        worst = max(clock, allowance["spread"])
    return worst + allowance["other"]


parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--slice-spef", required=True)
parser.add_argument("--model", action="append", default=[], help="CORNER=LIB, the block's Liberty at a corner")
parser.add_argument("--sdc", required=True)
parser.add_argument("--platform-dir", required=True)
parser.add_argument("--macro-liberty", action="append", default=[])
parser.add_argument("--group", action="append", default=[], help="NAME=PATTERNS, ports compared together")
parser.add_argument("--free", action="append", default=[], help="port in no group: clocks and mode pins")
parser.add_argument("--no-path", action="append", default=[], help="GROUP:DIRECTION:CHECK left untimed by the SDC")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL liberty_check: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if shutil.which("sta") is None:
    fail("sta is not installed")

models = {}
for entry in arguments.model:
    corner, _, path = entry.partition("=")
    models[corner] = path
if not models:
    fail("no --model given")
for corner in models:
    if corner not in ALLOWANCE_PS:
        fail(f"no tolerance for corner {corner}")

groups = {}
for entry in arguments.group:
    name, _, patterns = entry.partition("=")
    if not name or not patterns.split():
        fail(f"--group {entry} is not NAME=PATTERNS")
    groups[name] = patterns.split()
if not groups:
    fail("no --group given")

untimed = set()
for entry in arguments.no_path:
    fields = tuple(entry.split(":"))
    if len(fields) != 3 or fields[0] not in groups or fields[1] not in DIRECTIONS or fields[2] not in CHECKS:
        fail(f"--no-path {entry} is not GROUP:DIRECTION:CHECK of a known group")
    untimed.add(fields)

missing = []
for kind, path in [("top netlist", arguments.top_netlist), ("slice netlist", arguments.slice_netlist),
                   ("top SPEF", arguments.top_spef), ("slice SPEF", arguments.slice_spef),
                   ("constraints", arguments.sdc)] + \
                  [(f"{corner} model", path) for corner, path in models.items()] + \
                  [("macro Liberty", path) for path in arguments.macro_liberty]:
    if not os.path.isfile(path):
        missing.append(f"{kind} {path}")
if missing:
    for item in missing:
        print(f"missing {item}")
    fail(f"{len(missing)} inputs are missing, first the {missing[0]}")
os.makedirs(arguments.work, exist_ok=True)


# The model's setup and hold arcs are checks, which the SDC's delay derates
# leave alone, so the derate is read from the SDC to size that share.
def read_derate(path):
    found = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line.startswith("set_timing_derate"):
                continue
            match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)", line)
            if match is None:
                fail(f"{path} line {number}: derate not understood: {line}")
            side, factor, kind = match.group(1), float(match.group(2)), match.group(3)
            found[(side, kind)] = 1.0 - factor if side == "early" else factor - 1.0
    shares = set(round(value, 6) for value in found.values())
    if len(found) != 4 or len(shares) != 1:
        fail(f"{path} does not derate cells and nets early and late by one share: {found}")
    return shares.pop()


derate = read_derate(arguments.sdc)

# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------

# One instance of the model under a module with the block's own ports, read
# from the final netlist's header
with open(arguments.top_netlist) as text:
    netlist = text.read()
module = re.search(r"^module\s+dcr_top\b(.*?)^endmodule", netlist, re.M | re.S)
if module is None:
    fail(f"{arguments.top_netlist} holds no module dcr_top")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(1), re.M)
if not ports:
    fail(f"no ports found in module dcr_top of {arguments.top_netlist}")
wrapper = os.path.join(arguments.work, "dcr_top_model.v")
with open(wrapper, "w") as text:
    text.write(f"// Generated by checks/liberty_check.py from {arguments.top_netlist}\n")
    text.write(f"module dcr_top_model ({', '.join(name for _, _, name in ports)});\n")
    for direction, width, name in ports:
        text.write(f"  {direction} {(width or '').strip()} {name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    text.write(f"  dcr_top u_model (\n    {connections});\nendmodule\n")

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

SESSION = r"""
proc fail {message} {
  puts "liberty_check: FAIL $message"
  exit 1
}

set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

# Libraries
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform/lib/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
      fail "expected one $family $vt $corner library, found [llength $found]"
    }
    read_liberty $found
  }
}

# Design
if {$mode eq "flat"} {
  foreach library $::env(MACRO_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design dcr_top
  set slices [get_cells -filter "ref_name == dcr_slice" *]
  if {[llength $slices] == 0} {
    fail "dcr_top holds no dcr_slice instance"
  }
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design dcr_top_model
  set unconnected {}
  foreach port [get_ports *] {
    if {[llength [get_pins -quiet u_model/[get_full_name $port]]] == 0} {
      lappend unconnected [get_full_name $port]
    }
  }
  if {[llength $unconnected]} {
    fail "the model has no pin for [llength $unconnected] ports, first [lindex $unconnected 0]"
  }
}

# Constraints

# The budgets count from the clock pins in both sessions, because the model
# holds no register for at_mean_arrival to measure. The trees are therefore
# propagated only once the SDC is read. Flat, the macros have a typical view
# only and take 10%, as in the slice's own constraints.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$mode eq "flat"} {
  set typical_only [get_lib_cells -quiet {*/fakeram_32x46 */fakeram7_64x28 */fakeram_256x64 */fakeregfile_64x64}]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}

# Worst path of each group, direction and check
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

set output [open $::env(OUTPUT) w]
set grouped {}
foreach {name patterns} $::env(PORT_GROUPS) {
  foreach {direction kind} {in input out output} {
    set chosen [get_ports -quiet -filter "direction == $kind" $patterns]
    puts $output "ports\t$name\t$direction\t[llength $chosen]"
    if {![llength $chosen]} {
      continue
    }
    foreach port $chosen {
      dict set grouped [get_full_name $port] 1
    }
    foreach {check side} {setup max hold min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from $chosen -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $chosen -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $paths]} {
        puts $output "row\t$name\t$direction\t$check\tnone"
        continue
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[$path slack] < [$worst slack]} {
          set worst $path
        }
      }
      set end [$worst path]
      set start [$end start_path]
      puts $output [join [list row $name $direction $check path [ps [$worst slack]] \
        [ps [$worst target_clk_delay]] [ps [expr {[$end arrival] - [$start arrival]}]] \
        [$worst is_path_delay] [get_full_name [$start pin]] [get_full_name [$end pin]]] "\t"]
    }
  }
}
foreach port [get_ports *] {
  if {![dict exists $grouped [get_full_name $port]]} {
    puts $output "free\t[get_full_name $port]"
  }
}
puts $output "end"
close $output
puts "liberty_check: $mode at $corner done"
"""

script = os.path.join(arguments.work, "session.tcl")
with open(script, "w") as text:
    text.write(f"# Generated by checks/liberty_check.py\n{SESSION}")
group_list = " ".join(f"{name} {{{' '.join(patterns)}}}" for name, patterns in groups.items())


def session(mode, corner):
    name = f"{mode}_{corner}"
    output = os.path.join(arguments.work, f"{name}.tsv")
    log = os.path.join(arguments.work, f"{name}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, MODE=mode, CORNER=corner, PLATFORM_DIR=arguments.platform_dir,
                       SDC=arguments.sdc, TOP_NETLIST=arguments.top_netlist,
                       SLICE_NETLIST=arguments.slice_netlist, TOP_SPEF=arguments.top_spef,
                       SLICE_SPEF=arguments.slice_spef, MACRO_LIBERTY=" ".join(arguments.macro_liberty),
                       MODEL=models[corner], WRAPPER=wrapper, PORT_GROUPS=group_list, OUTPUT=output)
    start = time.monotonic()
    with open(log, "w") as text:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                    stdout=text, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return name, status, output, log, time.monotonic() - start


def read_rows(name, status, output, log):
    with open(log) as text:
        stops = [line for line in text.read().splitlines() if line.startswith("liberty_check: FAIL")]
    if stops:
        fail(f"{name}: {stops[0].split('FAIL ', 1)[1]}")
    if status == "timeout":
        fail(f"{name} took more than {arguments.timeout} s, see {log}")
    if status != 0:
        fail(f"sta exited with {status} in {name}, see {log}")
    if not os.path.isfile(output):
        fail(f"{name} wrote no {output}, see {log}")
    rows, counts, free = {}, {}, []
    ended = False
    with open(output) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "ports" and len(fields) == 4:
                    counts[(fields[1], fields[2])] = int(fields[3])
                elif fields[0] == "row" and len(fields) == 5 and fields[4] == "none":
                    rows[tuple(fields[1:4])] = None
                elif fields[0] == "row" and len(fields) == 11 and fields[4] == "path":
                    rows[tuple(fields[1:4])] = {
                        "slack": float(fields[5]), "clock": float(fields[6]), "data": float(fields[7]),
                        "bounded": fields[8] == "1", "start": fields[9], "end": fields[10]}
                elif fields[0] == "free" and len(fields) == 2:
                    free.append(fields[1])
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                fail(f"{output} line {number} is not understood: {line.strip()}")
    if not ended:
        fail(f"{output} is incomplete")
    return rows, counts, free


jobs = [(mode, corner) for corner in models for mode in ("flat", "model")]
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 2))) as pool:
    finished = list(pool.map(lambda job: session(*job), jobs))
results, seconds = {}, {}
for name, status, output, log, elapsed in finished:
    results[name] = read_rows(name, status, output, log)
    seconds[name] = elapsed

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Share of the difference that the derates explain. A model input arc folds
# the clock latency and the data delay into one check, which no delay
# derate reaches, while flat timing derates both. A row bounded by a
# maximum delay that ignores clock latency (the raw resets) is compared
# with that latency added back, because the model cannot leave it out.
def expected(check, flat, model):
    latency = flat["clock"] - model["clock"]
    if flat["bounded"]:
        share = latency / (1 - derate) + flat["data"] * derate / (1 + derate)
    elif check == "setup":
        share = latency * derate / (1 - derate) + flat["data"] * derate / (1 + derate)
    else:
        share = latency * derate / (1 + derate) + flat["data"] * derate / (1 - derate)
    return -share


print(f"liberty_check: dcr_top Liberty against flat timing, constraints {arguments.sdc}, "
      f"derate {derate * 100:.0f}%")
print(f"  {'group':<8} {'dir':<3} {'corner':<6} {'check':<5} {'flat':>8} {'model':>8} {'diff':>8} "
      f"{'derate':>8} {'rest':>7} {'limit':>6}  result")
failures = []
for corner in models:
    flat_rows, flat_counts, flat_free = results[f"flat_{corner}"]
    model_rows, model_counts, model_free = results[f"model_{corner}"]
    if flat_counts != model_counts:
        fail(f"port counts differ at {corner}: flat {flat_counts}, model {model_counts}")
    for run, free in (("flat", flat_free), ("model", model_free)):
        stray = sorted(set(free) - set(arguments.free))
        if stray:
            fail(f"{len(stray)} ports of the {run} run at {corner} are in no group, first {stray[0]}")
    for name in groups:
        if not any(flat_counts.get((name, direction)) for direction in DIRECTIONS):
            fail(f"group {name} matches no port")
        compared = 0
        for direction in DIRECTIONS:
            if not flat_counts.get((name, direction)):
                continue
            for check in CHECKS:
                key = (name, direction, check)
                if key not in flat_rows or key not in model_rows:
                    fail(f"{name} {direction} {check} at {corner} is missing from a report")
                flat, model = flat_rows[key], model_rows[key]
                label = f"  {name:<8} {direction:<3} {corner:<6} {check:<5}"
                if key in untimed:
                    if flat is None and model is None:
                        print(f"{label} no path in either run, untimed by the constraints")
                        continue
                    print(f"{label} a path where the constraints leave none")
                    failures.append(f"{name} {direction} {check} at {corner} is timed")
                    continue
                if flat is None or model is None:
                    side = "flat" if flat is None else "model"
                    print(f"{label} no {side} path")
                    failures.append(f"{name} {direction} {check} at {corner} has no {side} path")
                    continue
                compared += 1
                difference = flat["slack"] - model["slack"]
                share = expected(check, flat, model) if direction == "in" else 0.0
                rest = difference - share
                limit = tolerance(corner, direction, check)
                good = abs(rest) <= limit
                print(f"{label} {flat['slack']:8.1f} {model['slack']:8.1f} {difference:8.1f} {share:8.1f} "
                      f"{rest:7.1f} {limit:6.1f}  {'pass' if good else 'FAIL'}")
                if not good:
                    failures.append(f"{name} {direction} {check} at {corner} off by {rest:+.1f} ps")
        if not compared:
            failures.append(f"{name} has no compared path at {corner}")
print("  slacks in ps with budgets from the clock pins, rest is the difference less the derate share")
print("  sessions: " + ", ".join(f"{name} {elapsed:.0f} s" for name, elapsed in seconds.items()))

if failures:
    fail(f"{len(failures)} rows off: " + "; ".join(failures))
print(f"PASS liberty_check: {len(groups)} port groups within tolerance at {', '.join(models)}")
