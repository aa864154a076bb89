#!/usr/bin/env python3
# ============================================================================
# liberty_check.py   Early and late views against flat timing
# ============================================================================

"""usage: liberty_check.py --top-netlist V --slice-netlist V --top-spef SPEF --slice-spef SPEF
            --top-early CORNER=LIB --top-late CORNER=LIB --slice-early CORNER=LIB --slice-late CORNER=LIB ...
            --sdc MODE=SDC ... --platform-dir DIR --work DIR
            --group NAME=PATTERNS ... [--free PORT ...] --slice-group NAME=PATTERNS ... [--slice-free PIN ...]
            [--no-path GROUP:DIRECTION:CHECK[:MODE] ...] [--common-clock GROUP:DIRECTION:CHECK=PS ...]
            [--optimism PS] [--pessimism PS] [--insertion PS] [--macro-liberty LIB ...]
            [--jobs N] [--threads N] [--timeout SECONDS]"""

import argparse
import bisect
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

CHECKS = ("setup", "hold")
DIRECTIONS = ("in", "out")
SIDES = ("early", "late")
VIEWS = [(level, side) for level in ("top", "slice") for side in SIDES]

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--slice-spef", required=True)
for level, side in VIEWS:
    parser.add_argument(f"--{level}-{side}", action="append", default=[], metavar="CORNER=LIB",
                        help=f"the {side} view of dcr_{level} at a corner")
parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC", help="the top's constraints of a mode")
parser.add_argument("--platform-dir", required=True)
parser.add_argument("--macro-liberty", action="append", default=[])
parser.add_argument("--group", action="append", default=[], help="NAME=PATTERNS, block ports compared together")
parser.add_argument("--free", action="append", default=[], help="block port in no group: clocks and mode pins")
parser.add_argument("--slice-group", action="append", default=[], help="NAME=PATTERNS, slice pins compared together")
parser.add_argument("--slice-free", action="append", default=[], help="slice pin in no group")
parser.add_argument("--no-path", action="append", default=[], help="GROUP:DIRECTION:CHECK[:MODE] left untimed")
parser.add_argument("--common-clock", action="append", default=[],
                    help="GROUP:DIRECTION:CHECK=PS, pessimism allowed on a row that leaves and re-enters a slice")
parser.add_argument("--optimism", type=float, default=2.0, help="ps a view may be optimistic")
parser.add_argument("--pessimism", type=float, default=10.0, help="ps a view may be pessimistic")
parser.add_argument("--insertion", type=float, default=2.0, help="ps a clock tree path may be off either way")
parser.add_argument("--insertion-mode", default="func",
                    help="the mode whose registers the clock tree paths give, and the only one they are judged in")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--threads", type=int, default=2, help="threads of one session")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL liberty_check: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if shutil.which("sta") is None:
    fail("sta is not installed")


def pairs(entries, option):
    found = {}
    for entry in entries:
        key, _, value = entry.partition("=")
        if not key or not value:
            fail(f"--{option} {entry} is not NAME=VALUE")
        if key in found:
            fail(f"--{option} {key} is given twice")
        found[key] = value
    return found


views = {(level, side): pairs(getattr(arguments, f"{level}_{side}"), f"{level}-{side}") for level, side in VIEWS}
corners = list(views[("top", "late")])
if not corners:
    fail("no --top-late view given")
for (level, side), paths in views.items():
    if sorted(paths) != sorted(corners):
        fail(f"--{level}-{side} names corners {sorted(paths)}, the other views {sorted(corners)}")
modes = pairs(arguments.sdc, "sdc")
if not modes:
    fail("no --sdc given")

groups = {}
for level, entries in (("block", arguments.group), ("slice", arguments.slice_group)):
    for name, patterns in pairs(entries, "group" if level == "block" else "slice-group").items():
        if not patterns.split():
            fail(f"group {name} has no pattern")
        if name in groups:
            fail(f"group {name} is named at both levels")
        groups[name] = (level, patterns.split())
