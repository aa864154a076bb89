#!/usr/bin/env python3
# ============================================================================
# liberty.py   Early and late timing views from port measurements
# ============================================================================

"""usage: liberty.py --level NAME --corner CORNER --measure MODE=TABLE ... --lef LEF --cells LIB
            --scan-enable PORT --early LIB --late LIB [--insertion FILE --insertion-clock CLOCK]"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--measure", action="append", default=[], help="MODE=TABLE from flow/views/measure.tcl")
parser.add_argument("--lef", required=True, help="the level's abstract, for its area")
parser.add_argument("--cells", required=True, help="a cell library of the corner, for its nominal conditions")
parser.add_argument("--scan-enable", required=True)
parser.add_argument("--early", required=True)
parser.add_argument("--late", required=True)
parser.add_argument("--insertion")
parser.add_argument("--insertion-clock", default="clk")
arguments = parser.parse_args()

MODES = ("func", "scan_shift")
# Arcs equal within this many ps in both modes are written once
SAME_PS = 0.001


def fail(message):
    print(f"FAIL liberty: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

def number(text):
    return None if text == "-" else float(text)


def read_table(mode, path):
    if not os.path.isfile(path):
        fail(f"no measurements {path}")
    table = {"index": {}, "inputs": {}, "outputs": {}, "caps": {}, "checks": {}, "arcs": {}, "trees": {}}
    ended = False
    with open(path) as text:
        for line_number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "session":
                    level, corner, session_mode = fields[1:4]
                    if (level, corner, session_mode) != (arguments.level, arguments.corner, mode):
                        fail(f"{path} holds {level} {corner} {session_mode}, not {arguments.level} "
                             f"{arguments.corner} {mode}")
                elif kind == "index":
                    table["index"][fields[1]] = [float(value) for value in fields[2:]]
                elif kind == "input":
                    table["inputs"][fields[1]] = {"clock": fields[2], "bounded": fields[3] == "1"}
                elif kind == "output":
                    table["outputs"][fields[1]] = {"clock": fields[2], "edge": fields[3]}
                elif kind == "cap":
                    table["caps"][fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "check":
                    table["checks"][(fields[3], int(fields[1]), int(fields[2]))] = [number(v) for v in fields[4:8]]
                elif kind == "arc":
                    table["arcs"][(fields[3], int(fields[1]), int(fields[2]))] = [number(v) for v in fields[4:12]]
                elif kind == "tree":
                    table["trees"][(fields[2], fields[3], fields[4], int(fields[1]))] = float(fields[5])
                elif kind == "end":
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {line_number} is not understood: {line.strip()}")
    if not ended:
        fail(f"{path} is incomplete")
    for axis in ("clock", "data", "load"):
        if axis not in table["index"]:
            fail(f"{path} has no {axis} index")
    return table


tables = {}
for entry in arguments.measure:
    mode, _, path = entry.partition("=")
    if mode not in MODES:
        fail(f"unknown mode {mode}")
    tables[mode] = read_table(mode, path)
if set(tables) != set(MODES):
    fail(f"measurements of modes {sorted(tables)} given, {list(MODES)} needed")
func, shift = tables["func"], tables["scan_shift"]
if func["index"] != shift["index"]:
    fail("the modes were measured at different index points")
clock_index, data_index, load_index = (func["index"][axis] for axis in ("clock", "data", "load"))
if func["caps"] != shift["caps"]:
    fail("the modes read different pin capacitances")

with open(arguments.lef) as text:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text.read(), re.M)
if size is None:
    fail(f"no SIZE in {arguments.lef}")
area = float(size.group(1)) * float(size.group(2))

nominal = {}
with open(arguments.cells) as text:
    for line in text:
        match = re.match(r"\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*([-\d.]+)\s*;", line)
        if match:
            nominal[match.group(1)] = match.group(2)
if len(nominal) != 3:
    fail(f"no nominal conditions in {arguments.cells}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def grid(table, kind, name, column):
    """Values of one column over the index points, or None where none was timed."""
    rows, missing = [], 0
    width = len(data_index)
    for i in range(len(clock_index)):
        row = []
        for j in range(width):
            key = (name, i, j)
            if key not in table[kind]:
                fail(f"{name} has no {kind} at index point {i},{j}")
            value = table[kind][key][column]
            if value is None:
                missing += 1
            row.append(value)
        rows.append(row)
    if missing == len(clock_index) * width:
        return None
    if missing:
        fail(f"{name} {kind} column {column} is timed at some index points and not at others")
    return rows


def same(first, second):
    if first is None or second is None:
        return first is second
    return all(abs(a - b) <= SAME_PS for row_a, row_b in zip(first, second) for a, b in zip(row_a, row_b))


def values(rows):
    return ", \\\n            ".join('"' + ", ".join(f"{value:.3f}" for value in row) + '"' for row in rows)


def index_line(name, points):
    return f'{name}("{", ".join(f"{point:g}" for point in points)}");'


def table_group(name, template, rows, first, second):
    return (f"        {name}({template}) {{\n"
            f"          {index_line('index_1', first)}\n"
            f"          {index_line('index_2', second)}\n"
            f"          values({values(rows)});\n"
            f"        }}\n")


def conditions(func_value, shift_value, split=False):
    """(condition, value) pairs that serve both modes. A pin whose arcs differ
    anywhere between the modes has every arc split, since the timer drops an
    unconditioned check beside conditioned ones."""
    enable = arguments.scan_enable
    if not split and same(func_value, shift_value):
        return [(None, func_value)] if func_value is not None else []
    found = []
    if func_value is not None:
        found.append((f"!{enable}", func_value))
    if shift_value is not None:
        found.append((enable, shift_value))
    return found


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_groups(name):
    inputs = [table["inputs"].get(name) for table in (func, shift)]
    related = {entry["clock"] for entry in inputs if entry}
    if len(related) > 1:
        fail(f"{name} is related to {sorted(related)} in the two modes")
    if not related:
        return ""
    clock = related.pop()
    tables = {}
    for mode, table in (("func", func), ("scan_shift", shift)):
        tables[mode] = [grid(table, "checks", name, column) if name in table["inputs"] else None
                        for column in range(4)]
    split = not all(same(a, b) for a, b in zip(tables["func"], tables["scan_shift"]))
    text = ""
    for role, columns in (("setup", (0, 1)), ("hold", (2, 3))):
        rise = conditions(tables["func"][columns[0]], tables["scan_shift"][columns[0]], split)
        fall = conditions(tables["func"][columns[1]], tables["scan_shift"][columns[1]], split)
        by_condition = {}
        for condition, rows in rise:
            by_condition.setdefault(condition, {})["rise_constraint"] = rows
        for condition, rows in fall:
            by_condition.setdefault(condition, {})["fall_constraint"] = rows
        for condition, groups in by_condition.items():
            text += f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : {role}_rising;\n"
            if condition:
                text += f"        when : \"{condition}\";\n"
            for group in ("rise_constraint", "fall_constraint"):
                if group in groups:
                    text += table_group(group, "check_template", groups[group], clock_index, data_index)
            text += "      }\n"
    return text


def arc_groups(name, side):
    outputs = [table["outputs"].get(name) for table in (func, shift)]
    relations = {(entry["clock"], entry["edge"]) for entry in outputs if entry}
    if len(relations) > 1:
        fail(f"{name} is launched by {sorted(relations)} in the two modes")
    if not relations:
        return ""
    clock, edge = relations.pop()
    columns = {"late": (0, 1, 4, 5), "early": (2, 3, 6, 7)}[side]
    names = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
    values = {}
    for mode, table in (("func", func), ("scan_shift", shift)):
        values[mode] = [grid(table, "arcs", name, column) if name in table["outputs"] else None
                        for column in range(8)]
    split = not all(same(a, b) for a, b in zip(values["func"], values["scan_shift"]))
    by_condition = {}
    for group, column in zip(names, columns):
        for condition, rows in conditions(values["func"][column], values["scan_shift"][column], split):
            by_condition.setdefault(condition, {})[group] = rows
    text = ""
    for condition, groups in by_condition.items():
        text += (f"      timing() {{\n        related_pin : \"{clock}\";\n"
                 f"        timing_type : {'rising_edge' if edge == 'rise' else 'falling_edge'};\n")
        if condition:
            text += f"        when : \"{condition}\";\n"
        for group in names:
            if group in groups:
                text += table_group(group, "delay_template", groups[group], clock_index, load_index)
        text += "      }\n"
    return text


def tree_groups(clock):
    text = ""
    for side in ("min", "max"):
        rows = []
        for edge in ("active", "other"):
            row = []
            for i in range(len(clock_index)):
                key = (clock, side, edge, i)
                if key not in func["trees"]:
                    return ""
                row.append(func["trees"][key])
            rows.append(row)
        text += (f"      timing() {{\n        timing_type : {side}_clock_tree_path;\n"
                 f"        timing_sense : positive_unate;\n")
        for group, row in zip(("cell_rise", "cell_fall"), rows):
            text += (f"        {group}(tree_template) {{\n          {index_line('index_1', clock_index)}\n"
                     f"          values(\"{', '.join(f'{value:.3f}' for value in row)}\");\n        }}\n")
        text += "      }\n"
    return text


def pin_group(name, direction, side, indent="    "):
    text = f'{indent}pin("{name}") {{\n{indent}  direction : {direction};\n'
    if direction == "input":
        low, high = func["caps"].get(name, (0.0, 0.0))
        text += f"{indent}  capacitance : {(low if side == 'early' else high):.4f};\n"
    body = check_groups(name) if direction == "input" else arc_groups(name, side)
    text += "".join(indent[4:] + line + "\n" for line in body.splitlines())
    return text + f"{indent}}}\n"


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


ports = {}
for name in list(func["caps"]) + list(func["outputs"]) + list(shift["outputs"]):
    if name == arguments.scan_enable:
        continue
    direction = "input" if name in func["caps"] else "output"
    ports[name] = direction
clocks = sorted({entry["clock"] for table in (func, shift) for entry in table["inputs"].values()} |
                {entry["clock"] for table in (func, shift) for entry in table["outputs"].values()})
for clock in clocks:
    if clock not in func["caps"]:
        fail(f"clock {clock} is no input of {arguments.level}")

buses, scalars = {}, []
for name, direction in ports.items():
    base, bit = split_bus(name)
    if bit is None:
        scalars.append(name)
    else:
        buses.setdefault(base, {"direction": direction, "bits": []})["bits"].append(bit)
scalars.append(arguments.scan_enable)


def write_library(side, path):
    library = f"{arguments.level}_{arguments.corner}"
    out = []
    out.append(f"/* Generated by flow/views/liberty.py: {side} view of {arguments.level} at {arguments.corner} */\n")
    out.append(f"library ({library}) {{\n")
    out.append('  delay_model : table_lookup;\n  time_unit : "1ps";\n  capacitive_load_unit (1,fF);\n'
               '  voltage_unit : "1V";\n  current_unit : "1mA";\n  pulling_resistance_unit : "1kohm";\n'
               "  leakage_power_unit : 1pW;\n")
    for threshold in ("input_threshold_pct", "output_threshold_pct"):
        for edge in ("rise", "fall"):
            out.append(f"  {threshold}_{edge} : 50;\n")
    for edge in ("rise", "fall"):
        out.append(f"  slew_lower_threshold_pct_{edge} : 10;\n  slew_upper_threshold_pct_{edge} : 90;\n")
    out.append("  slew_derate_from_library : 1.0;\n")
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        out.append(f"  {key} : {nominal[key]};\n")
    out.append("  lu_table_template(check_template) {\n    variable_1 : related_pin_transition;\n"
               f"    variable_2 : constrained_pin_transition;\n    {index_line('index_1', clock_index)}\n"
               f"    {index_line('index_2', data_index)}\n  }}\n")
    out.append("  lu_table_template(delay_template) {\n    variable_1 : input_net_transition;\n"
               f"    variable_2 : total_output_net_capacitance;\n    {index_line('index_1', clock_index)}\n"
               f"    {index_line('index_2', load_index)}\n  }}\n")
    out.append("  lu_table_template(tree_template) {\n    variable_1 : input_net_transition;\n"
               f"    {index_line('index_1', clock_index)}\n  }}\n")
    for base, bus in sorted(buses.items()):
        high, low = max(bus["bits"]), min(bus["bits"])
        out.append(f'  type ("{base}") {{\n    base_type : array;\n    data_type : bit;\n'
                   f"    bit_width : {high - low + 1};\n    bit_from : {high};\n    bit_to : {low};\n  }}\n")
    out.append(f'  cell ("{arguments.level}") {{\n    area : {area:.3f};\n    is_macro_cell : true;\n')
    for name in sorted(scalars):
        if name in clocks:
            low, high = func["caps"][name]
            out.append(f'    pin("{name}") {{\n      direction : input;\n      clock : true;\n'
                       f"      capacitance : {(low if side == 'early' else high):.4f};\n")
            out.append(tree_groups(name))
            out.append("    }\n")
        elif name == arguments.scan_enable:
            low, high = func["caps"].get(name, (0.0, 0.0))
            out.append(f'    pin("{name}") {{\n      direction : input;\n'
                       f"      capacitance : {(low if side == 'early' else high):.4f};\n    }}\n")
        else:
            out.append(pin_group(name, ports[name], side))
    for base, bus in sorted(buses.items()):
        out.append(f'    bus("{base}") {{\n      bus_type : {base};\n      direction : {bus["direction"]};\n')
        for bit in sorted(bus["bits"], reverse=True):
            out.append(pin_group(f"{base}[{bit}]", bus["direction"], side, indent="      "))
        out.append("    }\n")
    out.append("  }\n}\n")
    with open(path + ".tmp", "w") as text:
        text.write("".join(out))
    os.replace(path + ".tmp", path)


write_library("early", arguments.early)
write_library("late", arguments.late)

# Register insertion that the top balances to, midway between the early and
# late mean, at each clock transition
if arguments.insertion:
    rows = []
    for i, transition in enumerate(clock_index):
        keys = [(arguments.insertion_clock, side, "active", i) for side in ("min", "max")]
        if any(key not in func["trees"] for key in keys):
            fail(f"no register insertion of {arguments.insertion_clock}")
        rows.append(f"{transition:g}\t{sum(func['trees'][key] for key in keys) / 2:.3f}\n")
    with open(arguments.insertion, "w") as text:
        text.write("# Generated by flow/views/liberty.py: clock pin transition and mean register insertion, ps\n")
        text.write("".join(rows))
print(f"liberty: {arguments.level} {arguments.corner}, {len(ports)} pins, early and late views written")
