#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"frozen_except: FAIL: cannot read {path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"frozen_except: FAIL: {path} has no COMPONENTS section")
    header, body = text[start + 1:end].split(";", 1)
    declared = int(header.split()[1])
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"frozen_except: FAIL: unparsed component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        where = place.groups()[1:] if place else None
        cells[name.replace("\\", "")] = (master, where)
    if len(cells) != declared:
        sys.exit(f"frozen_except: FAIL: {path} declares {declared} components and holds {len(cells)}")
    return cells


# Start cells that the final layout lacks are named under except. A start cell that moved,
# flipped or took another master stops the script, since a patch leaves every start cell.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="start DEF, as [frozen] names it")
    parser.add_argument("--final", required=True, help="final DEF of the patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = sorted(name for name in start if name not in final)
    changed = [name for name in start if name in final and start[name] != final[name]]
    if changed:
        for name in changed[:20]:
            print(f"frozen_except: {name}: {start[name]} in the start, {final[name]} now")
        sys.exit(f"frozen_except: FAIL: {len(changed)} start cells moved or changed")

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/frozen_except.py from {args.start} and the patched layout.\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["placement", "pins", "pin_order", "outline"]\n')
        out.write("except = [\n")
        for name in removed:
            out.write(f'  "{name}",\n')
        out.write("]\n")
        out.write('reason = "gates of the old logic that drove only the patched endpoints, left dead by the '
                  'functional patch and removed by its sweep"\n')
    print(f"frozen_except: {args.level}: {len(start)} start cells, {len(removed)} removed, "
          f"{len(final) - len(start) + len(removed)} added, none moved")


if __name__ == "__main__":
    main()
