#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import numpy

KINDS = {"inv": "sg13g2_inv_1", "buf": "sg13g2_buf_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
         "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1",
         "flop": "sg13g2_sdfrbpq_1"}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
# A register that a fix moved onto a spare flop takes the spare's name and stays a spare flop,
# without scan.
REPLACED_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
PLAN = "doc/plan.rst"
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"^sg13g2_s?df")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
MAX_FANOUT = 8  # the kit's default_max_fanout
OUTPUT_PINS = {"X", "Y", "Q"}


class CheckError(Exception):
    pass


def plan_bars(path):
    """The distance bar of the plan's section on spare cells, and the flop's bar in the SRAM channel."""
    if not os.path.isfile(path):
        raise CheckError(f"missing input: {path}")
    text = open(path).read()
    section = re.search(r"^Spare cells\n[-~]+\n(.*?)(?=^\S[^\n]*\n[=-]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no section 'Spare cells'")
    bar = re.search(r"bar\s+of\s+([\d.]+)\s+um", section.group(1))
    if not bar:
        raise CheckError(f"{path}: the section 'Spare cells' gives no 'bar of N um'")
    channel = re.search(r"flop\s+bar\s+of\s+([\d.]+)\s+um\s+in\s+the\s+rows\s+under\s+and\s+between", section.group(1))
    reach = re.search(r"leaf's\s+buffer\s+lies\s+within\s+([\d.]+)\s+um\s+of\s+the\s+flop", section.group(1))
    if not reach:
        raise CheckError(f"{path}: the section 'Spare cells' gives no 'leaf's buffer lies within N um of the flop'")
    return float(bar.group(1)), float(channel.group(1)) if channel else None, float(reach.group(1))


