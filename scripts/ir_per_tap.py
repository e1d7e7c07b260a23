#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

SCALE = 1.25
DROP_LIMIT_PCT = 2.0
TOP_SHARE_PCT = 0.7
SLICE_SHARE_PCT = 0.9
DENSITY_LIMIT = 0.70
NETS = ("VDD", "VSS")
TILE_UM = 50.0
VIA_SLACK_UM = 0.3  # the solver's nodes sit up to a rail's half width outside a via array


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input: {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: cannot read '{text}' as a number")


# TECHNOLOGY LEF
def read_tech(path):
    limits, cut_layers, via_cuts = {}, set(), {}
    layer = via = None
    for count, line in enumerate(open(need(path)), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) > 1:
            layer = words[1]
        elif words[0] == "TYPE" and layer and words[1] == "CUT":
            cut_layers.add(layer)
        elif words[0] == "DCCURRENTDENSITY" and layer:
            if words[1] != "AVERAGE":
                raise InputError(f"{path}:{count}: only AVERAGE current density is read")
            limits[layer] = number(words[2], f"{path}:{count}")
        elif words[0] == "VIA" and len(words) > 1:
            via, layer = words[1], None
            via_cuts[via] = 0
        elif words[0] == "LAYER" and via is not None:
            layer = words[1]
        elif words[0] == "RECT" and via is not None and layer in cut_layers:
            via_cuts[via] += 1
        elif words[0] == "END" and len(words) > 1 and words[1] == via:
            via, layer = None, None
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    if not limits:
        raise InputError(f"{path}: no DCCURRENTDENSITY")
    return limits, cut_layers, via_cuts


# DEF
def read_def(path, tech_vias):
    text = open(need(path)).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()],
              "vias": {}, "slices": [], "shapes": {}, "via_points": {}}

    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layout["vias"][name.group(1)] = generated_via(entry, dbu, path)
    for name, cuts in tech_vias.items():
        layout["vias"].setdefault(name, {"cuts": cuts, "half": None, "layers": None})

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise InputError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"-\s+(\S+)\s+srch_slice\s+\+\s+(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                             components.group(1)):
        layout["slices"].append((match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4)))

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise InputError(f"{path}: no SPECIALNETS section")
    for entry in special.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1) not in NETS:
            continue
        net = head.group(1)
        shapes, points = layout["shapes"].setdefault(net, []), layout["via_points"].setdefault(net, [])
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
            read_wire(part, dbu, shapes, points, path)
    for net in NETS:
        if not layout["shapes"].get(net):
            raise InputError(f"{path}: no special wires on {net}")
    return layout