if not any(level == "block" for level, _ in groups.values()):
    fail("no --group given")
if not any(level == "slice" for level, _ in groups.values()):
    fail("no --slice-group given")


def row_key(text, option):
    fields = tuple(text.split(":"))
    if len(fields) not in (3, 4) or fields[0] not in groups or fields[1] not in DIRECTIONS \
            or fields[2] not in CHECKS or (len(fields) == 4 and fields[3] not in modes):
        fail(f"--{option} {text} is not GROUP:DIRECTION:CHECK[:MODE] of a known group and mode")
    return fields


untimed = set()
for entry in arguments.no_path:
    fields = row_key(entry, "no-path")
    untimed.update([fields] if len(fields) == 4 else [fields + (mode,) for mode in modes])
common_clock = {}
for entry in arguments.common_clock:
    key, _, value = entry.partition("=")
    fields = row_key(key, "common-clock")
    if len(fields) != 3:
        fail(f"--common-clock {entry} names a mode, and the bound holds for every mode")
    try:
        common_clock[fields] = float(value)
    except ValueError:
        fail(f"--common-clock {entry} gives no ps")
    if common_clock[fields] < arguments.pessimism:
        fail(f"--common-clock {entry} is below the pessimism bound of {arguments.pessimism:g} ps")

missing = []
for kind, path in [("top netlist", arguments.top_netlist), ("slice netlist", arguments.slice_netlist),
                   ("top SPEF", arguments.top_spef), ("slice SPEF", arguments.slice_spef)] + \
                  [(f"{mode} constraints", path) for mode, path in modes.items()] + \
                  [(f"{corner} {level} {side} view", paths[corner]) for (level, side), paths in views.items()
                   for corner in corners] + \
                  [("macro Liberty", path) for path in arguments.macro_liberty]:
    if not os.path.isfile(path):
        missing.append(f"{kind} {path}")
if missing:
    for item in missing:
        print(f"missing {item}")
    fail(f"{len(missing)} inputs are missing, first the {missing[0]}")
os.makedirs(arguments.work, exist_ok=True)


# The derates touch delays and leave checks alone, so that a clock tree path
# is derated here before it meets flat timing.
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
            found[(match.group(1), match.group(3))] = float(match.group(2))
    factors = {side: {found.get((side, kind)) for kind in ("cell_delay", "net_delay")} for side in SIDES}
    if any(len(values) != 1 or None in values for values in factors.values()):
        fail(f"{path} does not derate cells and nets alike, early and late: {found}")
    return {side: values.pop() for side, values in factors.items()}


derates = {mode: read_derate(path) for mode, path in modes.items()}


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def braced(text, start):
    """End of the group whose opening brace is at start."""
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return brace.start()
    fail("a Liberty group is not closed")


def numbers(text):
    return [float(value) for value in re.sub(r'[\s"\\]', "", text).split(",")]


def attribute(group, name):
    found = re.search(rf'\b{name}\s*:\s*"?([^";]*)"?\s*;', group)
    return found.group(1).strip() if found else ""


def read_view(path):
    """{pin: {"clock": bool, "arcs": set of (related pin, timing type, when), "trees": {type: table}}}"""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = text[match.end():braced(text, match.end() - 1)]
        pin = pins.setdefault(name, {"clock": False, "arcs": set(), "trees": {}})
        pin["clock"] = attribute(body, "clock") == "true"
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = body[timing.end():braced(body, timing.end() - 1)]
            timing_type = attribute(group, "timing_type")
            pin["arcs"].add((attribute(group, "related_pin"), timing_type, attribute(group, "when")))
            if timing_type not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            table = re.search(r'\bcell_rise\s*\(\s*\w*\s*\)\s*\{[^{}]*?index_1\s*\(([^)]*)\)\s*;[^{}]*?'
                              r'values\s*\(([^)]*)\)\s*;', group)
            if table is None:
                fail(f"{path}: the {timing_type} of pin {name} has no cell_rise table")
            index, values = numbers(table.group(1)), numbers(table.group(2))
            if len(index) != len(values) or len(index) < 2 or index != sorted(index):
                fail(f"{path}: the {timing_type} table of pin {name} is not one row over its index")
            pin["trees"][timing_type] = (index, values)
    if not pins:
        fail(f"{path} holds no pin")
    return pins


