#!/usr/bin/env python3
"""Flop names as the RTL elaborates them, from the generic netlist of synthesis.

Reads two netlists that Yosys writes as JSON: the design as read, before
synthesis, for the register arrays that the RTL declares, and the flattened
netlist after `synth`. Prints one line per public name of a flop output:

    <name>\t<RTL name>

A flop that holds a word of a register array takes the array's name, with the
address and bit that the RTL declares even where synthesis widened the array;
any other flop takes the alphabetically first public name of its output. A
read of the RTL with read_slang, proc and memory_map names its registers the
same way: it does not see through the read ports of an array, so a word there
has no other name.
"""

import json
import re
import sys

WORD = re.compile(r"^(.*)\[(\d+)\]$")


def array_widths(modules, top):
    """Word width of every register array, by its name in the flattened design."""
    widths = {}

    def visit(module_name, prefix):
        for cell_name, cell in modules[module_name]["cells"].items():
            if cell["type"] in ("$memrd_v2", "$memwr_v2", "$meminit_v2"):
                array = cell["parameters"]["MEMID"].lstrip("\\")
                width = int(cell["parameters"]["WIDTH"], 2)
                widths[prefix + array] = min(width, widths.get(prefix + array, width))
            elif cell["type"] in modules:
                visit(cell["type"], prefix + cell_name.lstrip("\\") + ".")

    visit(top, "")
    return widths


def bit_name(name, net, index):
    bits = net["bits"]
    if len(bits) == 1:
        return name
    offset = net.get("offset", 0)
    position = offset + len(bits) - 1 - index if net.get("upto") else offset + index
    return f"{name}[{position}]"


def top_module(modules):
    return next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))


def main():
    arrays_path, netlist_path = sys.argv[1:3]
    with open(arrays_path) as handle:
        modules = json.load(handle)["modules"]
    widths = array_widths(modules, top_module(modules))
    with open(netlist_path) as handle:
        modules = json.load(handle)["modules"]
    top = modules[top_module(modules)]

    # Public names of every bit, array words first
    # A word of a widened array holds FACTOR words of the RTL, lowest address
    # in the low bits, so bit b of wide word a is bit b % W of word a * FACTOR + b / W.
    names = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        word = WORD.match(name)
        rtl_width = widths.get(word.group(1)) if word else None
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            if rtl_width and width % rtl_width == 0:
                factor = width // rtl_width
                address = int(word.group(2)) * factor + index // rtl_width
                rtl_name = f"{word.group(1)}[{address}]"
                if rtl_width > 1:
                    rtl_name += f"[{index % rtl_width}]"
                rtl_name = (0, rtl_name)
            else:
                rtl_name = (1, bit_name(name, net, index))
            names.setdefault(bit, []).append((bit_name(name, net, index), rtl_name))

    # One line per public name of a flop output
    taken = set()
    for cell in top["cells"].values():
        if "DFF" not in cell["type"]:
            continue
        aliases = names.get(cell["connections"]["Q"][0], [])
        if not aliases:
            continue
        rtl_name = min(rtl for _, rtl in aliases)[1]
        if rtl_name in taken:
            print(f"flop_names: {rtl_name} named twice, left as synthesized", file=sys.stderr)
            continue
        taken.add(rtl_name)
        for name, _ in aliases:
            print(f"{name}\t{rtl_name}")


if __name__ == "__main__":
    main()