def generated_via(entry, dbu, path):
    fields = {}
    for key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
        match = re.search(rf"\+\s*{key}\s+(\d+)\s+(\d+)", entry)
        if not match:
            raise InputError(f"{path}: via '{entry.strip()[:60]}' has no {key}")
        fields[key] = (int(match.group(1)), int(match.group(2)))
    enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
    margins = [int(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
    if not layers:
        raise InputError(f"{path}: via '{entry.strip()[:60]}' has no LAYERS")
    rows, columns = fields["ROWCOL"]
    width = columns * fields["CUTSIZE"][0] + (columns - 1) * fields["CUTSPACING"][0] + 2 * max(margins[0], margins[2])
    height = rows * fields["CUTSIZE"][1] + (rows - 1) * fields["CUTSPACING"][1] + 2 * max(margins[1], margins[3])
    return {"cuts": rows * columns, "half": (width / 2 / dbu, height / 2 / dbu), "layers": layers.groups()}


def read_wire(part, dbu, shapes, points, path):
    words = part.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2:
        return
    layer, width = words[0], words[1]
    if not width.isdigit():
        raise InputError(f"{path}: cannot read special wire '{part.strip()[:60]}'")
    half = int(width) / 2 / dbu
    corners, index = [], 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = corners[-1] if corners else (0.0, 0.0)
            x = last[0] if values[0] == "*" else int(values[0]) / dbu
            y = last[1] if values[1] == "*" else int(values[1]) / dbu
            if corners:
                (x0, y0) = corners[-1]
                shapes.append((layer, min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half))
            corners.append((x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            values = [int(value) / dbu for value in words[index + 2:close]]
            x, y = corners[-1]
            shapes.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
            index = close + 1
        elif word == "DO":
            raise InputError(f"{path}: via arrays with DO are not read")
        else:
            if not corners:
                raise InputError(f"{path}: via {word} before any point")
            points.append((word, layer, corners[-1][0], corners[-1][1]))
            index += 1
    if len(corners) == 1 and half > 0 and not any(point[2:] == corners[0] for point in points[-1:]):
        x, y = corners[0]
        shapes.append((layer, x - half, y - half, x + half, y + half))


class Index:
    """Boxes by layer and tile, for point look-ups."""

    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, box, item):
        x0, y0, x1, y1 = box
        for tx in range(int(x0 // TILE_UM), int(x1 // TILE_UM) + 1):
            for ty in range(int(y0 // TILE_UM), int(y1 // TILE_UM) + 1):
                self.tiles[(layer, tx, ty)].append((box, item))

    def at(self, layer, x, y, slack=0.002):
        for box, item in self.tiles.get((layer, int(x // TILE_UM), int(y // TILE_UM)), ()):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                yield box, item


# SIGN-OFF RESULTS
def read_power(folder):
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise InputError(f"{folder}/report.json has no power_mw figure")
    return float(power)


def read_voltages(path, net, supply):
    drops = []
    with open(need(path)) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path}: unexpected header {header}")
        for count, row in enumerate(reader, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{count}: expected six fields")
            x, y, volts = (number(value, f"{path}:{count}") for value in row[3:6])
            drop = supply - volts if net == "VDD" else volts
            if drop < -1e-4:
                raise InputError(f"{path}:{count}: {row[0]} at {volts} V lies outside the {supply} V supply")
            drops.append((drop, row[0], x, y))
    if not drops:
        raise InputError(f"{path}: no instance voltages")
    return drops


def read_segments(path):
    segments = []
    with open(need(path)) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise InputError(f"{path}: unexpected header {header}")
        for count, row in enumerate(reader, 2):
            if len(row) != 7:
                raise InputError(f"{path}:{count}: expected seven fields")
            where = f"{path}:{count}"
            segments.append((row[0], number(row[1], where), number(row[2], where),
                             row[3], number(row[4], where), number(row[5], where), abs(number(row[6], where))))
    if not segments:
        raise InputError(f"{path}: no segments")
    return segments


# CURRENT DENSITY
def densities(segments, layout, net, limits, cut_layers, layer_order):
    """Ratio of each wire's and each via array's current density to its limit, at 1x."""
    wires, vias = Index(), Index()
    for shape in layout["shapes"][net]:
        wires.add(shape[0], shape[1:], None)
    for number_, (name, layer, x, y) in enumerate(layout["via_points"][net]):
        via = layout["vias"].get(name)
        if via is None or via["half"] is None:
            raise InputError(f"via {name} of {net} has no generated array in the DEF")
        box = (x - via["half"][0], y - via["half"][1], x + via["half"][0], y + via["half"][1])
        vias.add(via["layers"][0], box, number_)
        wires.add(via["layers"][0], box, None)
        wires.add(via["layers"][2], box, None)
    results, unmatched, pins, through = [], [], [], defaultdict(float)
    for segment in segments:
        layer0, x0, y0, layer1, x1, y1, amps = segment
        if layer0 == layer1:
            best = None
            for box, _ in wires.at(layer0, x0, y0):
                if box[0] - 0.002 <= x1 <= box[2] + 0.002 and box[1] - 0.002 <= y1 <= box[3] + 0.002:
                    across = box[3] - box[1] if abs(x1 - x0) >= abs(y1 - y0) else box[2] - box[0]
                    best = across if best is None else max(best, across)
            if best is None:
                pins.append(segment)
                continue
            if layer0 not in limits:
                raise InputError(f"no DCCURRENTDENSITY for {layer0}")
            ratio = amps * 1e3 / best / limits[layer0]
            results.append((ratio, layer0, (x0 + x1) / 2, (y0 + y1) / 2, f"{best:g} um"))
        else:
            low, high = sorted(((layer0, x0, y0), (layer1, x1, y1)), key=lambda node: layer_order.index(node[0]))
            found = [item for _, item in vias.at(low[0], low[1], low[2], VIA_SLACK_UM)]
            found = found or [item for _, item in vias.at(low[0], high[1], high[2], VIA_SLACK_UM)]
            if not found:
                unmatched.append(segment)
                continue
            through[found[0]] += amps
    points = layout["via_points"][net]
    for number_, amps in through.items():
        name, layer, x, y = points[number_]
        cut = layout["vias"][name]["layers"][1]
        if cut not in cut_layers or cut not in limits:
            raise InputError(f"no cut layer with DCCURRENTDENSITY above {layer} for via {name}")
        cuts = layout["vias"][name]["cuts"]
        if not cuts:
            raise InputError(f"via {name} has no cuts")
        ratio = amps * 1e3 / cuts / limits[cut]
        results.append((ratio, cut, x, y, f"{cuts} cuts"))
    return results, unmatched, pins


# TAP CURRENTS
def read_taps(path):
    taps = []
    with open(need(path)) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["tap", "net", "layer", "x_um", "y_um"]:
            raise InputError(f"{path}: unexpected header {reader.fieldnames}")
        for count, row in enumerate(reader, 2):
            if row["net"] not in NETS:
                raise InputError(f"{path}:{count}: unknown net {row['net']}")
            taps.append({"tap": int(row["tap"]), "net": row["net"], "layer": row["layer"],
                         "x": number(row["x_um"], f"{path}:{count}"), "y": number(row["y_um"], f"{path}:{count}")})
    if len(taps) != 10:
        raise InputError(f"{path}: {len(taps)} taps, expected ten")
    return taps


def tap_current(segments, tap, width):
    """Current out of the nodes under the landing square, or out of the nearest strap node when
    the square holds none (the solver then attaches the source there)."""
    def on_strap(layer, x, y, reach):
        return layer == tap["layer"] and abs(x - tap["x"]) <= width / 2 + 0.01 and abs(y - tap["y"]) <= reach

    nodes = set()
    for layer0, x0, y0, layer1, x1, y1, _ in segments:
        for node in ((layer0, x0, y0), (layer1, x1, y1)):
            if on_strap(*node, 2 * width):
                nodes.add(node)
    region = {node for node in nodes if abs(node[2] - tap["y"]) <= width / 2 + 0.01}
    if not region and nodes:
        region = {min(nodes, key=lambda node: abs(node[2] - tap["y"]))}
    total = sum(segment[6] for segment in segments
                if (segment[0:3] in region) != (segment[3:6] in region))
    return total, len(region)


def main():
    parser = argparse.ArgumentParser(description="IR drop and current density per tap, from sign-off's ir results")
    parser.add_argument("--top", default="build/signoff/nanay_srch", help="the top's sign-off folder")
    parser.add_argument("--slice", default="build/signoff/srch_slice", help="the slice's sign-off folder")
    parser.add_argument("--top-ir", help="folder of the top's NET.current.csv and NET.voltage.csv (default TOP/ir)")
    parser.add_argument("--slice-ir", help="the same for the slice (default SLICE/ir)")
    parser.add_argument("--top-def", default="build/nanay_srch/final.def")
    parser.add_argument("--slice-def", default="build/srch_slice/final.def")
    parser.add_argument("--taps", default="build/nanay_srch/taps.csv")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.2, help="volts of the power corner")
    parser.add_argument("--strap-width", type=float, default=10.0, help="TopMetal1 strap width under a tap, um")
    parser.add_argument("--near", type=float, default=100.0, help="radius around a tap for its density figure, um")
    args = parser.parse_args()

    limits, cut_layers, tech_vias = read_tech(args.tech_lef)
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    taps = read_taps(args.taps)
    top_power = read_power(args.top)
    slice_power = read_power(args.slice)
    levels = {
        "top": (args.top_ir or os.path.join(args.top, "ir"), read_def(args.top_def, tech_vias)),
        "slice": (args.slice_ir or os.path.join(args.slice, "ir"), read_def(args.slice_def, tech_vias)),
    }
    top_layout = levels["top"][1]
    bay_width = (top_layout["die"][2] - top_layout["die"][0]) / 5
    if len(top_layout["slices"]) != 4:
        raise InputError(f"{args.top_def}: {len(top_layout['slices'])} srch_slice instances, expected four")
    slice_bays = {int((x + 1.0) // bay_width) for _, x, _, _ in top_layout["slices"]}

    failures, notes = [], []
    net_rows, tap_rows = [], []
    for net in NETS:
        found = {}
        for level, (folder, layout) in levels.items():
            drops = read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net, args.supply)
            segments = read_segments(os.path.join(folder, f"{net}.current.csv"))
            ratios, unmatched, pins = densities(segments, layout, net, limits, cut_layers, order)
            if not ratios:
                raise InputError(f"{folder}/{net}.current.csv: no segment lies on a wire of the DEF")
            stray = sum(segment[6] for segment in unmatched)
            if unmatched:
                notes.append(f"{level} {net}: {len(unmatched)} of {len(segments)} via segments lie on no via of the DEF "
                             f"(largest {max(s[6] for s in unmatched) * 1e3:.3g} mA)")
                if stray > 0.01 * sum(segment[6] for segment in segments):
                    failures.append(f"{level} {net}: over 1% of the current runs on segments that match no wire; wrong DEF?")
            if pins:
                notes.append(f"{level} {net}: {len(pins)} segments on cell or macro pins, off the grid, are not judged "
                             f"(largest {max(s[6] for s in pins) * 1e3:.3g} mA)")
            found[level] = (drops, segments, ratios)

        top_drops, top_segments, top_ratios = found["top"]
        slice_drop = max(found["slice"][0])[0]
        supply_mv = args.supply * 1e3

        # PER TAP
        fed = 0.0
        for tap in (tap for tap in taps if tap["net"] == net):
            amps, nodes = tap_current(top_segments, tap, args.strap_width)
            if nodes == 0:
                failures.append(f"tap {tap['tap']} {net}: no {tap['layer']} node of the analysis under the landing")
            fed += amps
            bay = int(tap["x"] // bay_width)
            in_bay = [drop for drop in top_drops if int(drop[2] // bay_width) == bay]
            if not in_bay:
                raise InputError(f"{net}: no instance voltage in bay {bay}")
            worst = max(in_bay)
            share = slice_drop if bay in slice_bays else 0.0
            near = [ratio for ratio in top_ratios if math.hypot(ratio[2] - tap["x"], ratio[3] - tap["y"]) <= args.near]
            worst_near = max(near) if near else (0.0, "-", 0, 0, "")
            total_pct = 100 * SCALE * (worst[0] + share) / args.supply
            tap_rows.append((tap["tap"], net, bay, SCALE * amps * 1e3, SCALE * worst[0] * 1e3, SCALE * share * 1e3,
                             total_pct, SCALE * worst_near[0], worst_near[1]))
            if total_pct > DROP_LIMIT_PCT:
                failures.append(f"tap {tap['tap']} {net}: bay {bay} drops {total_pct:.2f}% at {SCALE}x, limit {DROP_LIMIT_PCT}%")

        expected = top_power * 1e-3 / args.supply
        if abs(fed - expected) > 0.05 * expected:
            failures.append(f"{net}: the taps feed {fed * 1e3:.1f} mA of the {expected * 1e3:.1f} mA that "
                            f"{top_power:.1f} mW draws; the analysis was not fed at the taps alone")

        # PER NET
        top_worst = max(top_drops)
        top_pct = 100 * top_worst[0] / args.supply
        slice_pct = 100 * slice_drop / args.supply
        total_pct = SCALE * (top_pct + slice_pct)
        worst_top_ratio = max(top_ratios)
        worst_slice_ratio = max(found["slice"][2])
        net_rows.append((net, top_pct, slice_pct, total_pct, SCALE * worst_top_ratio[0], worst_top_ratio,
                         SCALE * worst_slice_ratio[0], worst_slice_ratio, fed * 1e3, expected * 1e3))
        if top_pct > TOP_SHARE_PCT:
            failures.append(f"{net}: top drop {top_pct:.3f}% at 1x at {top_worst[1]} over its {TOP_SHARE_PCT}% share")
        if slice_pct > SLICE_SHARE_PCT:
            failures.append(f"{net}: slice drop {slice_pct:.3f}% at 1x over its {SLICE_SHARE_PCT}% share")
        if total_pct > DROP_LIMIT_PCT:
            failures.append(f"{net}: top and slice drop {total_pct:.3f}% at {SCALE}x over {DROP_LIMIT_PCT}%")
        for level, ratio in (("top", worst_top_ratio), ("slice", worst_slice_ratio)):
            if SCALE * ratio[0] >= DENSITY_LIMIT:
                failures.append(f"{net}: {level} {ratio[1]} at ({ratio[2]:.1f}, {ratio[3]:.1f}) carries "
                                f"{100 * SCALE * ratio[0]:.0f}% of its DC limit at {SCALE}x, limit {100 * DENSITY_LIMIT:.0f}%")

    # TABLES
    print(f"power: top {top_power:.2f} mW, slice {slice_power:.2f} mW; figures at {SCALE}x, supply {args.supply} V")
    print(f"{'tap':>3} {'net':<4} {'bay':>3} {'feeds_mA':>9} {'top_mV':>7} {'slice_mV':>8} {'drop_%':>7} {'em_near':>8} {'layer':<9}")
    for row in sorted(tap_rows):
        print(f"{row[0]:>3} {row[1]:<4} {row[2]:>3} {row[3]:>9.2f} {row[4]:>7.2f} {row[5]:>8.2f} {row[6]:>7.3f} "
              f"{100 * row[7]:>7.1f}% {row[8]:<9}")
    print(f"{'net':<4} {'top_%1x':>7} {'slice_%1x':>9} {'sum_%':>6} {'em_top':>7} {'where':<28} {'em_slice':>8} {'where':<28} {'taps_mA':>8} {'P/V_mA':>7}")
    for net, top_pct, slice_pct, total_pct, top_em, top_at, slice_em, slice_at, fed, expected in net_rows:
        print(f"{net:<4} {top_pct:>7.3f} {slice_pct:>9.3f} {total_pct:>6.3f} {100 * top_em:>6.1f}% "
              f"{top_at[1] + f' ({top_at[2]:.0f},{top_at[3]:.0f})':<28} {100 * slice_em:>7.1f}% "
              f"{slice_at[1] + f' ({slice_at[2]:.0f},{slice_at[3]:.0f})':<28} {fed:>8.1f} {expected:>7.1f}")
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("ir_per_tap: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"ir_per_tap: FAIL: {error}")
        sys.exit(2)
