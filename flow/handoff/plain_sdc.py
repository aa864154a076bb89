#!/usr/bin/env python3
# ============================================================================
# plain_sdc.py   Hand-off SDC with port budgets as numbers
# ============================================================================

"""usage: plain_sdc.py --level LEVEL --mode MODE --source SDC --run NAME
            --slow SDC TABLE --fast SDC TABLE --output SDC"""

import argparse
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--source", required=True, help="the project's constraints that sign-off reads")
parser.add_argument("--run", required=True)
parser.add_argument("--slow", nargs=2, required=True, metavar=("SDC", "TABLE"))
parser.add_argument("--fast", nargs=2, required=True, metavar=("SDC", "TABLE"))
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

DELAYS = ("set_input_delay", "set_output_delay")
FLAGS = {"-rise", "-fall", "-min", "-max", "-add_delay"}


def fail(message):
    sys.exit(f"plain_sdc.py: FAIL {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def words(command, where):
    """Split a command at spaces outside brackets and braces."""
    found, current, depth = [], "", 0
    for character in command:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                fail(f"{where}: unbalanced brackets in {command}")
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if depth:
        fail(f"{where}: unbalanced brackets in {command}")
    if current:
        found.append(current)
    return found


def commands(path):
    """The commands, each as its words, and write_sdc's section titles as ["#", TITLE]."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if line.startswith("#"):
            title = line.strip("# ")
            if title and title != "Created by write_sdc":
                found.append(["#", title])
        elif line:
            found.append(words(line, f"{path}, command {number}"))
    if not any(command[0] != "#" for command in found):
        fail(f"{path} holds no command")
    return found


def table(path, corner, side):
    references, session = {}, None
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    if not rows or rows[-1] != ["end"]:
        fail(f"{path} is not complete")
    for row in rows:
        if row[0] == "session":
            session = row[1:]
        elif row[0] == "reference":
            if len(row) != 5:
                fail(f"{path}: unparsed row {row}")
            references[row[1]] = {"clock": row[2], "max": float(row[3]), "min": float(row[4])}
    if session != [arguments.level, arguments.mode, corner, side]:
        fail(f"{path} is the session {session}, not {arguments.level} {arguments.mode} {corner} {side}")
    return references


def delay(command, where):
    """{kind, value, clock, flags, reference, port} of a port delay."""
    entry = {"kind": command[0], "flags": [], "clock": None, "reference": None}
    try:
        entry["value"] = float(command[1])
    except (IndexError, ValueError):
        fail(f"{where}: {' '.join(command)} has no delay value first")
    rest = command[2:]
    while len(rest) > 1:
        option = rest.pop(0)
        if option == "-clock":
            match = re.fullmatch(r"\[get_clocks \{([^}]+)\}\]", rest.pop(0))
            if not match:
                fail(f"{where}: {' '.join(command)} names its clock otherwise")
            entry["clock"] = match.group(1)
        elif option == "-reference_pin":
            match = re.fullmatch(r"\[get_pins \{([^}]+)\}\]", rest.pop(0))
            if not match:
                fail(f"{where}: {' '.join(command)} names its reference pin otherwise")
            entry["reference"] = match.group(1)
        elif option in FLAGS:
            entry["flags"].append(option)
        else:
            fail(f"{where}: {' '.join(command)} has the option {option}, which is not converted")
    if len(rest) != 1 or not re.fullmatch(r"\[get_ports \{[^}]+\}\]", rest[0]):
        fail(f"{where}: {' '.join(command)} does not end in one port")
    entry["port"] = rest[0]
    if entry["clock"] is None:
        fail(f"{where}: {' '.join(command)} has no clock")
    sides = [flag for flag in entry["flags"] if flag in ("-min", "-max")]
    if len(sides) != 1:
        fail(f"{where}: {' '.join(command)} is not one of -min and -max")
    entry["side"] = sides[0][1:]
    return entry


def key(entry):
    return (entry["kind"], entry["port"], entry["clock"], tuple(sorted(entry["flags"])))


def clock_times(listing, where):
    """{clock: (rising edge, {side: source latency})}"""
    edges, latencies = {}, {}
    for command in listing:
        if command[0] == "create_clock":
            options = dict(zip(command[1::2], command[2::2]))
            if "-name" not in options:
                fail(f"{where}: {' '.join(command)} has no name")
            waveform = options.get("-waveform", "{0}").strip("{}").split()
            edges[options["-name"]] = float(waveform[0])
        elif command[0] == "set_clock_latency":
            if "-source" not in command:
                fail(f"{where}: {' '.join(command)} is a network latency, which the conversion does not take")
            sides = {"-early": ["min"], "-late": ["max"]}
            chosen = ["min", "max"]
            for word in command[1:-2]:
                if word in sides:
                    chosen = sides[word]
                elif word != "-source":
                    fail(f"{where}: {' '.join(command)} has the option {word}, which the conversion does not take")
            match = re.fullmatch(r"\[get_clocks \{([^}]+)\}\]", command[-1])
            if not match:
                fail(f"{where}: {' '.join(command)} names its clock otherwise")
            for side in chosen:
                latencies.setdefault(match.group(1), {})[side] = float(command[-2])
    return {clock: (edge, latencies.get(clock, {})) for clock, edge in edges.items()}


# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------

sessions = {}
for name, (sdc, path), corner, side in (("slow", arguments.slow, "SS", "max"), ("fast", arguments.fast, "FF", "min")):
    listing = commands(sdc)
    delays, others = {}, []
    for command in listing:
        if command[0] in DELAYS:
            entry = delay(command, sdc)
            if key(entry) in delays:
                fail(f"{sdc}: two delays for {' '.join(command)}")
            delays[key(entry)] = entry
        else:
            others.append(command)
    sessions[name] = {"sdc": sdc, "listing": listing, "delays": delays, "others": others,
                      "references": table(path, corner, side), "clocks": clock_times(listing, sdc)}

# write_sdc lists some objects in an order of its own, so the commands are
# compared as sets
slow, fast = sessions["slow"], sessions["fast"]
slow_others = sorted(" ".join(command) for command in slow["others"])
fast_others = sorted(" ".join(command) for command in fast["others"])
if slow_others != fast_others:
    only = sorted(set(slow_others) ^ set(fast_others)) or ["(a repeated command)"]
    fail(f"the corners' constraints differ, first at {only[0]}")
if set(slow["delays"]) != set(fast["delays"]):
    fail(f"the corners' port delays differ: {len(set(slow['delays']) ^ set(fast['delays']))} unmatched")

# ----------------------------------------------------------------------------
# Conversion
# ----------------------------------------------------------------------------

# The timer took the reference register's clock arrival on the check's own
# side, late for -max and early for -min, on inputs and outputs alike. Less
# the edge and the source latency that the timer adds again at the port, it
# is the clock network delay that moves each budget to the clock port.
networks = {}


def plain(entry, session, corner):
    if entry["reference"] is None:
        return entry["value"]
    reference = session["references"].get(entry["reference"])
    if reference is None:
        fail(f"{session['sdc']}: reference pin {entry['reference']} is not in its table")
    if reference["clock"] != entry["clock"]:
        fail(f"{session['sdc']}: reference pin {entry['reference']} belongs to {reference['clock']}")
    if entry["clock"] not in session["clocks"]:
        fail(f"{session['sdc']}: clock {entry['clock']} is not created")
    edge, latency = session["clocks"][entry["clock"]]
    side = entry["side"]
    network = reference[side] - edge - latency.get(side, 0.0)
    networks[(entry["clock"], corner, side)] = network
    return entry["value"] + network if entry["kind"] == "set_input_delay" else entry["value"] - network


rule = "-" * 76
lines = []
for command in slow["listing"]:
    if command[0] == "#":
        lines += ["", f"# {rule}", f"# {command[1]}", f"# {rule}", ""]
        continue
    if command[0] not in DELAYS:
        lines.append(" ".join(command))
        if command[0] == "current_design":
            lines += ["", "# Sign-off times on-chip variation, which the derates assume",
                      "set_operating_conditions -analysis_type on_chip_variation"]
        continue
    entry = delay(command, slow["sdc"])
    session, corner = (slow, "SS") if entry["side"] == "max" else (fast, "FF")
    entry = session["delays"][key(entry)]
    words_out = [entry["kind"], f"{plain(entry, session, corner):.4f}", "-clock", f"[get_clocks {{{entry['clock']}}}]",
                 *entry["flags"], entry["port"]]
    lines.append(" ".join(words_out))

if any("-reference_pin" in line or "get_pins" in line for line in lines):
    fail("a reference pin is left in the output")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

level_name = {"dcr_slice": "Resolver slice", "dcr_top": "Resolver top"}.get(arguments.level, arguments.level)
mode_name = {"func": "functional mode", "scan_shift": "scan shift mode"}.get(arguments.mode, arguments.mode)
file_name = os.path.basename(arguments.output).removesuffix(".tmp")
banner = "=" * 76
note = (f"Generated by flow/handoff/plain_sdc.py (make handoff) from {arguments.source}, as sign-off reads it "
        f"on the routed level of run {arguments.run}. Do not edit.")
rule_text = ("Port budgets count from the clock port. Sign-off counted them from the clock arrival at a reference "
             "register of the level, so every -max value holds that register's late clock network delay at SS and "
             "every -min value its early delay at FF, added on inputs and taken off outputs. The values serve every "
             "corner. The source latencies stay with the clocks, and the timer adds them. The delays are listed below.")
header = [f"# {banner}", f"# {file_name}   {level_name}, {mode_name}, hand-off", f"# {banner}", ""]
header += [f"# {line}" for line in textwrap.wrap(note, 74)]
header += ["# Times in ps and loads in fF", ""]
header += [f"# {line}" for line in textwrap.wrap(rule_text, 74)]
header += ["#", f"#   {'Clock':<10}{'Corner':<8}{'Side':<8}{'Network (ps)':>12}"]
for (clock, corner, side), network in sorted(networks.items(), key=lambda item: (item[0][0], item[0][2] != "max")):
    header.append(f"#   {clock:<10}{corner:<8}{'late' if side == 'max' else 'early':<8}{network:>12.2f}")
if not networks:
    header.append("#   (no budget has a reference register)")

with open(arguments.output, "w") as stream:
    stream.write("\n".join(header + ["", *lines]) + "\n")
print(f"plain_sdc: {file_name}, {len(slow['delays'])} port delays, "
      f"{sum(1 for entry in slow['delays'].values() if entry['reference'])} moved from reference registers")
