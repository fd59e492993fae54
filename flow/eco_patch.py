#!/usr/bin/env python3
"""Functional ECO patch: the logic of a new synthesized netlist that a routed
netlist lacks, as an edit script for OpenROAD.

Both netlists are hashed into one table of logic nodes, cut at registers,
latches, macros, ports and constants. A node is a cell function over the
nodes of its inputs, with input and output inversions folded in, so buffers,
inverter pairs, resized cells and Vt swaps of the routed netlist hash to the
node of the synthesized gate they came from. An endpoint (register input,
macro input or output port) whose node differs is rewired to a copy of the
new gates that no routed net already computes.
"""

import argparse
import gzip
import itertools
import json
import os
import re
import sys


# Liberty functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function}, "sequential": bool}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = 0
        with open_text(path) as file:
            for line in file:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    depth = 1
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped) or \
                        "clock_gating_integrated_cell" in stripped:
                    cell["sequential"] = True
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
                if match and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth + 1
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                if match and pin is not None:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                if match and pin is not None:
                    pin["function"] = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth < pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if depth <= 0:
                    cell = None
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python function of the input pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # or := xor ('+' xor)* ; xor := and ('^' and)* ; and := unary (['*'] unary)*
    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return "(" + " & ".join(terms) + ")"

    def parse_unary():
        token = take()
        if token == "!":
            value = "(1 ^ " + parse_unary() + ")"
        elif token == "(":
            value = parse_or()
            assert take() == ")", text
        elif token in ("0", "1"):
            value = token
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise ValueError(f"unknown pin {token} in {text!r}")
        while peek() == "'":
            take()
            value = "(1 ^ " + value + ")"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return eval("lambda v: " + expression)  # noqa: S307


def truth_table(function, count):
    table = 0
    for index in range(1 << count):
        values = [(index >> bit) & 1 for bit in range(count)]
        if function(values) & 1:
            table |= 1 << index
    return table


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxzXZ]+|\d+|\S")


