#!/usr/bin/env python3
"""Prints the except list of a [frozen] table from the patch stage's list of
removed cells (one 'NAME MASTER' line each).

Usage: frozen_except.py build/arabis_rng_1_1/reports/9_patch_removed.txt
"""

import sys


def main():
    names = sorted(line.split()[0].replace("\\", "") for line in open(sys.argv[1]) if line.strip())
    lines = []
    current = "  "
    for name in names:
        item = f'"{name}", '
        if len(current) + len(item) > 78:
            lines.append(current.rstrip())
            current = "  "
        current += item
    lines.append(current.rstrip().rstrip(","))
    print("except = [")
    print("\n".join(lines))
    print("]")


if __name__ == "__main__":
    main()
