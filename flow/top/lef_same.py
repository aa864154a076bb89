#!/usr/bin/env python3
# ============================================================================
# lef_same.py   Two abstracts of one block agree for routing
# ============================================================================
"""Compares two LEF abstracts of the same macro: its size, class and
symmetry, every pin with its direction, use and shapes, and the obstructions
on routing and cut layers (M*, V*, Pad). Shapes on other layers (implants,
wells) are left out, since the top's router does not read them. Prints the
first difference and exits 1; exits 2 on a file that holds no macro.

    lef_same.py EARLY.lef FINAL.lef
"""

import re
import sys

ROUTING = re.compile(r"^(M\d+|V\d+|Pad)$")


def read(path):
    """Macro name and a list of (section, item) lines, routing layers only."""
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        print(f"lef_same: no MACRO in {path}")
        sys.exit(2)
    lines = []
    section = "macro"
    layer = None
    for raw in macro.group(2).splitlines():
        line = " ".join(raw.split())
        if not line:
            continue
        words = line.rstrip(" ;").split()
        if words[0] == "PIN":
            section = f"pin {words[1]}"
            layer = None
        elif words[0] == "OBS":
            section = "obs"
            layer = None
        elif words[0] == "END" and len(words) > 1 and section.startswith("pin"):
            section = "macro"
        elif words[0] == "LAYER":
            layer = words[1]
            if ROUTING.match(layer):
                lines.append((section, line))
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None or ROUTING.match(layer):
                lines.append((section, line))
        elif words[0] != "END":
            lines.append((section, line))
    return macro.group(1), lines


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    first_name, first = read(sys.argv[1])
    second_name, second = read(sys.argv[2])
    if first_name != second_name:
        print(f"lef_same: FAIL macro {first_name} against {second_name}")
        sys.exit(1)
    for index, (one, two) in enumerate(zip(first, second)):
        if one != two:
            print(f"lef_same: FAIL item {index + 1}: {one[0]}: '{one[1]}' against {two[0]}: '{two[1]}'")
            sys.exit(1)
    if len(first) != len(second):
        print(f"lef_same: FAIL {len(first)} items against {len(second)}")
        sys.exit(1)
    print(f"lef_same: {first_name} agrees in {len(first)} items of pins and routing obstructions")


if __name__ == "__main__":
    main()