def read_lef(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing input: {path}")
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"class": None, "size": None, "pins": {}}
                pin = None
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                sizes[name]["pins"][pin] = None
            elif name and pin and words[:1] == ["DIRECTION"] and len(words) >= 2:
                sizes[name]["pins"][pin] = words[1].rstrip(";")
            elif name and words[:1] == ["CLASS"] and sizes[name]["class"] is None:
                sizes[name]["class"] = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    if not sizes:
        raise CheckError("no MACRO in the LEF files")
    return sizes


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+(?:SOURCE|WEIGHT|REGION|EEQMASTER)\s+\S+)*)"
                       r"(?:\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)"
                       r"|\s+\+\s+(UNPLACED))?"
                       r"((?:\s+\+\s+(?:SOURCE|WEIGHT|REGION|HALO\s+[\d\s]+|ROUTEHALO\s+[\d\s]+\S+\s+\S+))*)\s*$")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input: {path}")
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS (\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError(f"{path}: no UNITS or COMPONENTS section")
    units = int(units.group(1))
    statements = [" ".join(statement.split()) for statement in section.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    components = []
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed component line '{statement[:100]}'")
        name, master, _, status, x, y, orient, unplaced, _ = match.groups()
        if unplaced or status is None:
            raise CheckError(f"{path}: component {name} is not placed")
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS {section.group(1)} but {len(components)} read")
    return components


def read_nets(path):
    """{net: [(instance or PIN, pin)]} from the DEF's NETS section."""
    text = open(path).read()
    section = re.search(r"^\s*NETS (\d+)\s*;(.*?)^\s*END NETS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(2).split(";"):
        head = re.split(r"\s\+\s", statement, 1)[0]
        match = re.match(r"\s*-\s+(\S+)(.*)$", head, re.S)
        if not match:
            if statement.strip():
                raise CheckError(f"{path}: unparsed net '{statement.strip()[:100]}'")
            continue
        nets[match.group(1).replace("\\", "")] = [(instance.replace("\\", ""), pin) for instance, pin in
                                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    if len(nets) != int(section.group(1)):
        raise CheckError(f"{path}: NETS {section.group(1)} but {len(nets)} read")
    return nets


def read_rows(path):
    """The core box spanned by the DEF's rows, in um, without the height of the top row."""
    text = open(path).read()
    units = int(re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    rows = [tuple(int(value) for value in match.groups())
            for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1"
                                     r"\s+STEP\s+(\d+)\s+\d+", text, re.M)]
    if not rows:
        raise CheckError(f"{path}: no ROW statement")
    return (min(x for x, _, _, _ in rows) / units, min(y for _, y, _, _ in rows) / units,
            max(x + count * step for x, _, count, step in rows) / units, max(y for _, y, _, _ in rows) / units)


def bays(components, sizes, core, bar):
    """Stretches of x between blocks taller than half the core that are wider than the bar."""
    x0, y0, x1, y1 = core
    blocks = []
    for name, master, x, y, orient in components:
        if master in sizes and sizes[master]["class"] == "BLOCK":
            width, height = sizes[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if 2 * height > y1 - y0:
                blocks.append((x, x + width))
    stretches, cursor = [], x0
    for left, right in sorted(blocks):
        if left - cursor > bar:
            stretches.append((cursor, left))
        cursor = max(cursor, right)
    if x1 - cursor > bar:
        stretches.append((cursor, x1))
    return stretches


def centre(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# SPARE FLOP CLOCKS
def clock_tree(nets, masters, root):
    """{net: (gate or None, registers, loads, driver)} for every net of the tree from port ROOT."""
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                pins_of.setdefault(instance, {})[pin] = net
    start = next((net for net, pins in nets.items() if ("PIN", root) in pins), None)
    if start is None:
        raise CheckError(f"no net on port {root}")
    tree = {}
    queue = [(start, None, f"port {root}")]
    while queue:
        net, gate, driver = queue.pop()
        if net in tree:
            continue
        registers = loads = 0
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = masters[instance]
            if master["pins"].get(pin) != "INPUT":
                continue
            loads += 1
            cell = master["name"]
            if CLOCK_BUFFER.match(cell):
                output = "Y" if cell.startswith("sg13g2_inv") else "X"
                if output in pins_of[instance]:
                    queue.append((pins_of[instance][output], gate, instance))
            elif CLOCK_GATE.match(cell) and pin == "CLK" and "GCLK" in pins_of[instance]:
                queue.append((pins_of[instance]["GCLK"], instance, instance))
            elif REGISTER.match(cell):
                registers += 1
        tree[net] = (gate, registers, loads, driver)
    return tree, pins_of


def net_box(net, nets, places):
    points = [places[instance] for instance, _ in nets[net] if instance in places]
    return (min(point[0] for point in points), min(point[1] for point in points),
            max(point[0] for point in points), max(point[1] for point in points))


def spacing(point, instance, places):
    """Centre to centre, in um, as text; '-' for a port or no instance."""
    if instance not in places:
        return "-"
    return f"{((places[instance][0] - point[0]) ** 2 + (places[instance][1] - point[1]) ** 2) ** 0.5:.1f}"


def box_distance(point, box):
    x = min(max(point[0], box[0]), box[2])
    y = min(max(point[1], box[1]), box[3])
    return ((x - point[0]) ** 2 + (y - point[1]) ** 2) ** 0.5


def clock_state(name, net, tree, nets, masters, root):
    """(state, gate, fanout of the clock net) of one spare flop, and its failure or None."""
    if net is None:
        return ("open", None, None), f"{name}: CLK is open"
    if net in tree:
        gate, _, fanout, _ = tree[net]
        if gate:
            return ("gated", gate, fanout), f"{name}: clock {net} comes through clock gate {gate}"
        return ("ungated", None, fanout), None
    if any(instance != "PIN" and TIE.match(masters[instance]["name"]) for instance, _ in nets[net]):
        return ("tied", None, None), None
    return ("other", None, None), f"{name}: CLK on {net}, neither a tree net of {root} nor a tie"


# What a spare flop offers a fix on the free-running clock, by its state and whether an
# ungated leaf with room lies within reach.
SERVES = {("ungated", True): "yes", ("ungated", False): "yes",
          ("gated", True): "no, leaf near", ("gated", False): "no, tie",
          ("tied", True): "no, leaf near", ("tied", False): "no"}


def spare_clocks(components, sizes, nets, root, reach, table):
    """Prints each spare flop's clock and the nearest ungated leaf with room; returns the failures."""
    masters = {name: dict(sizes[master], name=master) for name, master, *_ in components}
    places = {component[0]: centre(component, sizes) for component in components}
    tree, pins_of = clock_tree(nets, masters, root)
    leaves = {net: entry for net, entry in tree.items() if entry[1] > 0 and entry[0] is None}
    boxes = {net: net_box(net, nets, places) for net in leaves}
    gated_leaves = sum(1 for entry in tree.values() if entry[1] > 0 and entry[0] is not None)
    print(f"clock {root}: {len(leaves)} ungated and {gated_leaves} gated leaf nets; "
          f"{sum(1 for entry in leaves.values() if entry[2] < MAX_FANOUT)} ungated with room under the fanout "
          f"limit of {MAX_FANOUT}")
    print(f"reach: an ungated leaf with room within {reach:g} um of the flop's centre, measured to the box of "
          "the leaf net's cell centres")
    print(f"{'flop':<15} {'x_um':>7} {'y_um':>7}  {'clock net':<24} {'state':<7} {'fanout':>6}  "
          f"{'nearest ungated leaf with room':<30} {'um':>6}  {'free-running':<13} gate")

    failures, rows = [], []
    flops = sorted(name for name, *_ in components if SPARE.match(name) and name.endswith("_flop"))
    for name in flops:
        point = places[name]
        net = pins_of.get(name, {}).get("CLK")
        (state, gate, fanout), failure = clock_state(name, net, tree, nets, masters, root)
        if failure:
            failures.append(failure)
        ranked = sorted((box_distance(point, boxes[leaf]), leaf) for leaf in leaves)
        room = next(((distance, leaf) for distance, leaf in ranked if leaves[leaf][2] < MAX_FANOUT), None)
        serves = SERVES.get((state, room is not None and room[0] <= reach), "no")
        print(f"{name:<15} {point[0]:>7.1f} {point[1]:>7.1f}  {net or '-':<24} {state:<7} "
              f"{'-' if fanout is None else fanout:>6}  {room[1] if room else '-':<30} "
              f"{room[0] if room else float('nan'):>6.1f}  {serves:<13} {gate or '-'}")
        driver = tree[net][3] if net in tree else "-"
        row = [name, name[:-len("_flop")], f"{point[0]:.2f}", f"{point[1]:.2f}", net or "-", state, gate or "-",
               "-" if fanout is None else fanout, driver, spacing(point, driver, places), serves]
        row += [tree[room[1]][3], room[1], f"{room[0]:.1f}", leaves[room[1]][2]] if room else ["-"] * 4
        for distance, leaf in ranked[:3]:
            row += [tree[leaf][3], leaf, spacing(point, tree[leaf][3], places), f"{distance:.1f}", leaves[leaf][2]]
        rows.append(row)

    counts = {state: sum(1 for row in rows if row[5] == state) for state in ("ungated", "gated", "tied")}
    near = sum(1 for row in rows if row[5] == "gated" and row[10] == "no, leaf near")
    print(f"spare flops: {len(flops)}, on ungated leaves {counts['ungated']}, on gated leaves {counts['gated']} "
          f"({near} with an ungated leaf with room within {reach:g} um), tied {counts['tied']}")
    if table:
        header = ["flop", "cluster", "x_um", "y_um", "clock_net", "state", "gate", "fanout", "driver", "driver_um",
                  "free_running", "room_buffer", "room_net", "room_net_um", "room_fanout"]
        for rank in range(1, 4):
            header += [f"leaf{rank}_buffer", f"leaf{rank}_net", f"leaf{rank}_buffer_um", f"leaf{rank}_net_um",
                       f"leaf{rank}_fanout"]
        with open(table, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
    return failures


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final layout: count and reach of each kind")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append",
                        help="more LEF with cell sizes, such as the slice's at the top (the platform's cells and "
                             "the kit's SRAMs are always read)")
    parser.add_argument("--bar", type=float, help="um; default: the bar in the plan's section on spare cells")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--clock", default="clk", help="port of the clock that the spare flops serve")
    parser.add_argument("--clock-table", help="TSV of each spare flop's clock and its three nearest ungated leaves")
    args = parser.parse_args()

    bar, channel_bar, reach = plan_bars(args.plan)
    if args.bar is not None:
        bar = args.bar
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + \
        [f"{kit}/RM_IHPSG13_1P_{shape}_c2_bm_bist.lef" for shape in ("64x64", "256x32", "512x64")] + (args.lef or [])
    sizes = read_lef(lefs)
    components = read_def(args.def_file)
    core = read_rows(args.def_file)
    nets = read_nets(args.def_file)

    # A spare gate whose output drives a net serves a fix already, and no longer counts.
    used = sorted({instance for pins in nets.values() for instance, pin in pins
                   if SPARE.match(instance) and pin in OUTPUT_PINS and not SPARE.match(instance).group(2).startswith("tie")})
    row_height = sizes[KINDS["inv"]]["size"][1]
    core = core[:3] + (core[3] + row_height,)

    logic, spares, ties, macros, failures = [], {kind: [] for kind in KINDS}, 0, 0, []
    spare_area = tie_area = 0.0
    for component in components:
        name, master = component[0], component[1]
        if master not in sizes:
            raise CheckError(f"{name}: cell {master} is in no LEF given")
        if sizes[master]["class"] != "CORE":
            macros += 1
            continue
        spare = SPARE.match(name)
        if spare:
            kind = spare.group(2)
            width, height = sizes[master]["size"]
            if kind in KINDS:
                if master != KINDS[kind] and not (kind == "flop" and master in REPLACED_FLOPS):
                    failures.append(f"{name}: {master}, not {KINDS[kind]}")
                if name in used:
                    continue
                spares[kind].append(centre(component, sizes))
                spare_area += width * height
            elif kind.startswith("tie"):
                ties += 1
                tie_area += width * height
            else:
                failures.append(f"{name}: unknown kind of spare '{kind}'")
            continue
        if NOT_LOGIC.match(master) or "tap" in master:
            continue
        logic.append(centre(component, sizes))
    if not logic:
        raise CheckError(f"{args.def_file}: no logic cell")
    cells = numpy.array(logic)

    # At a level with hardened blocks (the top), only the bays between them are judged. The
    # channels beside the blocks hold repeaters and relays, and are reported apart.
    stretches = bays(components, sizes, core, bar)
    if not stretches:
        raise CheckError(f"{args.def_file}: no bay wider than {bar:g} um between blocks")
    inside = numpy.zeros(len(cells), bool)
    for left, right in stretches:
        inside |= (cells[:, 0] >= left) & (cells[:, 0] <= right)
    judged, outside = cells[inside], cells[~inside]
    bay_area = sum(right - left for left, right in stretches) * (core[3] - core[1])

    # The logic rows under and between the sample buffer's two stacked SRAMs hold no site wide
    # enough for a flop, so the plan gives the flop kind a bar of its own there.
    channel = numpy.zeros(len(cells), bool)
    buffers = sorted((component for component in components if "512x64" in component[1]), key=lambda c: c[3])
    if channel_bar is not None and len(buffers) == 2:
        (width, height) = sizes[buffers[0][1]]["size"]
        lower, upper = buffers
        x0, x1 = max(lower[2], upper[2]), min(lower[2], upper[2]) + width
        y0, y1 = core[1], upper[3]
        channel = (cells[:, 0] >= x0) & (cells[:, 0] <= x1) & (cells[:, 1] >= y0) & (cells[:, 1] <= y1)
        print(f"SRAM channel: x {x0:.2f} to {x1:.2f} um, y {y0:.2f} to {y1:.2f} um, {int(channel.sum())} logic "
              f"cells, flop bar {channel_bar:g} um")

    diodes = sum(1 for component in components if component[0].startswith("pin_diode_"))
    total = sum(len(points) for points in spares.values())
    print(f"{args.def_file}: {len(logic)} logic cells, {total} free spare gates and flops, {ties} spare ties, "
          f"{diodes} pin diodes, {macros} macros")
    print(f"spares in use, not counted: {len(used)}" + (f" ({', '.join(used)})" if used else ""))
    print("bays: " + ", ".join(f"x {left:.2f} to {right:.2f} um" for left, right in stretches) +
          f"; {len(judged)} logic cells in them, {len(outside)} outside")
    print(f"share: spares {100 * total / len(judged):.2f}% and ties {100 * ties / len(judged):.2f}% of the bays' "
          f"logic cells; spares {100 * spare_area / bay_area:.3f}% and ties {100 * tie_area / bay_area:.3f}% "
          f"of the bays' core area ({bay_area / 1e6:.3f} mm2)")
    print(f"{'kind':<6} {'cell':<18} {'count':>5} {'worst_um':>9}  {'worst logic cell at':<22} {'outside_um':>10}")
    for kind, master in KINDS.items():
        if not spares[kind]:
            print(f"{kind:<6} {master:<18} {0:>5} {'-':>9}")
            failures.append(f"{kind}: no spare of this kind")
            continue
        points = numpy.array(spares[kind])
        nearest = numpy.full(len(cells), numpy.inf)
        for point in points:
            numpy.minimum(nearest, numpy.hypot(cells[:, 0] - point[0], cells[:, 1] - point[1]), out=nearest)
        limit = numpy.where(channel, channel_bar, bar) if kind == "flop" and channel.any() else \
            numpy.full(len(cells), bar)
        bay_nearest = numpy.where(inside, nearest - limit, -numpy.inf)
        worst = int(numpy.argmax(bay_nearest))
        beyond = f"{nearest[~inside].max():>10.1f}" if len(outside) else f"{'-':>10}"
        where = f"({cells[worst, 0]:.1f}, {cells[worst, 1]:.1f})"
        print(f"{kind:<6} {master:<18} {len(points):>5} {nearest[worst]:>9.1f}  {where:<22} {beyond}")
        if nearest[worst] > limit[worst]:
            failures.append(f"{kind}: a logic cell at {where} is {nearest[worst]:.1f} um from the nearest spare, "
                            f"over {limit[worst]:g} um")
    print(f"bar: {bar:g} um from every logic cell in a bay to a spare of each kind, centre to centre; "
          "cells outside the bays are not judged")

    # A spare flop serves a fix on the free-running clock only from an ungated leaf. Behind a
    # gate it would clock only under that gate's enable.
    print()
    failures += spare_clocks(components, sizes, nets, args.clock, reach, args.clock_table)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_spares: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_spares: FAIL: {error}")
        sys.exit(2)
