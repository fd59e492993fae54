#!/usr/bin/env python3
"""Prints the cells of a netlist that an earlier netlist lacks, fill, tap and
decap aside, one name a line as the database keeps it.

Usage: added_cells.py START.v FINAL.v
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def instances(path):
    names = set()
    for master, name in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign") or PHYSICAL.match(master):
            continue
        if name.startswith("\\"):
            name = name[1:].replace("[", "\\[").replace("]", "\\]")
        names.add(name)
    return names


def main():
    start, final = instances(sys.argv[1]), instances(sys.argv[2])
    added = sorted(final - start)
    if not added:
        raise SystemExit("added_cells: no cell added")
    print("\n".join(added))


if __name__ == "__main__":
    main()
