#!/usr/bin/env python3
"""Check the hand-off views of a block.

Each view must exist, must not be empty and must name the top.
"""

import argparse
import mmap
import os
import re
import struct
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "mbist")


def gds_name(top):
    """Return a pattern for the GDS record that names a structure."""
    name = top.encode()
    if len(name) % 2:
        name += b"\0"
    return re.escape(struct.pack(">HBB", 4 + len(name), 0x06, 0x06) + name)


def expected_views(top):
    """Return each view's file name with a pattern that names the top in it."""
    name = re.escape(top).encode()
    views = [
        (f"{top}.gds", gds_name(top)),
        (f"{top}.def", rb"(?m)^DESIGN\s+" + name + rb"\s*;"),
        (f"{top}.lef", rb"(?m)^MACRO\s+" + name + rb"\s*$"),
        (f"{top}.v", rb"(?m)^module\s+" + name + rb"\b"),
        (f"{top}.scan_chains.txt", rb"\A#\s+" + name + rb"\s"),
    ]
    for corner in CORNERS:
        library = name + b"_" + corner.encode()
        views.append((f"{top}_{corner}.lib",
                      rb"library\s*\(\s*\"?" + library + rb"\"?\s*\)[\s\S]*?cell\s*\(\s*\"?" + name + rb"\"?\s*\)"))
        views.append((f"{top}_{corner}.spef", rb"(?m)^\*DESIGN\s+\"" + name + rb"\""))
    for mode in MODES:
        views.append((f"{top}_{mode}.sdc", rb"(?m)^current_design\s+" + name + rb"\s*$"))
    return views


def check_view(path, pattern):
    """Return None if the view passes, else the reason it fails."""
    if not os.path.isfile(path):
        return "missing"
    size = os.path.getsize(path)
    if size == 0:
        return "empty"
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if not re.search(pattern, data):
            return "does not name the top"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--top", required=True, help="top design name")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for name, pattern in expected_views(args.top):
        path = os.path.join(args.dir, name)
        reason = check_view(path, pattern)
        if reason:
            print(f"check_handoff: FAIL {name}: {reason}", flush=True)
            failed += 1
        else:
            print(f"check_handoff: PASS {name} ({os.path.getsize(path) / 1e6:.1f} MB)", flush=True)
            passed += 1
    print(f"check_handoff: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
