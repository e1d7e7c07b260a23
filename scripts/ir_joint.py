#!/usr/bin/env python3
import argparse
import csv
import hashlib
import math
import os
import sys
from collections import defaultdict

from ir_per_tap import (Index, InputError, densities, need, number, read_def, read_segments, read_taps, read_tech,
                        tap_current)

NETS = ("VDD", "VSS")
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
CHIP_VIA = "TopVia2"
DROP_LIMIT_PCT = 2.0
DENSITY_LIMIT = 0.70
DENSITY_AIM = 0.60
REACH_UM = 6.0


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SOLVE RECORD
def read_record(folder):
    record = {}
    path = need(os.path.join(folder, "run.txt"))
    for count, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise InputError(f"{path}:{count}: cannot read '{line.strip()}'")
        record[words[0]] = words[1].strip()
    for key in ("level", "def_sha256", "power", "power_mw", "scale", "allowance", "cell_lef", "volts", "taps", "nets"):
        if key not in record:
            raise InputError(f"{path}: no '{key}' line")
    return record


def check_log(path):
    """The solver must have found every shape of each net connected and reported no error."""
    text = open(need(path)).read()
    problems = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    problems += [f"no PSM-0040 line for {net}" for net in NETS
                 if f"All shapes on net {net} are connected." not in text]
    if problems:
        raise InputError(f"{path}: " + "; ".join(problems[:5]))


def check_record(record, args, power_w):
    where = os.path.join(args.solve, "run.txt")
    problems = []
    if record["level"] != "flat":
        problems.append(f"a solve of {record['level']}, not of the flat grid")
    if set(record["nets"].split()) != set(NETS):
        problems.append(f"solved {record['nets']}, both VDD and VSS are needed")
    if record["def_sha256"] != sha256(args.def_file):
        problems.append(f"solved on another DEF than {args.def_file}")
    if os.path.realpath(record["power"]) != os.path.realpath(args.power):
        problems.append(f"read the power of {record['power']}, not {args.power}")
    if record["taps"] == "none" or os.path.realpath(record["taps"]) != os.path.realpath(args.taps):
        problems.append(f"fed at taps {record['taps']}, not {args.taps}")
    if abs(number(record["volts"], where) - args.supply) > 1e-6:
        problems.append(f"solved at {record['volts']} V, not {args.supply} V")
    if abs(number(record["scale"], where) - args.multiple) > 1e-9:
        problems.append(f"solved at {record['scale']} times the power, not {args.multiple:g}")
    if abs(number(record["allowance"], where) - args.allowance) > 1e-9:
        problems.append(f"solved with a glitch allowance of {record['allowance']}, not {args.allowance:g}")
    scale = args.multiple * args.allowance
    if abs(number(record["power_mw"], where) - 1e3 * power_w * scale) > 0.005 * 1e3 * power_w * scale:
        problems.append(f"drew {record['power_mw']} mW against {1e3 * power_w * scale:.3f} mW of the table")
    if problems:
        raise InputError(f"{where}: " + "; ".join(problems))


# LUMPED VIA ARRAYS
# The solver lumps a via array into one resistor whose nodes can lie several um off the array
# (4.9 um for a TopVia2 array under a source), beyond the 0.3 um that the per-tap script allows.
# Such a segment goes to the nearest via of the same two layers within REACH_UM of its nodes.
def match_lumped(unmatched, ratios, layout, net, limits):
    index = Index()
    for number_, (name, _, x, y) in enumerate(layout["via_points"][net]):
        via = layout["vias"][name]
        if via["half"] is None:
            continue
        half_x, half_y = via["half"][0] + REACH_UM, via["half"][1] + REACH_UM
        index.add(via["layers"][0], (x - half_x, y - half_y, x + half_x, y + half_y), number_)
    through, left = defaultdict(float), []
    for segment in unmatched:
        low, high = sorted(((segment[0], segment[1], segment[2]), (segment[3], segment[4], segment[5])),
                           key=lambda node: LAYER_ORDER.index(node[0]))
        found = []
        for node in (low, high):
            for box, number_ in index.at(low[0], node[1], node[2]):
                name = layout["via_points"][net][number_][0]
                if layout["vias"][name]["layers"][2] == high[0]:
                    middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    found.append((math.hypot(middle[0] - node[1], middle[1] - node[2]), number_))
        if found:
            through[min(found)[1]] += segment[6]
        else:
            left.append(segment)
    judged = {(item[1], round(item[2], 4), round(item[3], 4)): position
              for position, item in enumerate(ratios) if item[4].endswith("cuts")}
    for number_, amps in through.items():
        name, _, x, y = layout["via_points"][net][number_]
        via = layout["vias"][name]
        cut = via["layers"][1]
        ratio = amps * 1e3 / via["cuts"] / limits[cut]
        key = (cut, round(x, 4), round(y, 4))
        if key in judged:
            old = ratios[judged[key]]
            ratios[judged[key]] = (old[0] + ratio,) + old[1:]
        else:
            ratios.append((ratio, cut, x, y, f"{via['cuts']} cuts"))
    return left, len(unmatched) - len(left)


