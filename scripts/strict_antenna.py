#!/usr/bin/env python3
"""Runs the stricter copy of the kit's antenna deck on a level's GDS and judges its markers."""
import argparse
import bisect
import csv
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 220.0

# The kit's deck lets a net pass whenever any diode shape sits on it, and counts a driver that
# only a higher metal joins. The copy takes the diode into each layer's own ratio instead. Each
# edit applies once a line, in this order, as the kit's notes give them.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", lambda old: "0"),
    ("{ var =>", lambda old: '{ "d" => diode, var =>'),
    ("area(#{var})", lambda old: "area(d) > 0.16 ? 0 : " + old),
]

# The property that holds each rule's cumulative ratio on its markers.
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input: {path}")
    return path


# DECK
def strict_deck(kit_deck, out):
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    lines, used = [], set()
    for line in open(need(kit_deck)).read().split("\n"):
        for old, new in EDITS:
            if old in line:
                line = line.replace(old, new(old), 1)
                used.add(old)
        if re.match(r"^ *script_dir = ", line):
            line = f"script_dir = '{script_dir}'"
            used.add("script_dir")
        lines.append(line)
    missing = [old for old, _ in EDITS if old not in used] + ([] if "script_dir" in used else ["script_dir"])
    if missing:
        raise InputError(f"{kit_deck}: {missing} not found, so the strict copy cannot be made")
    with open(out, "w") as stream:
        stream.write("\n".join(lines))


