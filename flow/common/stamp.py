#!/usr/bin/env python3
# ============================================================================
# stamp.py   Content stamp that changes only with its inputs
# ============================================================================

"""Write a stage's input digest to STAMP only when it differs.

usage: stamp.py STAMP [NAME=VALUE ...] [--files FILE ...] [--listing DIR ...]

Make compares file dates, and the build folder outlives the checkout, so each
stage depends on a stamp whose date moves only when the content of its
inputs moves. Settings are hashed as given, files by content, and a listed
folder by the names and sizes of its files.
"""

import hashlib
import os
import sys


def main(arguments):
    stamp = arguments[0]
    digest = hashlib.sha256()
    mode = "settings"
    for item in arguments[1:]:
        if item in ("--files", "--listing"):
            mode = item
            continue
        digest.update(f"{mode}\0{item}\0".encode())
        if mode == "--files":
            if not os.path.isfile(item):
                sys.exit(f"stamp.py: {item} is missing")
            with open(item, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
        elif mode == "--listing":
            if not os.path.isdir(item):
                sys.exit(f"stamp.py: {item} is not a folder")
            for root, folders, files in sorted(os.walk(item)):
                folders.sort()
                for name in sorted(files):
                    path = os.path.join(root, name)
                    digest.update(f"{os.path.relpath(path, item)}\0{os.path.getsize(path)}\0".encode())

    value = digest.hexdigest() + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as stream:
            if stream.read() == value:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as stream:
        stream.write(value)
    os.replace(stamp + ".tmp", stamp)


if __name__ == "__main__":
    main(sys.argv[1:])