# Linear between index points and beyond the last two, as the timer reads
# a table
def interpolate(table, point):
    index, values = table
    right = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    left = right - 1
    share = (point - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


# Both views of a pair must hold the same pins and arcs. The timer finds a
# late arc by its early one and quietly keeps the early arc where the late
# view has none.
trees = {}
for corner in corners:
    for level in ("top", "slice"):
        pair = {side: read_view(views[(level, side)][corner]) for side in SIDES}
        for side, other in (("early", "late"), ("late", "early")):
            for name, pin in sorted(pair[other].items()):
                lacking = sorted(pin["arcs"] - pair[side].get(name, {"arcs": set()})["arcs"])
                if name not in pair[side]:
                    fail(f"the {corner} {side} view of dcr_{level} has no pin {name}, which the {other} view has")
                if lacking:
                    related, timing_type, when = lacking[0]
                    fail(f"the {corner} {side} view of dcr_{level} lacks {len(lacking)} arcs of the {other} view, "
                         f"first the {timing_type} arc of {name} from {related or 'no pin'}"
                         + (f" when {when}" if when else ""))
        for side in SIDES:
            timing_type = "min_clock_tree_path" if side == "early" else "max_clock_tree_path"
            tables = {name: pin["trees"][timing_type] for name, pin in pair[side].items()
                      if pin["clock"] and timing_type in pin["trees"]}
            clocks = sorted(name for name, pin in pair[side].items() if pin["clock"])
            if not clocks or sorted(tables) != clocks:
                fail(f"the {corner} {side} view of dcr_{level} has clock pins {clocks}, "
                     f"{timing_type} tables on {sorted(tables)}")
            trees[(level, side, corner)] = tables

# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------

# One instance of the top's view under a module with the block's own ports,
# read from the final netlist's header
with open(arguments.top_netlist) as text:
    netlist = text.read()
module = re.search(r"^module\s+dcr_top\b(.*?)^endmodule", netlist, re.M | re.S)
if module is None:
    fail(f"{arguments.top_netlist} holds no module dcr_top")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(1), re.M)
if not ports:
    fail(f"no ports found in module dcr_top of {arguments.top_netlist}")
