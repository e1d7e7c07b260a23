#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

KINDS = {"inv": "sg13g2_inv_1", "buf": "sg13g2_buf_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
         "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1",
         "flop": "sg13g2_sdfrbpq_1"}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
PLAN = "doc/plan.rst"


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
    return float(bar.group(1)), float(channel.group(1)) if channel else None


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
                sizes[name] = {"class": None, "size": None}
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


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final layout: count and reach of each kind")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append",
                        help="more LEF with cell sizes, such as the slice's at the top (the platform's cells and "
                             "the kit's SRAMs are always read)")
    parser.add_argument("--bar", type=float, help="um; default: the bar in the plan's section on spare cells")
    parser.add_argument("--plan", default=PLAN)
    args = parser.parse_args()

    bar, channel_bar = plan_bars(args.plan)
    if args.bar is not None:
        bar = args.bar
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    lefs = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + \
        [f"{kit}/RM_IHPSG13_1P_{shape}_c2_bm_bist.lef" for shape in ("64x64", "256x32", "512x64")] + (args.lef or [])
    sizes = read_lef(lefs)
    components = read_def(args.def_file)
    core = read_rows(args.def_file)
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
                if master != KINDS[kind]:
                    failures.append(f"{name}: {master}, not {KINDS[kind]}")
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
    print(f"{args.def_file}: {len(logic)} logic cells, {total} spare gates and flops, {ties} spare ties, "
          f"{diodes} pin diodes, {macros} macros")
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