def escape(name):
    """An escaped Verilog name as the database keeps it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(tokens, position):
    """A net expression at tokens[position]: name, name[bit] or constant."""
    token = tokens[position]
    if token.startswith("\\"):
        name = escape(token[1:])
    else:
        name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return name, position


# Fill, decap and tap cells carry no logic.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.assigns = []
        text = strip_comments(open(path).read())
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        ranges = {}
        while position < count:
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        bits = [name] if width is None else [
                            f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if token == "input":
                            self.inputs.extend(bits)
                        elif token == "output":
                            self.outputs.extend(bits)
                        if width is not None:
                            ranges[name] = width
                    position += 1
                position += 1
                continue
            if token == "assign":
                left, position = net_name(tokens, position + 1)
                assert tokens[position] == "="
                right, position = net_name(tokens, position + 1)
                assert tokens[position] == ";", tokens[position - 3:position + 3]
                self.assigns.append((left, right))
                position += 1
                continue
            master = token
            name = tokens[position + 1]
            name = escape(name[1:]) if name.startswith("\\") else name
            position += 2
            assert tokens[position] == "(", (master, name, tokens[position])
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                assert tokens[position] == ".", (name, tokens[position])
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_name(tokens, position)
                        bits.append(net)
                    position += 1
                    assert tokens[position] == ")", (name, pin, tokens[position])
                    position += 1
                    for bit, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net
                    continue
                net, position = net_name(tokens, position)
                assert tokens[position] == ")", (name, pin, tokens[position])
                position += 1
                pins[pin] = net
            position += 1
            assert tokens[position] == ";"
            position += 1
            if not PHYSICAL.match(master):
                self.cells[name] = (master, pins)


# Logic hashing

CONSTANT = 0  # node 0 is constant 0; literal 1 is constant 1


class Hash:
    def __init__(self, library):
        self.library = library
        self.table = {("const",): CONSTANT}
        self.keys = [("const",)]
        self.gate_tables = {}

    def node(self, key):
        node = self.table.get(key)
        if node is None:
            node = len(self.keys)
            self.table[key] = node
            self.keys.append(key)
        return node

    def leaf(self, *name):
        return 2 * self.node(("leaf",) + name)

    def generic(self, kind, function, literals):
        key = ("generic", kind)
        self.gate_tables[key] = function
        return self.function(function, literals)

    def gate(self, master, pin, literals):
        """The literal of output pin of master over the input literals."""
        cell = self.library[master]
        inputs = cell["inputs"]
        key = (master, pin)
        if key not in self.gate_tables:
            self.gate_tables[key] = compile_function(cell["outputs"][pin], inputs)
        return self.function(self.gate_tables[key], literals)

    def function(self, function, literals):
        # variables: distinct non-constant nodes in ascending order
        nodes = sorted({literal >> 1 for literal in literals if literal >> 1 != CONSTANT})
        index = {node: position for position, node in enumerate(nodes)}
        table = 0
        for assignment in range(1 << len(nodes)):
            values = []
            for literal in literals:
                node = literal >> 1
                value = 0 if node == CONSTANT else (assignment >> index[node]) & 1
                values.append(value ^ (literal & 1))
            if function(values) & 1:
                table |= 1 << assignment

        # trivial results
        size = 1 << len(nodes)
        full = (1 << size) - 1
        if table == 0:
            return 0
        if table == full:
            return 1
        for position, node in enumerate(nodes):
            pattern = 0
            for assignment in range(size):
                if (assignment >> position) & 1:
                    pattern |= 1 << assignment
            if table == pattern:
                return 2 * node
            if table == full ^ pattern:
                return 2 * node + 1

        # AND and XOR trees are flattened, so that synthesis can group their
        # terms either way.
        ones = bin(table).count("1")
        if ones == 1 or ones == size - 1:
            invert = 1 if ones == size - 1 else 0
            minterm = (table ^ (full if invert else 0)).bit_length() - 1
            terms = [2 * node + (1 - ((minterm >> position) & 1)) for position, node in enumerate(nodes)]
            return self.conjunction(terms) ^ invert
        parity = 0
        for assignment in range(size):
            if bin(assignment).count("1") & 1:
                parity |= 1 << assignment
        if table == parity or table == full ^ parity:
            return self.parity([2 * node for node in nodes]) ^ (table != parity)

        # output polarity: a node is 0 with every input 0
        invert = table & 1
        if invert:
            table ^= full
        return 2 * self.node(("gate", tuple(nodes), table)) + invert

    def conjunction(self, literals):
        terms = set()
        for literal in literals:
            key = self.keys[literal >> 1]
            if not literal & 1 and key[0] == "and":
                terms.update(key[1])
            else:
                terms.add(literal)
        for literal in terms:
            if literal ^ 1 in terms:
                return 0
        terms.discard(1)
        if 0 in terms:
            return 0
        if not terms:
            return 1
        if len(terms) == 1:
            return next(iter(terms))
        return 2 * self.node(("and", tuple(sorted(terms))))

    def parity(self, literals):
        terms = set()
        invert = 0
        for literal in literals:
            invert ^= literal & 1
            node = literal >> 1
            key = self.keys[node]
            inner = key[1] if key[0] == "xor" else (node,)
            for term in inner:
                if term in terms:
                    terms.remove(term)
                else:
                    terms.add(term)
        terms.discard(CONSTANT)
        if not terms:
            return invert
        if len(terms) == 1:
            return 2 * next(iter(terms)) + invert
        return 2 * self.node(("xor", tuple(sorted(terms)))) + invert


def is_leaf_cell(library, master):
    cell = library[master]
    return cell["sequential"] or not cell["outputs"] or \
        any(function is None for function in cell["outputs"].values())


def hash_netlist(netlist, library, hashing):
    """Net -> literal for every net of the netlist."""
    aliases = {}
    for left, right in netlist.assigns:
        aliases[left] = right

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        if master not in library:
            raise KeyError(f"{name}: no Liberty view of {master}")
        outputs = library[master]["outputs"]
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                drivers[resolve(net)] = (name, pin)

    literals = {"1'b0": 0, "1'b1": 1}
    for port in netlist.inputs:
        literals[port] = hashing.leaf("port", port)

    def literal_of(net):
        net = resolve(net)
        if net in literals:
            return literals[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                literals[current] = hashing.leaf("undriven", current)
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.cells[name]
            if is_leaf_cell(library, master):
                # A register's Q and QN are one node of either polarity.
                if pin in ("Q", "QN"):
                    literals[current] = hashing.leaf("cell", name, "Q") + (pin == "QN")
                else:
                    literals[current] = hashing.leaf("cell", name, pin)
                stack.pop()
                continue
            inputs = library[master]["inputs"]
            missing = [resolve(pins[p]) for p in inputs if p in pins and resolve(pins[p]) not in literals]
            if missing:
                stack.extend(missing)
                continue
            values = [literals[resolve(pins[p])] if p in pins else 0 for p in inputs]
            literals[current] = hashing.gate(master, pin, values)
            stack.pop()
        return literals[net]

    return literal_of, resolve, drivers


def endpoints(netlist, library):
    """(kind, name, pin) -> net of every register, latch and macro input and output port."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_leaf_cell(library, master):
            continue
        cell = library[master]
        for pin, net in pins.items():
            if pin.split("[")[0] in cell["inputs"]:
                result[("cell", name, pin)] = net
    for port in netlist.outputs:
        result[("port", port, "")] = port
    return result