# REPORT
def read_markers(path):
    try:
        root = ElementTree.parse(need(path)).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"{path}: cannot parse the report: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        raise InputError(f"{path}: no categories or items, not a whole report")
    rules = [category.findtext("name") for category in categories.iter("category")]
    if not any(rule.startswith("Ant.b_") for rule in rules):
        raise InputError(f"{path}: no Ant.b rules, not an antenna report")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values, box = {}, None
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\]\s+float:\s+(\S+)", text)
            shape = re.match(r"(polygon|box|edge-pair|edge):\s*\((.*)\)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif shape:
                points = [tuple(float(number) for number in point.split(",")) for point in
                          re.split(r"[;/]", shape.group(2)) if "," in point]
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                box = (min(xs), min(ys), max(xs), max(ys))
        layer = rule.split("_", 1)[1] if "_" in rule else "-"
        key = METALS.get(layer) if rule[:5] in ("Ant.b", "Ant.e") else VIAS.get(layer)
        ratio = values.get(key) if key else None
        if box is None:
            raise InputError(f"{path}: a marker of {rule} without a shape")
        markers.append({"rule": rule, "layer": layer, "ratio": ratio, "box": box, "net": "-", "instance": "-"})
    return markers


# NETS FROM THE LAYOUT
# The deck marks the gate, so the net is the input of the cell under the marker whose pin lies
# nearest the gate.
def cell_pins(paths):
    cells, cell, pin, layer = {}, None, None, None
    for path in paths:
        for line in open(need(path)):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif cell is None:
                continue
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, layer = words[1], None
            elif words[0] == "DIRECTION" and pin and words[1] != "INPUT":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "Metal1":
                cell["pins"].setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return cells


def placed(box, origin, orientation, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orientation in ("FN", "MY", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "MX", "S"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def name_nets(markers, def_path, lef_paths):
    cells = cell_pins(lef_paths)
    text = open(need(def_path)).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             text, re.M):
        name, master, x, y, orientation = match.groups()
        if master in cells:
            components.append((int(x) / units, int(y) / units, name, master, orientation))
    components.sort()
    starts = [component[0] for component in components]
    nets = {}
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in (body.group(1).split(";") if body else []):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                nets[instance, pin] = head.group(1)
    widest = max((cell["size"][0] for cell in cells.values()), default=0.0)
    for marker in markers:
        x = (marker["box"][0] + marker["box"][2]) / 2
        y = (marker["box"][1] + marker["box"][3]) / 2
        low = bisect.bisect_left(starts, x - widest)
        for cx, cy, name, master, orientation in components[low:bisect.bisect_right(starts, x)]:
            width, height = cells[master]["size"]
            if not (cx <= x <= cx + width and cy <= y <= cy + height):
                continue
            marker["instance"] = name
            distances = []
            for pin, rects in cells[master]["pins"].items():
                for rect in rects:
                    box = placed(rect, (cx, cy), orientation, (width, height))
                    distances.append((abs((box[0] + box[2]) / 2 - x), pin))
            if distances:
                marker["net"] = nets.get((name, min(distances)[1]), "-")
            break


# LISTED MARKERS
def read_listed(path, level):
    listed = []
    with open(need(path)) as stream:
        reader = csv.DictReader(row for row in stream if not row.startswith("#"))
        if reader.fieldnames != ["level", "rule", "net", "ratio", "reason"]:
            raise InputError(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            if row["level"] == level:
                listed.append(row)
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", help="the level's final GDS; without it the report is read as it is")
    parser.add_argument("--report", required=True, help="the deck's lyrdb, written when --gds is given")
    parser.add_argument("--work", required=True, help="folder for the deck, its log and the table")
    parser.add_argument("--def", dest="def_file", help="the level's final DEF, to name the marked nets")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs for the DEF")
    parser.add_argument("--listed", default="scripts/strict_antenna.csv", help="markers that may stand")
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--threads", type=int, default=1, help="the deck takes every core unless told")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if args.gds:
        deck = os.path.join(args.work, "strict_antenna.drc")
        strict_deck(args.kit_deck, deck)
        if os.path.exists(args.report):
            os.remove(args.report)
        log = os.path.join(args.work, f"{args.level}_antenna.log")
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(need(args.gds))}",
                   "-rd", f"topcell={args.level}", "-rd", f"report={os.path.abspath(args.report)}",
                   "-rd", f"threads={args.threads}"]
        try:
            with open(log, "w") as stream:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise InputError(f"klayout took over {args.timeout} s, see {log}")
        if status != 0:
            raise InputError(f"klayout exited with {status}, see {log}")

    markers = read_markers(args.report)
    if markers and args.def_file:
        name_nets(markers, args.def_file, args.lef)
    listed = read_listed(args.listed, args.level)

    failures = []
    table = os.path.join(args.work, f"{args.level}_antenna.txt")
    with open(table, "w") as stream:
        stream.write(f"{'rule':<16} {'ratio':>8} {'x_um':>10} {'y_um':>10}  {'net':<28} {'instance':<28} verdict\n")
        for marker in sorted(markers, key=lambda marker: -(marker["ratio"] or 1e9)):
            ratio = marker["ratio"]
            entry = next((row for row in listed if row["rule"] == marker["rule"] and row["net"] == marker["net"]), None)
            if ratio is None:
                verdict = "no ratio"
            elif ratio > LIMIT:
                verdict = f"over {LIMIT:g}"
            elif entry is None:
                verdict = "not listed"
            else:
                verdict = "listed"
            if verdict != "listed":
                failures.append(marker)
            x = (marker["box"][0] + marker["box"][2]) / 2
            y = (marker["box"][1] + marker["box"][3]) / 2
            shown = "-" if ratio is None else f"{ratio:.1f}"
            stream.write(f"{marker['rule']:<16} {shown:>8} {x:>10.3f} {y:>10.3f}  {marker['net']:<28} "
                         f"{marker['instance']:<28} {verdict}\n")
    with open(table) as stream:
        print(stream.read().rstrip())
    print(f"strict_antenna: {args.level}: {len(markers)} markers, {len(markers) - len(failures)} listed, table in {table}")
    if failures:
        print(f"strict_antenna: FAIL: {args.level}: {len(failures)} markers over {LIMIT:g} or not listed")
        return 1
    print(f"strict_antenna: PASS: {args.level}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"strict_antenna: FAIL: {error}")
        sys.exit(2)
