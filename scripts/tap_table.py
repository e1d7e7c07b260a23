#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

from ir_per_tap import (DENSITY_LIMIT, DROP_LIMIT_PCT, NETS, SCALE, SLICE_SHARE_PCT, TOP_SHARE_PCT, InputError,
                        densities, need, number, read_def, read_power, read_segments, read_taps, read_tech,
                        read_voltages, tap_current)

DENSITY_AIM = 0.60
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
CHIP_VIA = "TopVia2"


# RUN FOLDERS
def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off_def(folder, def_path):
    """The DEF must be the one that the sign-off run of the folder read."""
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    inputs = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    # A run with a [frozen] section also reads its start DEF, which lies in the start build.
    inputs = {name: value for name, value in inputs.items() if not name.startswith(("build/base/", "build/start/"))}
    if len(inputs) != 1:
        raise InputError(f"{folder}/report.json names {len(inputs)} DEF inputs outside the start build, "
                         "expected one")
    (name, expected), = inputs.items()
    found = sha256(def_path)
    if found != expected:
        raise InputError(f"{def_path} is not the {name} that {folder} signed off "
                         f"(sha256 {found[:12]}, sign-off read {expected[:12]})")
    return found, report.get("verdict", "?")


def read_record(folder):
    record = {}
    path = need(os.path.join(folder, "run.txt"))
    for count, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise InputError(f"{path}:{count}: cannot read '{line.strip()}'")
        record[words[0]] = words[1].strip()
    for key in ("level", "def_sha256", "power_mw", "scale", "volts", "mirror", "taps", "nets"):
        if key not in record:
            raise InputError(f"{path}: no '{key}' line")
    return record


def check_mirror_record(record, folder, def_hash, power_mw, supply):
    where = os.path.join(folder, "run.txt")
    problems = []
    if record["level"] != "srch_slice" or record["taps"] != "none":
        problems.append(f"a solve of {record['level']} with taps {record['taps']}, not the slice at its centre tap")
    if record["mirror"] != "1":
        problems.append("not solved mirrored (IR_MIRROR=1)")
    if "VSS" not in record["nets"].split():
        problems.append(f"solved {record['nets']} only, VSS is needed")
    if record["def_sha256"] != def_hash:
        problems.append(f"solved on another DEF (sha256 {record['def_sha256'][:12]}, slice {def_hash[:12]})")
    if abs(number(record["scale"], where) - 1.0) > 1e-9:
        problems.append(f"solved at {record['scale']} times the power, not 1")
    if abs(number(record["volts"], where) - supply) > 1e-6:
        problems.append(f"solved at {record['volts']} V, not {supply} V")
    if abs(number(record["power_mw"], where) - power_mw) > 0.005 * power_mw:
        problems.append(f"drew {record['power_mw']} mW against the slice's sign-off {power_mw:.3f} mW")
    if problems:
        raise InputError(f"{where}: " + "; ".join(problems))


# SOLVER RESULTS
def solve(folder, net, layout, tech, supply):
    drops = read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net, supply)
    segments = read_segments(os.path.join(folder, f"{net}.current.csv"))
    ratios, _, _ = densities(segments, layout, net, *tech, LAYER_ORDER)
    if not ratios:
        raise InputError(f"{folder}/{net}.current.csv: no segment lies on a wire or via of the DEF")
    return {"drops": drops, "segments": segments, "ratios": ratios, "folder": folder}


def check_report_drop(folder, solves, supply):
    """The ir folder must hold the results that the sign-off report quotes."""
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    figures = report.get("figures", {})
    quoted_mv, quoted_pct = figures.get("ir_drop_mv"), figures.get("ir_drop_pct")
    if not isinstance(quoted_mv, (int, float)) or not isinstance(quoted_pct, (int, float)):
        raise InputError(f"{folder}/report.json has no ir_drop_mv and ir_drop_pct figures")
    if abs(100 * quoted_mv / quoted_pct - supply * 1e3) > 0.01 * supply * 1e3:
        raise InputError(f"{folder}/report.json: the drop was judged at {quoted_mv / quoted_pct / 10:.3f} V, "
                         f"not {supply} V")
    found_mv = 1e3 * max(max(solves[net]["drops"])[0] for net in NETS)
    if abs(found_mv - quoted_mv) > max(0.02, 0.01 * quoted_mv):
        raise InputError(f"{folder}: the solver files drop {found_mv:.3f} mV, the report quotes {quoted_mv:.3f} mV")