# Changed registers, from the generic netlists
# ABC maps the whole flat design at once, so a small RTL change moves gates
# far from it and the mapped netlists no longer hash alike. The generic
# netlists before ABC follow the RTL locally, so registers are compared there.

GENERIC = {
    "$_BUF_": (["A"], lambda v: v[0]),
    "$_NOT_": (["A"], lambda v: 1 ^ v[0]),
    "$_AND_": (["A", "B"], lambda v: v[0] & v[1]),
    "$_NAND_": (["A", "B"], lambda v: 1 ^ (v[0] & v[1])),
    "$_OR_": (["A", "B"], lambda v: v[0] | v[1]),
    "$_NOR_": (["A", "B"], lambda v: 1 ^ (v[0] | v[1])),
    "$_XOR_": (["A", "B"], lambda v: v[0] ^ v[1]),
    "$_XNOR_": (["A", "B"], lambda v: 1 ^ v[0] ^ v[1]),
    "$_ANDNOT_": (["A", "B"], lambda v: v[0] & (1 ^ v[1])),
    "$_ORNOT_": (["A", "B"], lambda v: v[0] | (1 ^ v[1])),
    "$_MUX_": (["A", "B", "S"], lambda v: v[1] if v[2] else v[0]),
    "$_NMUX_": (["A", "B", "S"], lambda v: 1 ^ (v[1] if v[2] else v[0])),
    "$_AOI3_": (["A", "B", "C"], lambda v: 1 ^ ((v[0] & v[1]) | v[2])),
    "$_OAI3_": (["A", "B", "C"], lambda v: 1 ^ ((v[0] | v[1]) & v[2])),
    "$_AOI4_": (["A", "B", "C", "D"], lambda v: 1 ^ ((v[0] & v[1]) | (v[2] & v[3]))),
    "$_OAI4_": (["A", "B", "C", "D"], lambda v: 1 ^ ((v[0] | v[1]) & (v[2] | v[3]))),
}


