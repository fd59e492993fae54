"""Hold every routed net of an ECO database as a special net, for the ECO route.

Reads the DEF that flow/eco_held_route.tcl writes of an ECO round's
database, in which the nets that the ECO changed have no wires, and writes
a DEF in which every other routed net is a special net whose wiring is the
same shapes as special wires. The detailed router treats special wiring as
fixed, so a route of this DEF routes the open nets around the kept wires
and cannot rip one of them up.

Each segment of a kept wire becomes a special wire of the layer's width
with the same end points and end extensions: a point without an extension
extends the wire by half its width, as in regular wiring, and the
extension is written out. A via stays the same via at the same point. A
RECT patch becomes a special wire of its own, drawn along its longer side;
an odd width is rounded up by one database unit, so the kept shape seen by
the router covers the real one. The nondefault spacing of the clock nets
is not carried: the router keeps the default spacing to them.

With REACH_UM given as a number, the scratch DEF keeps only the cells that
the route of the open nets can meet: each macro, and each cell whose origin
lies within REACH_UM of an open net's window (the box of its cells, widened
by the route's margin). A kept net then loses its pins on cells left out and
keeps all its wiring. With 'all' (the flow's setting) every cell is kept:
the cropped form has been read back but has not yet routed a revision.

usage: eco_held_def.py LAYER_WIDTHS WINDOWS BLOCKS IN_DEF OPEN_NETS OUT_DEF REACH_UM|all
"""
import re
import sys


def layer_widths(path):
    """Default width of each routing layer, in database units, as the
    export step writes them from the database's technology."""
    widths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"eco_held_def: unparsed line in {path}: {line.strip()}")
            widths[words[0]] = int(words[1])
    if not widths:
        raise SystemExit(f"eco_held_def: no routing layer widths in {path}")
    return widths


BIN = 2000  # database units of a bin of the kept region