wrapper = os.path.join(arguments.work, "dcr_top_view.v")
with open(wrapper, "w") as text:
    text.write(f"// Generated by checks/liberty_check.py from {arguments.top_netlist}\n")
    text.write(f"module dcr_top_view ({', '.join(name for _, _, name in ports)});\n")
    for direction, width, name in ports:
        text.write(f"  {direction} {(width or '').strip()} {name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    text.write(f"  dcr_top u_view (\n    {connections});\nendmodule\n")

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

SESSION = r"""
proc fail {message} {
  puts "liberty_check: FAIL $message"
  exit 1
}

set kind $::env(KIND)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform/lib/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
      fail "expected one $family $vt $corner library, found [llength $found]"
    }
    read_liberty $found
  }
}

# The chip reads a view pair as the early and the late library of one name
if {$kind eq "flat"} {
  foreach library $::env(MACRO_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design dcr_top
  set slices [get_cells -filter "ref_name == dcr_slice" *]
  if {![llength $slices]} {
    fail "dcr_top holds no dcr_slice instance"
  }
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
} elseif {$kind eq "block"} {
  read_liberty -min $::env(EARLY)
  read_liberty -max $::env(LATE)
  read_verilog $::env(WRAPPER)
  link_design dcr_top_view
  set unconnected {}
  foreach port [get_ports *] {
    if {![llength [get_pins -quiet u_view/[get_full_name $port]]]} {
      lappend unconnected [get_full_name $port]
    }
  }
  if {[llength $unconnected]} {
    fail "the top's view has no pin for [llength $unconnected] ports, first [lindex $unconnected 0]"
  }
} else {
  read_liberty -min $::env(EARLY)
  read_liberty -max $::env(LATE)
  read_verilog $::env(TOP_NETLIST)
  link_design dcr_top
  set slices [get_cells -filter "ref_name == dcr_slice" *]
  if {![llength $slices]} {
    fail "dcr_top holds no dcr_slice instance"
  }
  foreach slice $slices {
    if {[get_property $slice is_hierarchical]} {
      fail "[get_full_name $slice] is not read as a view"
    }
  }
  read_spef $::env(TOP_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The budgets count from the clock pins in every session, because a view
# holds no register for at_mean_arrival to measure. The trees are therefore
# propagated only once the constraints are read. Flat, the macros have a
# typical view only and take 10%, as in the slice's own constraints.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$kind eq "flat"} {
  set typical_only [get_lib_cells -quiet {*/fakeram_32x46 */fakeram7_64x28 */fakeram_256x64 */fakeregfile_64x64}]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}
if {[info commands ::clock_arrival::edges] eq ""} {
  source /opt/signoff/sdc.tcl
}
sta::worst_slack_cmd max

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

set output [open $::env(OUTPUT) w]

# Worst path of a row, or none
proc row {level name direction check paths} {
  global output
  if {![llength $paths]} {
    puts $output [join [list row $level $name $direction $check none] \t]
    return
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set end [$worst path]
  puts $output [join [list row $level $name $direction $check path [ps [$worst slack]] \
    [get_full_name [[$end start_path] pin]] [get_full_name [$end pin]]] \t]
}

# ----------------------------------------------------------------------------
# Block ports
# ----------------------------------------------------------------------------

if {$kind in {flat block}} {
  set grouped {}
  foreach {name patterns} $::env(BLOCK_GROUPS) {
    foreach {direction port_direction} {in input out output} {
      set chosen [get_ports -quiet -filter "direction == $port_direction" $patterns]
      puts $output [join [list members block $name $direction [llength $chosen]] \t]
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
        row block $name $direction $check $paths
      }
    }
  }
  foreach port [get_ports *] {
    if {![dict exists $grouped [get_full_name $port]]} {
      puts $output "free\tblock\t[get_full_name $port]"
    }
  }
}

# ----------------------------------------------------------------------------
# Slice pins
# ----------------------------------------------------------------------------

# Flat, a path passes a slice pin as a hierarchical pin. On the views it
# ends at an input pin's check, or leaves an output pin's arc.
if {$kind in {flat slice}} {
  set pins {}
  foreach slice $slices {
    foreach pin [get_pins [get_full_name $slice]/*] {
      dict lappend pins [get_name $pin] $pin
    }
  }
  set grouped {}
  foreach {name patterns} $::env(SLICE_GROUPS) {
    foreach {direction pin_direction} {in input out output} {
      set chosen {}
      dict for {pin_name found} $pins {
        if {[get_property [lindex $found 0] direction] ne $pin_direction} {
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern $pin_name]} {
            lappend chosen {*}$found
            dict set grouped $pin_name 1
            break
          }
        }
      }
      puts $output [join [list members slice $name $direction [llength $chosen]] \t]
      if {![llength $chosen]} {
        continue
      }
      foreach {check side} {setup max hold min} {
        if {$direction eq "in" && $kind eq "slice"} {
          set paths [find_timing_paths -to $chosen -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
          set paths [find_timing_paths -through $chosen -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        row slice $name $direction $check $paths
      }
    }
  }
  foreach pin_name [dict keys $pins] {
    if {![dict exists $grouped $pin_name]} {
      puts $output "free\tslice\t$pin_name"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latency of a vertex at each source edge of each clock, early and late, as
# the port budgets take it
proc arrivals {vertex edge} {
  set found {}
  foreach side {min max} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key clock corner source
      dict lappend times "$clock $source" $time
    }
    dict for {key values} $times {
      dict set found "$key $side" [tcl::mathfunc::$side {*}$values]
    }
  }
  return $found
}

# Flat: every register at its active edge, summed by scope (the block, and
# each slice)
if {$kind eq "flat"} {
  set sums {}
  set slice_names {}
  foreach slice $slices {
    lappend slice_names [get_full_name $slice]
  }
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set scopes [list block]
    set top_name [lindex [split [get_full_name $pin] /] 0]
    if {$top_name in $slice_names} {
      lappend scopes $top_name
    }
    dict for {key time} [arrivals $vertex $edge] {
      foreach scope $scopes {
        dict lappend sums "$scope $key" $time
      }
    }
  }
  dict for {key times} $sums {
    lassign $key scope clock source side
    puts $output [join [list registers $scope $clock $source $side \
      [ps [tcl::mathop::+ {*}$times]] [llength $times]] \t]
  }
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      puts $output [join [list slew block [get_full_name $pin] [get_name $clock] \
        [format %.3f [get_property $pin slew_min_rise]] [format %.3f [get_property $pin slew_max_rise]]] \t]
    }
  }
}

# Views: the arrival at each clock pin of a view, where the pin is a leaf
# pin on the same drive and parasitics as in flat timing
if {$kind in {block slice}} {
  if {$kind eq "block"} {
    set owners [get_cells u_view]
  } else {
    set owners $slices
  }
  foreach owner $owners {
    set scope [expr {$kind eq "block" ? "block" : [get_full_name $owner]}]
    foreach pin_name $::env(CLOCK_PINS) {
      set pin [get_pins -quiet [get_full_name $owner]/$pin_name]
      if {[llength $pin] != 1} {
        fail "[get_full_name $owner] has no clock pin $pin_name"
      }
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        dict for {key time} [arrivals $vertex $edge] {
          lassign $key clock source side
          puts $output [join [list pin $scope [get_name $pin] $clock $source $side [ps $time]] \t]
        }
      }
      puts $output [join [list slew $scope [get_name $pin] - \
        [format %.3f [get_property $pin slew_min_rise]] [format %.3f [get_property $pin slew_max_rise]]] \t]
    }
  }
}

puts $output "end"
close $output
puts "liberty_check: $kind $corner done"
"""

script = os.path.join(arguments.work, "session.tcl")
with open(script, "w") as text:
    text.write(f"# Generated by checks/liberty_check.py\n{SESSION}")


def tcl_groups(level):
    return " ".join(f"{name} {{{' '.join(patterns)}}}" for name, (group_level, patterns) in groups.items()
                    if group_level == level)


def session(kind, corner, mode):
    name = f"{kind}_{corner}_{mode}"
    output = os.path.join(arguments.work, f"{name}.tsv")
    log = os.path.join(arguments.work, f"{name}.log")
    if os.path.exists(output):
        os.remove(output)
    level = {"flat": None, "block": "top", "slice": "slice"}[kind]
    environment = dict(os.environ, KIND=kind, CORNER=corner, PLATFORM_DIR=arguments.platform_dir,
                       SDC=modes[mode], TOP_NETLIST=arguments.top_netlist,
                       SLICE_NETLIST=arguments.slice_netlist, TOP_SPEF=arguments.top_spef,
                       SLICE_SPEF=arguments.slice_spef, MACRO_LIBERTY=" ".join(arguments.macro_liberty),
                       EARLY=views[(level, "early")][corner] if level else "",
                       LATE=views[(level, "late")][corner] if level else "",
                       CLOCK_PINS=" ".join(trees[(level, "late", corner)]) if level else "",
                       WRAPPER=wrapper, BLOCK_GROUPS=tcl_groups("block"), SLICE_GROUPS=tcl_groups("slice"),
                       OUTPUT=output)
    start = time.monotonic()
    with open(log, "w") as text:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                     script], env=environment, stdout=text, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return (kind, corner, mode), status, output, log, time.monotonic() - start