# INPUTS
def read_power(path):
    watts = {}
    with open(need(path)) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header or header[0] != "instance" or header[-1] != "total_w":
            raise InputError(f"{path}: unexpected header {header}")
        for count, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise InputError(f"{path}:{count}: expected {len(header)} fields")
            watts[row[0]] = number(row[-1], f"{path}:{count}")
    if not watts:
        raise InputError(f"{path}: no instances")
    return watts


def read_voltages(path, net, supply):
    """Drop and place of every instance terminal on the net."""
    rows = []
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
            rows.append((drop, row[0].replace("\\", ""), x, y))
    if not rows:
        raise InputError(f"{path}: no instance voltages")
    return rows


def slice_of(name):
    head, _, rest = name.partition("/")
    return (head, rest) if rest else ("top", name)


# TABLES
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="IR drop and current density of the flat grid of both levels")
    parser.add_argument("--solve", required=True, help="folder of scripts/ir_em.tcl's flat solve (IR_LEVEL=flat)")
    parser.add_argument("--def", dest="def_file", required=True, help="the flat DEF that the solve read")
    parser.add_argument("--power", required=True, help="the flat power table that the solve read")
    parser.add_argument("--log", help="the solver's log (default SOLVE/ir_em.log)")
    parser.add_argument("--taps", default="build/nanay_srch/taps.csv")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.2, help="volts of the power corner")
    parser.add_argument("--multiple", type=float, default=1.25, help="the specification's multiple of the power")
    parser.add_argument("--allowance", type=float, default=1.0, help="glitch allowance on every instance's power")
    parser.add_argument("--strap-width", type=float, default=10.0, help="TopMetal1 strap width under a tap, um")
    parser.add_argument("--bays", type=int, default=5)
    parser.add_argument("--out", required=True, help="folder for the tables and the summary")
    args = parser.parse_args()

    # INPUTS
    for net in NETS:
        need(os.path.join(args.solve, f"{net}.voltage.csv"))
        need(os.path.join(args.solve, f"{net}.current.csv"))
    record = read_record(args.solve)
    check_log(args.log or os.path.join(args.solve, "ir_em.log"))
    watts = read_power(args.power)
    power_w = sum(watts.values())
    check_record(record, args, power_w)
    scale = args.multiple * args.allowance
    limits, cut_layers, tech_vias = read_tech(args.tech_lef)
    if CHIP_VIA not in limits:
        raise InputError(f"{args.tech_lef}: no DCCURRENTDENSITY for {CHIP_VIA}")
    taps = read_taps(args.taps)
    layout = read_def(args.def_file, tech_vias)
    die_x0, _, die_x1, _ = layout["die"]
    bay_width = (die_x1 - die_x0) / args.bays
    os.makedirs(args.out, exist_ok=True)

    failures, notes, over_limit = [], [], {net: [] for net in NETS}
    rails, tap_rows, layer_worst, over_aim = [], [], {}, []
    all_rows = []
    for net in NETS:
        drops = read_voltages(os.path.join(args.solve, f"{net}.voltage.csv"), net, args.supply)
        segments = read_segments(os.path.join(args.solve, f"{net}.current.csv"))
        ratios, unmatched, pins = densities(segments, layout, net, limits, cut_layers, LAYER_ORDER)
        if not ratios:
            raise InputError(f"{args.solve}/{net}.current.csv: no segment lies on a wire or via of {args.def_file}")
        unmatched, lumped = match_lumped(unmatched, ratios, layout, net, limits)
        if lumped:
            notes.append(f"{net}: {lumped} via segments matched to a via array within {REACH_UM:g} um of their nodes")
        if unmatched:
            stray = sum(segment[6] for segment in unmatched)
            notes.append(f"{net}: {len(unmatched)} via segments of {len(segments)} lie on no via of the DEF "
                         f"(largest {max(s[6] for s in unmatched) * 1e3:.3g} mA at {scale:g}x)")
            if stray > 0.01 * sum(segment[6] for segment in segments):
                failures.append(f"{net}: over 1% of the current runs on via segments that match no via of the DEF")
        if pins:
            largest = max(pins, key=lambda segment: segment[6])
            notes.append(f"{net}: {len(pins)} segments on cell or macro pins, off the grid, are not judged "
                         f"(largest {largest[6] * 1e3:.3g} mA at {scale:g}x, {largest[0]} at "
                         f"({largest[1]:.1f}, {largest[2]:.1f}))")

        # DROP
        worst = max(drops)
        copy = slice_of(worst[1])[0]
        pct = 100 * worst[0] / args.supply
        rails.append((net, worst, pct, copy))
        if pct > DROP_LIMIT_PCT:
            failures.append(f"{net}: joint drop {pct:.3f}% at {scale:g}x over {DROP_LIMIT_PCT}%, {worst[1]} at "
                            f"({worst[2]:.1f}, {worst[3]:.1f})")

        # LOAD PER BAY
        located, load = set(), defaultdict(float)
        for drop, name, x, y in drops:
            if name in located:
                continue
            located.add(name)
            if name not in watts:
                raise InputError(f"{net}: {name} of the solve has no row in {args.power}")
            load[min(args.bays - 1, max(0, int((x - die_x0) // bay_width)))] += watts[name]
        missing_w = sum(value for name, value in watts.items() if name not in located)
        if abs(missing_w) > 1e-3 * power_w:
            failures.append(f"{net}: {1e3 * missing_w:.3f} mW of the table lies on instances that the solve "
                            "did not connect to the net")

        # PER TAP
        fed = 0.0
        for tap in sorted((tap for tap in taps if tap["net"] == net), key=lambda tap: tap["tap"]):
            amps, nodes = tap_current(segments, tap, args.strap_width)
            if nodes == 0:
                raise InputError(f"{net}: no {tap['layer']} node of the solve under tap {tap['tap']}")
            fed += amps
            bay = min(args.bays - 1, max(0, int((tap["x"] - die_x0) // bay_width)))
            judged_ma = amps * 1e3
            bay_ma = 1e3 * load[bay] / args.supply
            cuts_aim = math.ceil(judged_ma / (DENSITY_AIM * limits[CHIP_VIA]))
            cuts_limit = math.ceil(judged_ma / (DENSITY_LIMIT * limits[CHIP_VIA]))
            tap_rows.append([tap["tap"], net, bay, f"{tap['x']:.2f}", f"{tap['y']:.2f}", f"{judged_ma / scale:.2f}",
                             f"{judged_ma:.2f}", f"{bay_ma:.2f}", f"{bay_ma * scale:.2f}",
                             f"{(judged_ma / scale) - bay_ma:+.2f}", cuts_limit, cuts_aim])
        expected = scale * power_w / args.supply
        if abs(fed - expected) > 0.02 * expected:
            failures.append(f"{net}: the taps feed {fed * 1e3:.1f} mA of the {expected * 1e3:.1f} mA that "
                            f"{scale * power_w * 1e3:.1f} mW draws; the solve was not fed at the taps alone")

        # DENSITY
        for ratio, layer, x, y, size in ratios:
            kind = "via" if size.endswith("cuts") else "wire"
            amount = float(size.split()[0])
            milliamps = ratio * limits[layer] * amount
            row = (net, layer, kind, round(x, 3), round(y, 3), size, round(milliamps, 5), round(100 * ratio, 3))
            all_rows.append(row)
            if (layer, net) not in layer_worst or ratio > layer_worst[(layer, net)][0]:
                layer_worst[(layer, net)] = (ratio, row)
            if ratio > DENSITY_AIM:
                over_aim.append(row)
            if ratio > DENSITY_LIMIT:
                over_limit[net].append((ratio, f"{net}: {layer} {kind} ({size}) at ({x:.2f}, {y:.2f}) carries "
                                        f"{100 * ratio:.1f}% of its DC limit at {scale:g}x, "
                                        f"limit {100 * DENSITY_LIMIT:.0f}%"))

    # TOPVIA2 AT THE LANDINGS
    # The chip draws these, so the figure is that of the cut count for the aim at the worst landing,
    # unless the DEF draws them.
    drawn = {net for layer, net in layer_worst if layer == CHIP_VIA}
    for row in tap_rows:
        milliamps = float(row[6])
        key = (CHIP_VIA, row[1])
        if row[1] in drawn:
            continue
        ratio = milliamps / (row[11] * limits[CHIP_VIA])
        if key not in layer_worst or ratio > layer_worst[key][0]:
            layer_worst[key] = (ratio, (row[1], CHIP_VIA, "via", float(row[3]), float(row[4]), f"{row[11]} cuts",
                                        milliamps, round(100 * ratio, 3)))

    # FILES
    header = ["net", "layer", "kind", "x_um", "y_um", "size", "current_ma", "ratio_pct"]
    all_rows.sort(key=lambda row: -row[7])
    write_csv(os.path.join(args.out, "densities.csv"), header, all_rows)
    write_csv(os.path.join(args.out, "over_aim.csv"), header, sorted(over_aim, key=lambda row: -row[7]))
    tap_header = ["pair", "net", "bay", "x_um", "y_um", "current_1x_ma", f"current_{scale:g}x_ma", "bay_load_1x_ma",
                  f"bay_load_{scale:g}x_ma", "through_1x_ma", "topvia2_cuts_70pct", "topvia2_cuts_60pct"]
    tap_rows.sort(key=lambda row: (row[0], NETS.index(row[1])))
    write_csv(os.path.join(args.out, "taps.csv"), tap_header, tap_rows)
    layer_rows = []
    for layer in LAYER_ORDER:
        for net in NETS:
            if (layer, net) not in layer_worst:
                continue
            found = layer_worst[(layer, net)][1]
            layer_rows.append([layer, net, found[2], f"{found[7]:.1f}", f"({found[3]:.2f}, {found[4]:.2f})", found[5],
                               f"{found[6]:.3f}"])
    write_csv(os.path.join(args.out, "layers.csv"), ["layer", "net", "kind", f"worst_pct_{scale:g}x", "at_um", "size",
                                                     f"current_{scale:g}x_ma"], layer_rows)

    # SUMMARY
    lines = [f"ir_joint: flat solve {args.solve} of {args.def_file}",
             f"power {1e3 * power_w:.3f} mW from {args.power}, solved and judged at {args.multiple:g} x "
             f"{args.allowance:g} (glitch allowance) = {scale:g} times, {args.supply} V",
             f"cell supply pins from {record['cell_lef']}",
             "", "static drop per rail"]
    for net, worst, pct, copy in rails:
        lines.append(f"  {net}: {1e3 * worst[0]:.2f} mV ({pct:.3f}%) at {scale:g}x, {1e3 * worst[0] / scale:.2f} mV "
                     f"({pct / scale:.3f}%) at 1x, {worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f}), {copy}")
    lines += ["", "per tap (mA)", "  " + " ".join(tap_header)]
    lines += ["  " + " ".join(str(cell) for cell in row) for row in tap_rows]
    lines += ["", f"worst current density per layer at {scale:g}x (TopVia2: the chip's cuts for the 60% aim)"]
    lines += ["  " + " ".join(str(cell) for cell in row) for row in layer_rows]
    lines += ["", f"{len(over_aim)} wires and vias over the {100 * DENSITY_AIM:.0f}% aim "
              f"({sum(1 for row in over_aim if row[7] > 100 * DENSITY_LIMIT)} over {100 * DENSITY_LIMIT:.0f}%), "
              "the first 20:"]
    lines += ["  " + " ".join(str(cell) for cell in row) for row in sorted(over_aim, key=lambda row: -row[7])[:20]]
    lines += [""] + [f"note: {note}" for note in notes]
    lines += [f"FAIL: {failure}" for failure in failures]
    for net in NETS:
        lines += [f"FAIL: {text}" for _, text in sorted(over_limit[net], reverse=True)[:10]]
        if len(over_limit[net]) > 10:
            lines.append(f"FAIL: {net}: {len(over_limit[net])} wires and vias over {100 * DENSITY_LIMIT:.0f}% in all, "
                         "listed in over_aim.csv")
    failed = failures or any(over_limit.values())
    lines.append("ir_joint: " + ("FAIL" if failed else "PASS"))
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # QUOTABLE TABLE
    table = [f".. Generated by scripts/ir_joint.py from {args.solve}; do not edit.", ""]
    table += list_table(["rail", f"worst drop {scale:g}x", "instance", "at (um)"],
                        [[net, f"{1e3 * worst[0]:.2f} mV ({pct:.3f}%)", f"``{worst[1]}``",
                          f"({worst[2]:.1f}, {worst[3]:.1f})"] for net, worst, pct, _ in rails])
    table += list_table(["pair", "net", "current 1x (mA)", f"current {scale:g}x (mA)", "bay load 1x (mA)",
                         f"TopVia2 cuts for {100 * DENSITY_AIM:.0f}%"],
                        [[str(row[0]), row[1], row[5], row[6], row[7], str(row[11])] for row in tap_rows])
    table += list_table(["layer", "net", f"worst {scale:g}x (%)", "at (um)", "size"],
                        [[row[0], row[1], row[3], row[4], row[5]] for row in layer_rows])
    with open(os.path.join(args.out, "table.rst"), "w") as stream:
        stream.write("\n".join(table))

    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"ir_joint: FAIL: {error}")
        sys.exit(2)