def window_cells(path, reach):
    """Bins within reach of an open net's window."""
    covered = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise SystemExit(f"eco_held_def: unparsed line in {path}: {line.strip()}")
            x1, y1, x2, y2 = (int(value) for value in words[1:])
            for bx in range((x1 - reach) // BIN, (x2 + reach) // BIN + 1):
                for by in range((y1 - reach) // BIN, (y2 + reach) // BIN + 1):
                    covered.add((bx, by))
    if not covered:
        raise SystemExit(f"eco_held_def: no windows in {path}")
    return covered


def connections(tokens, kept_cells, name, must_keep):
    """The '( inst pin )' groups of a net entry's header on kept cells."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            break
        end = tokens.index(")", index)
        group = tokens[index:end + 1]
        inst = group[1]
        if inst in ("PIN", "*") or inst in kept_cells:
            result.append(" ".join(group))
        elif must_keep:
            raise SystemExit(f"eco_held_def: open net {name} has a pin on {inst}, which is left out")
        index = end + 1
    return result, index


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def convert_wiring(tokens, widths, name):
    """Special wiring statements for the regular wiring tokens of one net.

    tokens start after '+ ROUTED' and hold the statements separated by NEW.
    Returns a list of special wiring statements without the leading keyword.
    """
    statements = []
    paths = []
    current = []
    for token in tokens:
        if token == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(token)
    paths.append(current)
    for path in paths:
        if not path:
            raise SystemExit(f"eco_held_def: empty wiring statement in {name}")
        layer = path[0]
        if layer not in widths:
            raise SystemExit(f"eco_held_def: {name} is routed on {layer}, which has no width")
        width = widths[layer]
        index = 1
        points = []  # (x, y, extension or None)
        last = None
        other = False  # a via or a patch at the last point
        while index < len(path):
            token = path[index]
            if token in ("TAPER",):
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                raise SystemExit(f"eco_held_def: {name} uses {token}, which is not converted")
            if token == "(":
                end = path.index(")", index)
                values = path[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                last = (x, y)
                index = end + 1
                continue
            if token == "RECT":
                end = path.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:end])
                x1, y1, x2, y2 = last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2
                if x2 - x1 >= y2 - y1:
                    rect_width = y2 - y1 + (y2 - y1) % 2
                    centre = y1 + rect_width // 2
                    statements.append(f"{layer} {rect_width} ( {x1} {centre} 0 ) ( {x2} {centre} 0 )")
                else:
                    rect_width = x2 - x1 + (x2 - x1) % 2
                    centre = x1 + rect_width // 2
                    statements.append(f"{layer} {rect_width} ( {centre} {y1} 0 ) ( {centre} {y2} 0 )")
                other = True
                index = end + 1
                continue
            if token == "VIRTUAL":
                raise SystemExit(f"eco_held_def: {name} has a virtual wire")
            # A via at the last point; the path goes on from the via's other
            # layer, which the point list below does not need: kept wires
            # are written one segment or one via a statement.
            if last is None:
                raise SystemExit(f"eco_held_def: via {token} without a point in {name}")
            statements.append(f"{layer} {width} ( {last[0]} {last[1]} ) {token}")
            other = True
            if index + 1 < len(path):
                raise SystemExit(f"eco_held_def: {name} goes on after via {token}, which is not converted")
            index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            statements.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        if len(points) == 1 and not other:
            raise SystemExit(f"eco_held_def: {name} has a path of one point")
    return statements


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    widths_path, windows_path, blocks_path, in_def, open_path, out_def, reach = sys.argv[1:]
    if reach != "all" and not re.fullmatch(r"\d+(\.\d+)?", reach):
        raise SystemExit(f"eco_held_def: REACH_UM is {reach}, neither a number nor 'all'")
    with open(open_path) as handle:
        open_nets = {line.strip() for line in handle if line.strip()}
    with open(in_def) as handle:
        lines = handle.read().split("\n")

    widths = layer_widths(widths_path)
    dbu = None
    for line in lines[:50]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
    if dbu is None:
        raise SystemExit("eco_held_def: no UNITS line")
    with open(blocks_path) as handle:
        blocks = {line.strip() for line in handle if line.strip()}
    covered = None if reach == "all" else window_cells(windows_path, round(float(reach) * dbu))

    # Cells kept for the scratch route
    comp_start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    comp_end = lines.index("END COMPONENTS")
    kept_cells = set()
    component_lines = []
    for line in lines[comp_start + 1:comp_end]:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \S+ ;$", line)
        if not match:
            raise SystemExit(f"eco_held_def: unparsed component line: {line}")
        name, x, y = match.group(1), int(match.group(3)), int(match.group(4))
        if covered is None or name in blocks or (x // BIN, y // BIN) in covered:
            kept_cells.add(name)
            component_lines.append(line)
    missing_blocks = blocks - kept_cells
    if missing_blocks:
        raise SystemExit(f"eco_held_def: macros not in the DEF: {sorted(missing_blocks)}")
    lines = lines[:comp_start] + [f"COMPONENTS {len(component_lines)} ;"] + component_lines + lines[comp_end:]

    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    special_start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))
    special_end = lines.index("END SPECIALNETS")
    if not special_end < start:
        raise SystemExit("eco_held_def: SPECIALNETS does not come before NETS")

    # Split the NETS section into entries, each from '- name' to ';'
    entries = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            entries.append(entry)
            entry = []
    if entry:
        raise SystemExit("eco_held_def: NETS section does not end with ';'")

    kept = []
    held = []
    seen_open = set()
    for entry in entries:
        tokens = TOKEN.findall(" ".join(entry))
        if tokens[0] != "-":
            raise SystemExit(f"eco_held_def: entry does not start with '-': {entry[0]}")
        name = tokens[1]
        if "ROUTED" not in tokens or name in open_nets:
            is_open = name in open_nets
            if is_open:
                seen_open.add(name)
                if "ROUTED" in tokens:
                    raise SystemExit(f"eco_held_def: open net {name} has wires")
            pins, index = connections(tokens[2:], kept_cells, name, is_open)
            rest = tokens[2 + index:-1]
            if any(token not in ("+", "USE", "SIGNAL", "CLOCK", "NONDEFAULTRULE") and not token.startswith("CTS_NDR")
                   for token in rest):
                raise SystemExit(f"eco_held_def: {name} has {' '.join(rest)}, which is not converted")
            kept.append([f"    - {name} " + " ".join(pins + rest) + " ;"])
            continue
        routed = tokens.index("ROUTED")
        # The wiring runs to the next '+' that follows a complete statement,
        # or to the closing ';'.
        tail = len(tokens) - 1
        for index in range(routed + 1, len(tokens)):
            if tokens[index] == "+":
                tail = index
                break
        head = tokens[:routed - 1]
        wiring = tokens[routed + 1:tail]
        after = tokens[tail:-1]
        statements = convert_wiring(wiring, widths, name)
        header, index = connections(head[2:], kept_cells, name, False)
        index += 2
        while index < len(head):
            if head[index] == "+":
                keyword = head[index + 1]
                if keyword == "USE":
                    header.append(f"+ USE {head[index + 2]}")
                    index += 3
                elif keyword == "NONDEFAULTRULE":
                    index += 3
                else:
                    raise SystemExit(f"eco_held_def: {name} has + {keyword}, which is not converted")
            else:
                raise SystemExit(f"eco_held_def: unexpected '{head[index]}' in {name}")
        if after and after[:2] != ["+", "USE"] and after[:2] != ["+", "NONDEFAULTRULE"]:
            raise SystemExit(f"eco_held_def: {name} has {' '.join(after[:2])} after its wiring")
        text = [f"    - {name} " + " ".join(header)]
        text.append("      + ROUTED " + statements[0])
        text.extend("      NEW " + statement for statement in statements[1:])
        text.append("    ;")
        held.append(text)

    missing = open_nets - seen_open
    if missing:
        raise SystemExit(f"eco_held_def: {len(missing)} open nets not in the DEF, such as {sorted(missing)[0]}")

    special_count = int(lines[special_start].split()[1]) + len(held)
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count} ;")
    out.extend(lines[special_start + 1:special_end])
    for text in held:
        out.extend(text)
    out.append("END SPECIALNETS")
    out.extend(lines[special_end + 1:start])
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out.extend(entry)
    out.extend(lines[end:])
    with open(out_def, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_held_def: {len(kept_cells)} of {comp_end - comp_start - 1} cells kept, "
          f"{len(held)} nets held as special wiring, {len(kept)} regular nets left, {len(open_nets)} of them open")


if __name__ == "__main__":
    main()