def read_session(name, status, output, log):
    """The session's rows and arrivals, or the reason it gave none."""
    with open(log) as text:
        stops = [line for line in text.read().splitlines() if line.startswith("liberty_check: FAIL")]
    if stops:
        return f"{name}: {stops[0].split('FAIL ', 1)[1]}"
    if status == "timeout":
        return f"{name} took more than {arguments.timeout} s, see {log}"
    if status != 0:
        return f"sta exited with {status} in {name}, see {log}"
    if not os.path.isfile(output):
        return f"{name} wrote no {output}, see {log}"
    found = {"members": {}, "rows": {}, "free": {"block": [], "slice": []}, "registers": {}, "pins": {},
             "slews": {}}
    with open(output) as text:
        lines = text.read().splitlines()
    if lines[-1:] != ["end"]:
        return f"{output} is incomplete"
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "members" and len(fields) == 5:
                found["members"][tuple(fields[1:4])] = int(fields[4])
            elif fields[0] == "row" and len(fields) == 6 and fields[5] == "none":
                found["rows"][tuple(fields[2:5])] = None
            elif fields[0] == "row" and len(fields) == 9 and fields[5] == "path":
                found["rows"][tuple(fields[2:5])] = {"slack": float(fields[6]), "start": fields[7], "end": fields[8]}
            elif fields[0] == "free" and len(fields) == 3 and fields[1] in found["free"]:
                found["free"][fields[1]].append(fields[2])
            elif fields[0] == "registers" and len(fields) == 7:
                found["registers"][tuple(fields[1:5])] = (float(fields[5]), int(fields[6]))
            elif fields[0] == "pin" and len(fields) == 7:
                found["pins"][tuple(fields[1:6])] = float(fields[6])
            elif fields[0] == "slew" and len(fields) == 6:
                found["slews"][tuple(fields[1:3])] = {"clock": fields[3], "min": float(fields[4]),
                                                      "max": float(fields[5])}
            else:
                raise ValueError
        except ValueError:
            return f"{output} line {number} is not understood: {line.strip()}"
    return found


