#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
KEEP = ["base_layers", "placement", "pins", "pin_order", "outline"]
HEADER = "# removed by"
REASON = "start cells that the metal-only ECO removed or whose names it swapped, as its stage listed them beside its database"


def fail(message):
    sys.exit(f"frozen_except: FAIL: {message}")


def components(path):
    cells = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    header, body = text[start + 1:end].split(";", 1)
    declared = int(header.split()[1])
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f"unparsed component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        where = place.groups()[1:] if place else None
        cells[name.replace("\\", "")] = (master, where)
    if len(cells) != declared:
        fail(f"{path} declares {declared} components and holds {len(cells)}")
    return cells


# The stage's own list: a comment line first, then one instance name a line.
def removed_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith(HEADER):
        fail(f"{path}: the first line is not '{HEADER} ...'")
    names = []
    for number, line in enumerate(lines[1:], 2):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if len(line.split()) != 1:
            fail(f"{path}:{number}: not one instance name: {line[:80]}")
        names.append(line.replace("\\", ""))
    if len(set(names)) != len(names):
        fail(f"{path}: a name is listed twice")
    return set(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--final", required=True, help="final DEF of the stage")
    parser.add_argument("--removed", required=True, help="the stage's list of the start cells that it removed")
    parser.add_argument("--start-path", help="start path written into the section, if not --start")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    listed = removed_list(args.removed)

    # Every start cell that is gone, moved, flipped or of another master must be on the list,
    # and every listed cell must be such a cell.
    missing = {name for name in start if name not in final}
    moved = {name for name in start if name in final and start[name][1] != final[name][1]}
    remastered = {name for name in start if name in final and start[name][0] != final[name][0]}
    changed = missing | moved | remastered
    unlisted = sorted(changed - listed)
    unchanged = sorted(listed - changed)
    for name in unlisted:
        what = "missing" if name in missing else "moved" if name in moved else "of another master"
        print(f"frozen_except: {args.level}: {name} is {what} in the final layout and not on the list")
    for name in unchanged:
        where = "is no start cell" if name not in start else "is unchanged in the final layout"
        print(f"frozen_except: {args.level}: {name} is on the list but {where}")
    if unlisted or unchanged:
        fail(f"{args.level}: the layout differs from {args.removed} in {len(unlisted) + len(unchanged)} cells "
             f"({len(unlisted)} changed and not listed, {len(unchanged)} listed and not changed); "
             f"{args.out} not written")

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/frozen_except.py from {args.removed}, checked against {args.start} "
                  f"and {args.final}.\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start_path or args.start}"\n')
        out.write("keep = [" + ", ".join(f'"{item}"' for item in KEEP) + "]\n")
        out.write("except = [\n")
        for name in sorted(listed):
            out.write(f'  "{name}",\n')
        out.write("]\n")
        out.write(f'reason = "{REASON}"\n')
    print(f"frozen_except: {args.level}: {len(start)} start cells, {len(missing)} removed, {len(moved)} moved, "
          f"{len(remastered)} of another master, as listed; {len(final) - len(start) + len(missing)} added; "
          f"{args.out} written")


if __name__ == "__main__":
    main()
