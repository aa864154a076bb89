#!/usr/bin/env python3
# ============================================================================
# rebank_check.py   No netlist, view or floorplan names the withdrawn macro
# ============================================================================

"""usage: rebank_check.py PATH ...

Each PATH is a file or a folder. Folders are searched for netlists and RTL
(.v .sv .vh .svh), LEF, DEF, Liberty, databases (.odb, searched as bytes)
and floorplan scripts (any file whose name holds "floorplan"). A file whose
own name holds the withdrawn shape counts as naming it. Folders named .git
and build, and the check's own test cases, are not entered.
"""

import os
import sys

WITHDRAWN = "fakeram_256x128"
SUFFIXES = (".v", ".sv", ".vh", ".svh", ".lef", ".def", ".lib", ".odb")
SKIPPED = {".git", "build", "__pycache__"}
CASES = os.path.join("tests", "cases")


def wanted(path):
    name = os.path.basename(path)
    return name.endswith(SUFFIXES) or "floorplan" in name or WITHDRAWN in name


def files_under(path):
    if os.path.isfile(path):
        yield path
        return
    if not os.path.isdir(path):
        sys.exit(f"rebank_check: {path} does not exist")
    for root, folders, files in os.walk(path):
        folders[:] = sorted(f for f in folders
                            if f not in SKIPPED and not os.path.join(root, f).endswith(CASES))
        for name in sorted(files):
            if wanted(name):
                yield os.path.join(root, name)


def findings(path):
    if WITHDRAWN in os.path.basename(path):
        yield "file name"
    with open(path, "rb") as stream:
        data = stream.read()
    if WITHDRAWN.encode() not in data:
        return
    if path.endswith(".odb"):
        yield "database"
        return
    for number, line in enumerate(data.decode(errors="replace").splitlines(), 1):
        if WITHDRAWN in line:
            yield f"line {number}: {line.strip()[:100]}"


def main(paths):
    if not paths:
        sys.exit(__doc__)
    searched = 0
    found = 0
    for path in paths:
        for name in files_under(path):
            searched += 1
            for where in findings(name):
                print(f"{name}: {where}")
                found += 1
    if searched == 0:
        sys.exit("rebank_check: no file to search")
    if found:
        sys.exit(f"rebank_check: {found} places name {WITHDRAWN}")
    print(f"rebank_check: {searched} files, none names {WITHDRAWN}")


if __name__ == "__main__":
    main(sys.argv[1:])