def worst(items):
    return max(items, key=lambda item: item[0]) if items else None


# LANDINGS
def supply_pins(def_path, net):
    """TopMetal1 boxes of the net's pins in the DEF, the shapes that the block's abstract shows."""
    text = open(need(def_path)).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise InputError(f"{def_path}: no PINS section")
    boxes = []
    for entry in section.group(1).split(";"):
        if not re.match(rf"\s*-\s+{net}\s+\+\s+NET\s+{net}\b", entry):
            continue
        for port in re.split(r"\+\s*PORT\b", entry)[1:]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                raise InputError(f"{def_path}: a {net} pin port has no place")
            if place.group(3) != "N":
                raise InputError(f"{def_path}: {net} pin turned {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if layer == "TopMetal1":
                    boxes.append(((x + int(x0)) / units, (y + int(y0)) / units,
                                  (x + int(x1)) / units, (y + int(y1)) / units))
    return boxes


def strap_under(layout, net, tap):
    for layer, x0, y0, x1, y1 in layout["shapes"][net]:
        if layer == tap["layer"] and x0 <= tap["x"] <= x1 and y0 <= tap["y"] <= y1 and y1 - y0 > x1 - x0:
            return (x0 + x1) / 2, x1 - x0
    return None


def slice_x(slice_place, slice_width, x):
    _, origin_x, _, orient = slice_place
    return slice_width - (x - origin_x) if orient in ("FN", "MY") else x - origin_x


# TABLE
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def place(item):
    return f"({item[2]:.1f}, {item[3]:.1f})"


def density_cell(ratio):
    return f"{100 * SCALE * ratio[0]:.1f}"


def density_where(ratio, tag=""):
    kind = "via" if ratio[4].endswith("cuts") else "wire"
    text = f"{ratio[1]} {kind} ({ratio[4]}) at {place(ratio)}"
    return f"{text}, {tag}" if tag else text


def orientations(found, index, supply):
    """The figure of each solved orientation, drops in percent of the supply, densities at the scale."""
    each = found["each"]
    if len(each) == 1:
        return "one solve for R0 and MY"
    values = {name: 100 * (figures[0] / supply if index == 0 else SCALE * figures[1]) for name, figures in each.items()}
    digits = 3 if index == 0 else 1
    return " and ".join(f"{name} {value:.{digits}f}%" for name, value in values.items())


LANDING_ARRAY = "3 x 5"
LANDING_CUTS = 15


def read_joint(folder):
    """The per-tap currents and tables of the joint solve."""
    taps = {}
    path = need(os.path.join(folder, "taps.csv"))
    with open(path) as stream:
        reader = csv.DictReader(stream)
        # The column is named after the solve's whole multiple, glitch allowance included.
        columns = [name for name in reader.fieldnames or [] if re.fullmatch(r"current_[\d.]+x_ma", name)
                   and name != "current_1x_ma"]
        if len(columns) != 1:
            raise InputError(f"{path}: no single column of the tap current at the solve's multiple")
        for row in reader:
            try:
                taps[(int(row["pair"]), row["net"])] = float(row[columns[0]])
            except (KeyError, ValueError) as error:
                raise InputError(f"{path}: cannot read {row}: {error}")
    if len(taps) != 10:
        raise InputError(f"{path}: {len(taps)} taps, expected ten")
    summary = open(need(os.path.join(folder, "summary.txt"))).read()
    found = re.search(r"solved and judged at ([\d.]+) x ([\d.]+) \(glitch allowance\)", summary)
    if not found:
        raise InputError(f"{folder}/summary.txt: no line with the multiple and the glitch allowance")
    if "FAIL" in summary:
        raise InputError(f"{folder}/summary.txt: the joint solve failed")
    table = open(need(os.path.join(folder, "table.rst"))).read().splitlines()
    return {"folder": folder, "taps": taps, "multiple": found.group(1), "allowance": found.group(2),
            "table": table}


def main():
    parser = argparse.ArgumentParser(description="per-tap IR drop and current density as a reStructuredText table")
    parser.add_argument("--top", default="build/signoff/nanay_srch", help="the top's sign-off folder")
    parser.add_argument("--slice", default="build/signoff/srch_slice", help="the slice's sign-off folder")
    parser.add_argument("--slice-mirror", default="build/own/slice_my",
                        help="the slice solved mirrored by scripts/ir_em.tcl (IR_MIRROR=1)")
    parser.add_argument("--top-def", default="build/nanay_srch/finish.def")
    parser.add_argument("--slice-def", default="build/srch_slice/finish.def")
    parser.add_argument("--taps", default="build/nanay_srch/taps.csv")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--supply", type=float, default=1.2, help="volts of the power corner")
    parser.add_argument("--strap-width", type=float, default=10.0, help="TopMetal1 strap width under a tap, um")
    parser.add_argument("--joint", default="build/own/ir_joint",
                        help="the joint solve of both levels by scripts/ir_joint.py: taps.csv, table.rst, summary.txt")
    parser.add_argument("--out", default="doc/power_taps.rst")
    args = parser.parse_args()

    # INPUTS
    for folder, nets in ((os.path.join(args.top, "ir"), NETS), (os.path.join(args.slice, "ir"), NETS),
                         (args.slice_mirror, ("VSS",))):
        for net in nets:
            need(os.path.join(folder, f"{net}.voltage.csv"))
            need(os.path.join(folder, f"{net}.current.csv"))
    joint = read_joint(args.joint)
    limits, cut_layers, tech_vias = read_tech(args.tech_lef)
    tech = (limits, cut_layers)
    if CHIP_VIA not in limits:
        raise InputError(f"{args.tech_lef}: no DCCURRENTDENSITY for {CHIP_VIA}")
    taps = read_taps(args.taps)
    for net in NETS:
        if sorted(tap["tap"] for tap in taps if tap["net"] == net) != list(range(5)):
            raise InputError(f"{args.taps}: {net} taps are not pairs 0 to 4")
    top_power = read_power(args.top)
    slice_power = read_power(args.slice)
    top_hash, top_verdict = signed_off_def(args.top, args.top_def)
    slice_hash, slice_verdict = signed_off_def(args.slice, args.slice_def)
    record = read_record(args.slice_mirror)
    check_mirror_record(record, args.slice_mirror, slice_hash, slice_power, args.supply)
    top_layout = read_def(args.top_def, tech_vias)
    slice_layout = read_def(args.slice_def, tech_vias)
    if len(top_layout["slices"]) != 4:
        raise InputError(f"{args.top_def}: {len(top_layout['slices'])} srch_slice instances, expected four")
    die_width = top_layout["die"][2] - top_layout["die"][0]
    bay_width = die_width / 5
    slice_width = slice_layout["die"][2] - slice_layout["die"][0]
    bay_slice = {}
    for instance in top_layout["slices"]:
        bay_slice[int((instance[1] + 1.0) // bay_width)] = instance

    top = {net: solve(os.path.join(args.top, "ir"), net, top_layout, tech, args.supply) for net in NETS}
    slice_r0 = {net: solve(os.path.join(args.slice, "ir"), net, slice_layout, tech, args.supply) for net in NETS}
    slice_my = {"VSS": solve(args.slice_mirror, "VSS", slice_layout, tech, args.supply)}
    check_report_drop(args.top, top, args.supply)
    check_report_drop(args.slice, slice_r0, args.supply)

    # The VDD tap lies on the slice's centre strap in either orientation, so one solve serves both.
    slice_worst = {}
    for net in NETS:
        cases = [("R0", slice_r0[net])] + ([("MY", slice_my[net])] if net in slice_my else [])
        drop = max((worst(case["drops"]) + (name,) for name, case in cases), key=lambda item: item[0])
        ratio = max((worst(case["ratios"]) + (name,) for name, case in cases), key=lambda item: item[0])
        slice_worst[net] = {"drop": drop, "ratio": ratio,
                            "each": {name: (worst(case["drops"])[0], worst(case["ratios"])[0]) for name, case in cases}}

    # PER TAP
    failures, landing_rows, current_rows, density_rows = [], [], [], []
    fed, tap_sums = {net: 0.0 for net in NETS}, {net: [] for net in NETS}
    pins = {net: supply_pins(args.top_def, net) for net in NETS}
    supply_mv = args.supply * 1e3
    for tap in sorted(taps, key=lambda tap: (tap["tap"], NETS.index(tap["net"]))):
        net = tap["net"]
        bay = int(tap["x"] // bay_width)
        amps, nodes = tap_current(top[net]["segments"], tap, args.strap_width)
        if nodes == 0:
            raise InputError(f"{top[net]['folder']}/{net}.current.csv: no {tap['layer']} node under tap {tap['tap']}")
        fed[net] += amps
        in_bay = [drop for drop in top[net]["drops"] if int(drop[2] // bay_width) == bay]
        if not in_bay:
            raise InputError(f"{top[net]['folder']}/{net}.voltage.csv: no instance in bay {bay}")
        top_drop = worst(in_bay)
        top_ratio = worst([ratio for ratio in top[net]["ratios"] if int(ratio[2] // bay_width) == bay])
        under = bay_slice.get(bay)
        slice_drop = slice_worst[net]["drop"][0] if under else 0.0
        sum_pct = 100 * SCALE * (top_drop[0] + slice_drop) / args.supply
        tap_sums[net].append((sum_pct, tap["tap"]))

        strap = strap_under(top_layout, net, tap)
        if strap is None:
            failures.append(f"tap {tap['tap']} {net} at ({tap['x']:.2f}, {tap['y']:.2f}) lies on no {tap['layer']} "
                            f"strap of {net}")
            owner = "none"
        elif under and abs(strap[0] - under[1] - slice_width / 2) <= slice_width / 2:
            owner = (f"``{under[0]}`` ({under[3]}), slice strap at x = "
                     f"{slice_x(under, slice_width, strap[0]):.2f}")
        else:
            owner = "top bay strap"
        in_abstract = any(x0 <= tap["x"] <= x1 and y0 <= tap["y"] <= y1 for x0, y0, x1, y1 in pins[net])
        milliamps = SCALE * amps * 1e3
        key = (tap["tap"], net)
        if key not in joint["taps"]:
            raise InputError(f"{joint['folder']}/taps.csv: no row for pair {tap['tap']} {net}")
        joint_ma = joint["taps"][key]
        cuts = math.ceil(joint_ma / (DENSITY_AIM * limits[CHIP_VIA]))
        if cuts > LANDING_CUTS:
            failures.append(f"tap {tap['tap']} {net}: {cuts} {CHIP_VIA} cuts needed, more than the "
                            f"{LANDING_ARRAY} array of {LANDING_CUTS}")
        landing_rows.append([str(tap["tap"]), net, f"{tap['x']:.2f}", f"{tap['y']:.2f}", owner,
                             "yes" if in_abstract else "no", f"{joint_ma:.2f}", str(cuts)])

        slice_cells = ["none (top bay)"] if not under else [
            f"{1e3 * slice_drop:.2f} ({100 * slice_drop / args.supply:.3f}%)"]
        current_rows.append([str(tap["tap"]), net, str(bay), f"{amps * 1e3:.2f}", f"{milliamps:.2f}",
                             f"{1e3 * top_drop[0]:.2f} ({100 * top_drop[0] / args.supply:.3f}%)"]
                            + slice_cells + [f"{sum_pct:.3f}%"])
        if under:
            ratio = slice_worst[net]["ratio"]
            slice_density = [density_cell(ratio), density_where(ratio, ratio[5])]
        else:
            slice_density = ["none", "top bay"]
        density_rows.append([str(tap["tap"]), net, density_cell(top_ratio), density_where(top_ratio)] + slice_density)

    for net in NETS:
        expected = top_power * 1e-3 / args.supply
        if abs(fed[net] - expected) > 0.05 * expected:
            raise InputError(f"{net}: the taps feed {fed[net] * 1e3:.1f} mA of the {expected * 1e3:.1f} mA that "
                             f"{top_power:.2f} mW draws, so the tap currents are not read right")

    # MARGINS
    margin_rows = []

    def margin(figure, measured_pct, limit_pct, where, aim_pct=None):
        left = f"{limit_pct - measured_pct:+.3f}" if aim_pct is None else \
            f"{limit_pct - measured_pct:+.1f}, {aim_pct - measured_pct:+.1f} to the aim"
        shown = f"{measured_pct:.3f}%" if aim_pct is None else f"{measured_pct:.1f}%"
        limit = f"{limit_pct:g}%" if aim_pct is None else f"{limit_pct:g}% (aim {aim_pct:g}%)"
        margin_rows.append([figure, limit, shown, left, where])
        if measured_pct > limit_pct:
            failures.append(f"{figure}: {shown} over {limit}, {where}")

    for net in NETS:
        drop = worst(top[net]["drops"])
        margin(f"top drop {net}, 1x", 100 * drop[0] / args.supply, TOP_SHARE_PCT,
               f"bay {int(drop[2] // bay_width)}, ``{drop[1]}`` {place(drop)}")
    for net in NETS:
        drop = slice_worst[net]["drop"]
        margin(f"slice drop {net}, 1x", 100 * drop[0] / args.supply, SLICE_SHARE_PCT,
               f"``{drop[1]}`` {place(drop)} in the slice, {orientations(slice_worst[net], 0, args.supply)}")
    for net in NETS:
        pct, pair = max(tap_sums[net])
        margin(f"top and slice {net}, {SCALE}x", pct, DROP_LIMIT_PCT, f"pair {pair}, bay {pair}")
    for net in NETS:
        ratio = worst(top[net]["ratios"])
        margin(f"top density {net}, {SCALE}x", 100 * SCALE * ratio[0], 100 * DENSITY_LIMIT,
               density_where(ratio), 100 * DENSITY_AIM)
    for net in NETS:
        ratio = slice_worst[net]["ratio"]
        margin(f"slice density {net}, {SCALE}x", 100 * SCALE * ratio[0], 100 * DENSITY_LIMIT,
               f"{density_where(ratio)} in the slice, {orientations(slice_worst[net], 1, args.supply)}",
               100 * DENSITY_AIM)

    # NOTE
    mirror_folder = args.slice_mirror
    lines = [
        f".. Generated by scripts/tap_table.py from {args.top}, {args.slice} and {mirror_folder}; do not edit.",
        "",
        "Power taps",
        "----------",
        "",
        f"This note is generated by ``scripts/tap_table.py`` from the sign-off run folders ``{args.top}`` "
        f"(verdict {top_verdict}, DEF sha256 {top_hash[:12]}) and ``{args.slice}`` (verdict {slice_verdict}, "
        f"DEF sha256 {slice_hash[:12]}), the slice's mirrored solve in ``{mirror_folder}`` and the tap list "
        f"``{args.taps}``. Power is that of the sustained run at {args.supply} V, {top_power:.2f} mW for the "
        f"block, {slice_power:.2f} mW of it in each slice. Figures at {SCALE}x are the solutions at 1x scaled "
        f"by {SCALE}, since drop and current are linear in the load.",
        "",
        "Landings",
        "~~~~~~~~",
        "",
        "Coordinates are in um from the block's south-west corner. A VDD tap needs the chip's VDD strap on "
        "TopMetal2 and a VSS tap the chip's VSS strap, each centred on the landing's y. The current is the "
        f"tap's in the joint solve of both levels (``{joint['folder']}``), at {joint['multiple']} times the "
        f"power with a glitch allowance of {joint['allowance']}. The last column gives the {CHIP_VIA} cuts that "
        f"keep that current within the aim of {100 * DENSITY_AIM:.0f}% of the technology LEF's DC limit, "
        f"{limits[CHIP_VIA]:g} mA read per cut. Every landing takes a {LANDING_ARRAY} array of "
        f"{LANDING_CUTS} cuts, 0.9 um square at a pitch of 1.96 um, three rows along the chip's strap and five "
        "across our 10 um strap (4.82 by 8.74 um of cuts), centred on the landing, which needs the chip's "
        "TopMetal2 strap at least 5.92 um wide there. A landing off the abstract's pins lies on a strap "
        "that the abstract covers with its TopMetal1 obstruction.",
        "",
    ]
    lines += list_table(["pair", "net", "x", "y", "TopMetal1 strap", "abstract pin",
                         f"joint current at {joint['multiple']} x {joint['allowance']} (mA)", f"{CHIP_VIA} cuts"],
                        landing_rows)
    lines += [
        "Joint solve",
        "~~~~~~~~~~~",
        "",
        "Both levels solved as one network, the four slices' grids and cells in place, fed at the ten "
        "landings on TopMetal1. This solve answers the specification's 2% limit on the static drop of both "
        "levels together. The level-by-level figures below come from sign-off's own solves, in which each "
        "slice is one node of the top's grid, so they leave out the current that passes through the "
        "slices' straps.",
        "",
    ]
    lines += [line for line in joint["table"] if not line.startswith(".. Generated")]
    lines += [""]
    lines += [
        "Current and static drop",
        "~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        f"Each tap feeds the bay it lands in, a fifth of the block's width. The top's drop is the worst "
        f"instance of that bay at 1x. The slice's drop is the worst instance of the slice at 1x, solved fed "
        f"at its own centre taps in both orientations (R0 and MY). The last column adds both at {SCALE}x. "
        f"At 1x the five VDD taps feed {fed['VDD'] * 1e3:.1f} mA and the five VSS taps {fed['VSS'] * 1e3:.1f} mA, "
        f"against {top_power / args.supply:.1f} mA for the block's power over the supply.",
        "",
    ]
    lines += list_table(["pair", "net", "bay", "current 1x (mA)", f"current {SCALE}x (mA)", "top drop 1x (mV)",
                         "slice drop 1x (mV)", f"sum {SCALE}x"], current_rows)
    lines += [
        "Current density",
        "~~~~~~~~~~~~~~~",
        "",
        f"Worst ratio of current density to the technology LEF's DC limit at {SCALE}x, in percent, for every "
        "wire and via of the net's grid. The top's figure is the worst in the tap's bay, in the block's "
        "coordinates. The slice's is the worst in the slice, in the slice's own coordinates, with the "
        "orientation of the solve that gave it. A via array's current is taken as shared evenly by its cuts.",
        "",
    ]
    lines += list_table(["pair", "net", "top (%)", "top, where", "slice (%)", "slice, where"], density_rows)
    lines += [
        "Margins",
        "~~~~~~~",
        "",
        "Margin is the limit less the measured figure, in points of percent.",
        "",
    ]
    lines += list_table(["figure", "limit", "measured", "margin", "where"], margin_rows)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))

    print(f"tap_table: {len(landing_rows)} taps written to {args.out}")
    for row in margin_rows:
        print(f"  {row[0]:<28} {row[2]:>8}  limit {row[1]:<16} margin {row[3]}")
    for failure in failures:
        print(f"tap_table: FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, TypeError, KeyError, json.JSONDecodeError) as error:
        print(f"tap_table: FAIL: {error}")
        sys.exit(2)