# Flat sessions first, because they take longest
jobs = [(kind, corner, mode) for kind in ("flat", "block", "slice") for corner in corners for mode in modes]
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    finished = list(pool.map(lambda job: session(*job), jobs))
results, seconds, broken = {}, {}, []
for key, status, output, log, elapsed in finished:
    seconds[key] = elapsed
    found = read_session("_".join(key), status, output, log)
    if isinstance(found, str):
        broken.append(found)
    else:
        results[key] = found
if broken:
    for reason in broken:
        print(f"session failed: {reason}")
    fail(f"{len(broken)} sessions failed, first {broken[0]}")

# ----------------------------------------------------------------------------
# Port and pin rows
# ----------------------------------------------------------------------------

print(f"liberty_check: dcr_top and dcr_slice views against flat timing at {', '.join(corners)}, "
      f"modes {', '.join(modes)}")
print(f"  difference is view less flat slack; a row fails above +{arguments.optimism:g} ps (optimistic) "
      f"or below -{arguments.pessimism:g} ps (pessimistic)")
print()
print(f"  {'level':<6} {'group':<12} {'dir':<3} {'corner':<6} {'mode':<10} {'check':<5} {'flat':>9} {'view':>9} "
      f"{'diff':>7} {'bound':>12}  result")
failures = []
compared = 0
for corner in corners:
    for mode in modes:
        flat = results[("flat", corner, mode)]
        for level, kind in (("block", "block"), ("slice", "slice")):
            other = results[(kind, corner, mode)]
            for run, found in (("flat", flat), (kind, other)):
                stray = sorted(set(found["free"][level]) -
                               set(arguments.free if level == "block" else arguments.slice_free))
                if stray:
                    fail(f"{len(stray)} {level} pins of the {run} session at {corner} {mode} are in no group, "
                         f"first {stray[0]}")
            for name, (group_level, _) in groups.items():
                if group_level != level:
                    continue
                counts = [found["members"].get((level, name, direction)) for found in (flat, other)
                          for direction in DIRECTIONS]
                if None in counts or counts[:2] != counts[2:]:
                    fail(f"{level} group {name} has {counts[:2]} pins in and out flat, {counts[2:]} on the views "
                         f"at {corner} {mode}")
                if not any(counts):
                    fail(f"{level} group {name} matches no pin")
                for direction in DIRECTIONS:
                    if not flat["members"][(level, name, direction)]:
                        continue
                    for check in CHECKS:
                        key = (name, direction, check)
                        if key not in flat["rows"] or key not in other["rows"]:
                            fail(f"{name} {direction} {check} at {corner} {mode} is missing from a session")
                        flat_row, view_row = flat["rows"][key], other["rows"][key]
                        label = f"  {level:<6} {name:<12} {direction:<3} {corner:<6} {mode:<10} {check:<5}"
                        title = f"{level} {name} {direction} {check} at {corner} {mode}"
                        if key + (mode,) in untimed:
                            if flat_row is None and view_row is None:
                                print(f"{label} {'-':>9} {'-':>9} {'-':>7} {'untimed':>12}  pass")
                                continue
                            print(f"{label} {'path' if flat_row else '-':>9} {'path' if view_row else '-':>9} "
                                  f"{'-':>7} {'untimed':>12}  FAIL")
                            failures.append(f"{title} is timed where the constraints leave it untimed")
                            continue
                        if flat_row is None or view_row is None:
                            side = "flat" if flat_row is None else "view"
                            print(f"{label} {'-' if flat_row is None else format(flat_row['slack'], '9.1f'):>9} "
                                  f"{'-' if view_row is None else format(view_row['slack'], '9.1f'):>9} "
                                  f"{'-':>7} {'':>12}  FAIL")
                            failures.append(f"{title} has no {side} path")
                            continue
                        compared += 1
                        difference = view_row["slack"] - flat_row["slack"]
                        pessimism = common_clock.get(key, arguments.pessimism)
                        bound = f"+{arguments.optimism:g}/-{pessimism:g}" + (" cc" if key in common_clock else "")
                        good = -pessimism <= difference <= arguments.optimism
                        print(f"{label} {flat_row['slack']:9.1f} {view_row['slack']:9.1f} {difference:+7.1f} "
                              f"{bound:>12}  {'pass' if good else 'FAIL'}")
                        if not good:
                            print(f"      flat {flat_row['start']} -> {flat_row['end']}")
                            print(f"      view {view_row['start']} -> {view_row['end']}")
                            kind_of = "optimistic" if difference > 0 else "pessimistic"
                            failures.append(f"{title} {difference:+.1f} ps ({kind_of})")