def generic_registers(path, names_path, library, hashing):
    """RTL register name -> {pin: literal} of every flop input, and the
    literal of every macro input and output port, in a generic netlist."""
    rtl_names = {}
    with open(names_path) as file:
        for line in file:
            name, rtl_name = line.rstrip("\n").split("\t")
            rtl_names[name] = rtl_name
    design = json.load(open(path))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    bit_names = {}
    for name, net in sorted(module["netnames"].items()):
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                offset = net.get("offset", 0)
                label = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
                bit_names.setdefault(bit, []).append(label)

    drivers = {}
    sequential = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if kind == "$scopeinfo":
            continue
        is_flop = kind.startswith(("$_DFF", "$_SDFF", "$_DLATCH", "$_ALDFF", "$_DFFSR"))
        if kind in library:
            is_flop = is_leaf_cell(library, kind)
        elif kind not in GENERIC and not is_flop:
            raise KeyError(f"{name}: no function for {kind}")
        if is_flop:
            sequential[name] = cell
        for pin, bits in cell["connections"].items():
            output = directions.get(pin) == "output" or (kind in GENERIC and pin == "Y") or \
                (kind.startswith("$_") and pin == "Q")
            if output:
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, pin, index)

    ports = module["ports"]
    literals = {}
    for port, info in ports.items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                literals[bit] = hashing.leaf("port", label)

    def register_name(cell_name, cell):
        for bit in cell["connections"].get("Q", []):
            for label in bit_names.get(bit, []):
                if label in rtl_names:
                    return rtl_names[label]
        return None

    # Several flops can share one RTL name until opt merges them, so they
    # share one leaf, and their inputs are compared as a set.
    leaf_names = {}
    for name, cell in sequential.items():
        if cell["type"].startswith("$_"):
            rtl_name = register_name(name, cell)
            leaf_names[name] = rtl_name if rtl_name is not None else "?" + name
        else:
            leaf_names[name] = name

    def literal_of(bit):
        if bit in ("0", "x", "z"):
            return 0
        if bit == "1":
            return 1
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                literals[current] = hashing.leaf("undriven", str(current))
                stack.pop()
                continue
            name, pin, index = driver
            cell = module["cells"][name]
            kind = cell["type"]
            if name in sequential:
                label = pin if len(cell["connections"][pin]) == 1 else f"{pin}[{index}]"
                if kind.startswith("$_"):
                    literals[current] = hashing.leaf("flop", leaf_names[name])
                else:
                    literals[current] = hashing.leaf("cell", leaf_names[name], label)
                stack.pop()
                continue
            if kind in GENERIC:
                inputs, function = GENERIC[kind]
            else:
                inputs = library[kind]["inputs"]
            pending = [b for p in inputs for b in cell["connections"].get(p, [])
                       if isinstance(b, int) and b not in literals]
            if pending:
                stack.extend(pending)
                continue
            values = [literal_of_settled(cell["connections"].get(p, ["0"])[0]) for p in inputs]
            if kind in GENERIC:
                literals[current] = hashing.generic(kind, function, values)
            else:
                literals[current] = hashing.gate(kind, pin, values)
            stack.pop()
        return literals[bit]

    def literal_of_settled(bit):
        if isinstance(bit, int):
            return literals[bit]
        return 1 if bit == "1" else 0

    registers = {}
    for name, cell in sequential.items():
        kind = cell["type"]
        pins = {}
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin in ("C", "CLK", "clk") or pin == "Q" or directions.get(pin) == "output":
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                pins[label] = literal_of(bit)
        next_state = synchronous_next_state(kind, pins, hashing.leaf("flop", leaf_names[name]), hashing)
        if next_state is not None:
            entry = ("next", [("next", next_state)])
        else:
            entry = (kind, sorted(pins.items()))
        registers.setdefault(leaf_names[name], []).append(entry)
    for port, info in ports.items():
        if info["direction"] == "output":
            for index, bit in enumerate(info["bits"]):
                label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                registers["port:" + label] = [("port", [("", literal_of(bit))])]
    for key in registers:
        registers[key].sort()
    return registers


def synchronous_next_state(kind, pins, state, hashing):
    """Next state of a Yosys flop without an asynchronous input, so that
    synthesis may trade its enable and reset pins for logic."""
    def mux(select, when_one, when_zero):
        return hashing.function(lambda v: v[1] if v[0] else v[2], [select, when_one, when_zero])

    def active(pin, letter):
        return pins[pin] ^ (letter == "N")

    match = re.match(r"^\$_DFF_P_$", kind)
    if match:
        return pins["D"]
    match = re.match(r"^\$_DFFE_P([PN])_$", kind)
    if match:
        return mux(active("E", match.group(1)), pins["D"], state)
    match = re.match(r"^\$_SDFF_P([PN])([01])_$", kind)
    if match:
        return mux(active("R", match.group(1)), int(match.group(2)), pins["D"])
    match = re.match(r"^\$_SDFFE_P([PN])([01])([PN])_$", kind)
    if match:
        return mux(active("R", match.group(1)), int(match.group(2)),
                   mux(active("E", match.group(3)), pins["D"], state))
    match = re.match(r"^\$_SDFFCE_P([PN])([01])([PN])_$", kind)
    if match:
        return mux(active("E", match.group(3)),
                   mux(active("R", match.group(1)), int(match.group(2)), pins["D"]), state)
    return None


