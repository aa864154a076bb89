#!/usr/bin/env python3
# ============================================================================
# damage.py   Bad cases: scan pins of a netlist swapped or cut
# ============================================================================

"""usage: damage.py IN OUT [--swap-si A B] [--cut-si A] [--tie-se A]"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--swap-si", nargs=2, metavar="INSTANCE")
parser.add_argument("--cut-si", metavar="INSTANCE")
parser.add_argument("--tie-se", metavar="INSTANCE")
arguments = parser.parse_args()

with open(arguments.netlist) as text:
    netlist = text.read()


def instance_span(name):
    """Start and end of one instance's connection list."""
    escaped = re.escape(name.lstrip("\\"))
    match = re.search(rf"^\s*\S+\s+\\?{escaped}\s*\(", netlist, re.MULTILINE)
    if match is None:
        sys.exit(f"damage: no instance {name}")
    end = netlist.index(");", match.end())
    return match.end(), end


def pin_net(name, pin):
    start, end = instance_span(name)
    match = re.search(rf"\.{pin}\s*\(\s*(.*?)\s*\)\s*(,|$)", netlist[start:end], re.DOTALL)
    if match is None:
        sys.exit(f"damage: {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1)


def set_pin(name, pin, net):
    global netlist
    start, end, _ = pin_net(name, pin)
    netlist = netlist[:start] + net + netlist[end:]


if arguments.swap_si:
    first, second = arguments.swap_si
    first_net = pin_net(first, "SI")[2]
    second_net = pin_net(second, "SI")[2]
    set_pin(first, "SI", second_net + " ")
    set_pin(second, "SI", first_net + " ")
if arguments.cut_si:
    set_pin(arguments.cut_si, "SI", "1'b0")
if arguments.tie_se:
    set_pin(arguments.tie_se, "SE", "1'b0")

with open(arguments.output, "w") as output:
    output.write(netlist)
print(f"damage: {arguments.output} written")
