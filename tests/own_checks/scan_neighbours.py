#!/usr/bin/env python3
import re
import sys

# Prints the net on a scan flop's SCD pin and the flop whose SCD takes its Q, so that a case can
# take the flop off its chain in any netlist.


def cells(text):
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)",
                                                                   match.group(3), re.S))
        yield match.group(2), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_neighbours.py NETLIST INSTANCE")
    path, name = sys.argv[1], sys.argv[2]
    table = dict(cells(open(path).read()))
    if name not in table or "SCD" not in table[name] or "Q" not in table[name]:
        sys.exit(f"scan_neighbours: {name} is not a scan flop of {path}")
    before = table[name]["SCD"]
    after = [other for other, pins in table.items() if pins.get("SCD") == table[name]["Q"]]
    if len(after) != 1:
        sys.exit(f"scan_neighbours: {len(after)} flops take {table[name]['Q']} on SCD, not one")
    print(before, after[0])


if __name__ == "__main__":
    main()