def differs_in_simulation(hashing, pairs, rounds=64, width=1 << 16, seed=1):
    """Whether each pair of literals differs over random values of the
    leaves. Each node is a word of width bits, one bit per pattern."""
    import random
    mask = (1 << width) - 1
    result = [False] * len(pairs)
    for round_number in range(rounds):
        values = {CONSTANT: 0}
        generator = random.Random(seed * 1000 + round_number)

        def value(node):
            stack = [node]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = hashing.keys[current]
                if key[0] == "leaf":
                    values[current] = generator.getrandbits(width)
                    stack.pop()
                    continue
                inputs = [term >> 1 for term in key[1]] if key[0] == "and" else list(key[1])
                pending = [n for n in inputs if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                if key[0] == "and":
                    word = mask
                    for term in key[1]:
                        word &= values[term >> 1] ^ (mask if term & 1 else 0)
                elif key[0] == "xor":
                    word = 0
                    for term in key[1]:
                        word ^= values[term]
                else:
                    word = 0
                    table = key[2]
                    for minterm in range(1 << len(inputs)):
                        if not (table >> minterm) & 1:
                            continue
                        term = mask
                        for position, n in enumerate(inputs):
                            term &= values[n] if (minterm >> position) & 1 else mask ^ values[n]
                        word |= term
                values[current] = word
                stack.pop()
            return values[node]

        for index, (first, second) in enumerate(pairs):
            if result[index]:
                continue
            a = value(first >> 1) ^ (mask if first & 1 else 0)
            b = value(second >> 1) ^ (mask if second & 1 else 0)
            result[index] = a != b
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--generic-routed", required=True, help="generic netlist (JSON) of the routed block's synthesis")
    parser.add_argument("--names-routed", required=True, help="flop names of the routed block's synthesis")
    parser.add_argument("--generic-synthesized", required=True)
    parser.add_argument("--names-synthesized", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    problems = []

    # Changed registers: structure differs and random values show it
    generic = Hash(library)
    before = generic_registers(arguments.generic_routed, arguments.names_routed, library, generic)
    after = generic_registers(arguments.generic_synthesized, arguments.names_synthesized, library, generic)
    for key in sorted(set(before) ^ set(after)):
        problems.append(f"register {key} is in only one of the generic netlists")
    restructured = [key for key in sorted(after) if key in before and after[key] != before[key]]
    pairs = []
    owners = []
    for key in restructured:
        if [kind for kind, _ in before[key]] != [kind for kind, _ in after[key]]:
            problems.append(f"register {key} changes its kind")
            continue
        for (_, old_pins), (_, new_pins) in zip(before[key], after[key]):
            if [pin for pin, _ in old_pins] != [pin for pin, _ in new_pins]:
                problems.append(f"register {key} changes its pins")
                continue
            for (pin, old_literal), (_, new_literal) in zip(old_pins, new_pins):
                pairs.append((old_literal, new_literal))
                owners.append(key)
    differs = differs_in_simulation(generic, pairs)
    changed_registers = sorted({owners[index] for index, flag in enumerate(differs) if flag})
    same_function = [key for key in restructured if key not in changed_registers]

    # Mapped netlists, hashed for the gates that the routed block already has
    routed = Netlist(arguments.routed)
    synthesized = Netlist(arguments.synthesized)
    hashing = Hash(library)
    routed_literal, routed_resolve, routed_drivers = hash_netlist(routed, library, hashing)
    routed_nets = set()
    for master, pins in routed.cells.values():
        routed_nets.update(routed_resolve(net) for net in pins.values())
    routed_nets.update(routed.inputs)
    by_literal = {}
    for net in sorted(routed_nets):
        by_literal.setdefault(routed_literal(net), net)
    old_nodes = len(hashing.keys)
    synthesized_literal, synthesized_resolve, synthesized_drivers = hash_netlist(synthesized, library, hashing)
    synthesized_ends = endpoints(synthesized, library)
    routed_ends = endpoints(routed, library)

    changed = []
    for key in changed_registers:
        if key.startswith("port:"):
            problems.append(f"output port {key[5:]} changes, which this script does not rewire")
            continue
        instance = escape(key) + "_reg" if escape(key) + "_reg" in synthesized.cells else escape(key)
        ends = [(end, net) for end, net in synthesized_ends.items() if end[1] == instance]
        if not ends or instance not in routed.cells:
            problems.append(f"changed register {key} is not an instance of both mapped netlists")
            continue
        for end, net in sorted(ends):
            literal = synthesized_literal(net)
            if end in routed_ends and routed_literal(routed_ends[end]) == literal:
                continue
            changed.append((end, literal))
    unchanged = len(after) - len(changed_registers)

    # Copies of the new gates
    cells = []
    nets = []
    connections = []
    made = {}
    counter = itertools.count()

    def net_for(literal):
        """A routed or new net that carries the literal."""
        if literal in made:
            return made[literal]
        if literal in by_literal:
            return by_literal[literal]
        if literal in (0, 1):
            raise RuntimeError("constant needed on a new pin")
        node = literal >> 1
        if node < old_nodes and (literal ^ 1) in by_literal:
            source = by_literal[literal ^ 1]
            name = f"{arguments.prefix}{next(counter)}"
            cells.append((name, "INVx1_ASAP7_75t_R"))
            nets.append(name + "_y")
            connections.append((name, "A", source))
            connections.append((name, "Y", name + "_y"))
            made[literal] = name + "_y"
            return made[literal]
        # the synthesized gate whose output has this literal
        driver = new_gate.get(literal)
        if driver is None:
            if (literal ^ 1) in new_gate:
                inverse = net_for(literal ^ 1)
                name = f"{arguments.prefix}{next(counter)}"
                cells.append((name, "INVx1_ASAP7_75t_R"))
                nets.append(name + "_y")
                connections.append((name, "A", inverse))
                connections.append((name, "Y", name + "_y"))
                made[literal] = name + "_y"
                return made[literal]
            raise RuntimeError(f"no gate computes literal {literal} ({hashing.keys[node]})")
        gate_name, pin = driver
        master, pins = synthesized.cells[gate_name]
        name = f"{arguments.prefix}{next(counter)}"
        output = name + "_" + pin.lower()
        made[literal] = output
        cells.append((name, master))
        nets.append(output)
        for input_pin in library[master]["inputs"]:
            if input_pin in pins:
                connections.append((name, input_pin, net_for(synthesized_literal(pins[input_pin]))))
        connections.append((name, pin, output))
        for other, other_net in pins.items():
            if other != pin and other in library[master]["outputs"]:
                raise RuntimeError(f"{gate_name}: a multi-output gate in a new cone")
        return output

    new_gate = {}
    for net, (gate_name, pin) in synthesized_drivers.items():
        master = synthesized.cells[gate_name][0]
        if is_leaf_cell(library, master):
            continue
        literal = synthesized_literal(net)
        if literal >> 1 >= old_nodes:
            new_gate.setdefault(literal, (gate_name, pin))

    rewires = []
    for key, literal in changed:
        kind, name, pin = key
        if kind == "port":
            problems.append(f"output port {name} changes, which this script does not rewire")
            continue
        rewires.append((name, pin, net_for(literal)))

    # Edit script
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by flow/eco_patch.py; do not edit\n")
        for net in nets:
            out.write(f"eco_net {{{net}}}\n")
        for name, master in cells:
            out.write(f"eco_cell {{{name}}} {master}\n")
        for name, pin, net in connections:
            out.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for name, pin, net in rewires:
            out.write(f"eco_rewire {{{name}}} {pin} {{{net}}}\n")

    summary = {
        "registers_compared": len(after),
        "registers_restructured": len(restructured),
        "registers_same_function": same_function,
        "registers_changed": changed_registers,
        "pins_rewired": [f"{name}/{pin}" for name, pin, _ in rewires],
        "cells_added": len(cells),
        "cells_added_by_master": {},
        "nets_added": len(nets),
        "connections": len(connections),
        "problems": problems,
    }
    for _, master in cells:
        summary["cells_added_by_master"][master] = summary["cells_added_by_master"].get(master, 0) + 1
    with open(arguments.report, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco_patch: {len(after)} registers and outputs, {len(restructured)} restructured, "
          f"{len(changed_registers)} changed; {len(rewires)} pins rewired, "
          f"{len(cells)} cells and {len(nets)} nets to add, {len(problems)} problems")
    for line in problems[:20]:
        print("eco_patch: " + line)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