if common_clock:
    print("  cc: a path that leaves a slice and re-enters it keeps a common clock path inside the slice, "
          "which flat timing credits and a view cannot")

# ----------------------------------------------------------------------------
# Insertion rows
# ----------------------------------------------------------------------------

# A clock pin's arrival is read in the view's own session, because OpenSTA
# keeps none at a hierarchical pin, and at a port it puts the drive delay
# on the port's net. Flat, the latency is the registers' mean arrival less
# that arrival. The block's transition is flat timing's at its port, a
# slice's is that at its pin on the top's parasitics.
def flat_latency(registers, scope, clock, side, offsets):
    total, count = 0.0, 0
    for (found_scope, found_clock, source, found_side), (value, number) in registers.items():
        if (found_scope, found_clock, found_side) != (scope, clock, side):
            continue
        if source not in offsets:
            return None
        total += value - number * offsets[source]
        count += number
    return total / count if count else None


print()
print(f"  clock tree paths: view table at the pin's transition times the derate, against the flat mean register "
      f"latency; a row fails beyond {arguments.insertion:g} ps")
print(f"  {'view':<12} {'pin':<14} {'corner':<6} {'mode':<10} {'slew':>6} {'view':>8} {'flat':>8} {'diff':>7} "
      f"{'bound':>6}  result")
