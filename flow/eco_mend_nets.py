"""Nets of an ECO database that differ from version 1.0's.

Reads version 1.0's final DEF and the DEF of an ECO database, and writes
the names of the ECO database's signal nets that are new or whose pins or
wiring differ, one a line, and, on the last line, 'box X1 Y1 X2 Y2': the
box of those nets' wiring points in database units.

With --same, it reads a file of net names instead and writes nothing: it
lists the named nets whose pins or wiring differ between the two DEFs and
exits with 1 if there is any.

usage: eco_mend_nets.py START_DEF ECO_DEF OUT
       eco_mend_nets.py --same BEFORE_DEF AFTER_DEF NAMES
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def nets(path):
    """Pins and wiring statements of each regular net."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None or "END NETS" not in lines:
        raise SystemExit(f"eco_mend_nets: no NETS section in {path}")
    end = lines.index("END NETS")
    result = {}
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(entry)
        entry = []
        match = re.match(r"\s*- (\S+) ", text)
        if not match:
            raise SystemExit(f"eco_mend_nets: unparsed net entry in {path}: {text[:80]}")
        # Regular wiring starts with ROUTED, or FIXED while the mend holds
        # the net; the type is not part of the comparison
        wired = re.search(r"\+ (ROUTED|FIXED)\b", text)
        head = text if not wired else text[:wired.start()]
        wiring = "" if not wired else text[wired.end():].rstrip().rstrip(";")
        if re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b", wiring):
            raise SystemExit(f"eco_mend_nets: more than one wiring type in {path}: {text[:80]}")
        statements = sorted(part.strip() for part in re.split(r"\bNEW\b", wiring) if part.strip())
        pins = sorted(re.findall(r"\( (\S+ \S+) \)", head))
        result[match.group(1)] = (pins, statements)
    if entry:
        raise SystemExit(f"eco_mend_nets: NETS section of {path} does not end with ';'")
    return result


def same(before_def, after_def, names_file):
    """Exit 1 if any named net differs between the two DEFs."""
    with open(names_file) as handle:
        names = [line.strip() for line in handle if line.strip()]
    before, after = nets(before_def), nets(after_def)
    differ = [name for name in names if before.get(name) is None or before.get(name) != after.get(name)]
    print(f"eco_mend_nets: {len(differ)} of {len(names)} named nets differ")
    for name in differ:
        print(name)
    sys.exit(1 if differ else 0)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--same":
        same(*sys.argv[2:])
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    start, eco = nets(sys.argv[1]), nets(sys.argv[2])
    changed = sorted(name for name, value in eco.items() if start.get(name) != value)
    xs, ys = [], []
    for name in changed:
        for statement in eco[name][1]:
            last = None
            for x, y in POINT.findall(re.sub(r"RECT \([^)]*\)", "", statement)):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                xs.append(x)
                ys.append(y)
                last = (x, y)
    if not changed or not xs:
        raise SystemExit("eco_mend_nets: no changed net with wiring")
    with open(sys.argv[3], "w") as handle:
        for name in changed:
            handle.write(name + "\n")
        handle.write(f"box {min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
    print(f"eco_mend_nets: {len(changed)} of {len(eco)} nets new or changed, "
          f"{len(set(start) - set(eco))} of version 1.0's gone")


if __name__ == "__main__":
    main()
