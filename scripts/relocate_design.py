#!/usr/bin/env python3
"""Points design.json of a patched copy at the copy's own files.

Usage: relocate_design.py DESIGN_JSON COPY_FOLDER
Every source, bench and model path that exists in the copy is prefixed with
the copy's folder, since the sign-off command reads paths from the project's
root.
"""

import json
import os
import sys


def main():
    path, folder = sys.argv[1], sys.argv[2]
    design = json.load(open(path))

    def relocate(name):
        copy = os.path.join(folder, name)
        if not os.path.exists(copy):
            raise SystemExit(f"relocate_design: {copy} is missing")
        return copy

    design["files"] = [relocate(name) for name in design["files"]]
    design["bench"]["files"] = [relocate(name) for name in design["bench"]["files"]]
    design["model"] = relocate(design["model"])
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