# The clock tree paths give the registers of one mode. In shift mode the
# timer passes no clock through a clock gate whose test enable is held high,
# so the flat mean covers fewer registers there.
if arguments.insertion_mode not in modes:
    fail(f"--insertion-mode {arguments.insertion_mode} is no mode of --sdc")
print(f"  clock tree paths judged in {arguments.insertion_mode} mode alone, whose registers they give")
insertion_rows = 0
for corner in corners:
    for mode in [arguments.insertion_mode]:
        flat = results[("flat", corner, mode)]
        for level, kind in (("top", "block"), ("slice", "slice")):
            other = results[(kind, corner, mode)]
            for side in SIDES:
                sta_side = "min" if side == "early" else "max"
                tables = trees[(level, side, corner)]
                for pin_name, table in sorted(tables.items()):
                    scopes = sorted({scope for scope, name in other["slews"] if name == pin_name})
                    if not scopes:
                        fail(f"the {level} view's clock pin {pin_name} is no clock pin in the {kind} session "
                             f"at {corner} {mode}")
                    worst = None
                    for scope in scopes:
                        offsets = {source: value for (found_scope, found_pin, clock, source, found_side), value
                                   in other["pins"].items()
                                   if (found_scope, found_pin, found_side) == (scope, pin_name, sta_side)}
                        clocks = {clock for (found_scope, found_pin, clock, _, _) in other["pins"]
                                  if (found_scope, found_pin) == (scope, pin_name)}
                        if len(clocks) != 1:
                            fail(f"{scope} pin {pin_name} carries clocks {sorted(clocks)} at {corner} {mode}")
                        clock = clocks.pop()
                        if level == "top":
                            slew = flat["slews"].get(("block", pin_name))
                            if slew is None or slew["clock"] != clock:
                                fail(f"flat timing gives no transition of {clock} at port {pin_name}")
                        else:
                            slew = other["slews"][(scope, pin_name)]
                        transition = slew[sta_side]
                        latency = flat_latency(flat["registers"], scope, clock, sta_side, offsets)
                        if latency is None:
                            fail(f"flat timing gives no {side} register latency of {clock} in {scope} "
                                 f"at {corner} {mode}")
                        view_value = interpolate(table, transition) * derates[mode][side]
                        difference = view_value - latency
                        if worst is None or abs(difference) > abs(worst[3]):
                            worst = (scope, transition, view_value, difference, latency)
                    scope, transition, view_value, difference, latency = worst
                    insertion_rows += 1
                    where = pin_name if level == "top" else f"{scope}/{pin_name}"
                    good = abs(difference) <= arguments.insertion
                    print(f"  {level + ' ' + side:<12} {where:<14} {corner:<6} {mode:<10} {transition:6.1f} "
                          f"{view_value:8.1f} {latency:8.1f} {difference:+7.1f} {arguments.insertion:6g}  "
                          f"{'pass' if good else 'FAIL'}")
                    if not good:
                        failures.append(f"{level} {side} clock tree path of {where} at {corner} {mode} "
                                        f"{difference:+.1f} ps")
print("  a slice's row is the worst of its instances")

print()
print("  sessions: " + ", ".join(f"{'_'.join(key)} {elapsed:.0f} s" for key, elapsed in seconds.items()))

if failures:
    fail(f"{len(failures)} rows off: " + "; ".join(failures))
if not compared:
    fail("no row was compared")
print(f"PASS liberty_check: {compared} port and pin rows and {insertion_rows} clock tree paths within bounds "
      f"at {', '.join(corners)} in {', '.join(modes)}")
