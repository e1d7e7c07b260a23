#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHANNEL_LIMIT_UM = 30.0
MIDDLE_BAND = 0.25

SLICE_SIDES = [
    ("W", ["bcast_in_*", "grant_in_*", "result_out_*", "room_out"]),
    ("E", ["bcast_out_*", "grant_out_*", "result_in_*", "room_in"]),
    ("S", ["*"]),
]
TOP_SIDES = [
    ("S", ["sample_*", "clk", "rst_n"]),
    ("N", ["finger_*", "peak_*"]),
    ("E", ["drc_*"]),
    ("W", ["ring_*", "tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_*"]),
]


def read_settings():
    script = (
        "source flow/common/settings.tcl\n"
        "set out [dict create]\n"
        "foreach name {slice_die_width slice_die_height slice_utilization_max sram_halo tech_lef cell_lef sram_dir route_bottom_layer forbidden_layers} {\n"
        "  dict set out $name [set $name]\n"
        "}\n"
        "foreach level {srch_slice nanay_srch} {\n"
        "  dict set out signal_layers_$level $signal_layers($level)\n"
        "  dict set out srams_$level [concat {*}$level_srams($level)]\n"
        "  dict set out chains_$level $scan_chains($level)\n"
        "}\n"
        "dict set out scan_masters [lmap plain [array names scan_twin] {set scan_twin($plain)}]\n"
        "dict for {key value} $out { puts \"$key\\t$value\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b.*?;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        count_x, count_y = int(match.group(5)), int(match.group(6))
        step_x, step_y = float(match.group(7)) / units, float(match.group(8)) / units
        rows.append((x, y, x + count_x * max(step_x, 0.48), y + max(count_y * step_y, 3.78)))
    parts = sections(text)
    components = {}
    for item in parts.get("COMPONENTS", []):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", item)
        location = (float(placed.group(1)) / units, float(placed.group(2)) / units, placed.group(3)) if placed else None
        components[words[1]] = (words[2], location)
    pins = {}
    for item in parts.get("PINS", []):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", item)
        location = (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None
        pins.setdefault(name, []).append((layers, location))
    nets = {}
    wiring_layers = {}
    for item in parts.get("NETS", []):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        wiring_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    special_layers = set()
    for item in parts.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED) (\S+) \d", item))
    blockages = []
    for item in parts.get("BLOCKAGES", []):
        if item.startswith("- PLACEMENT"):
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
                blockages.append([float(v) / units for v in box])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wiring_layers": wiring_layers, "special_layers": special_layers, "blockages": blockages}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, message):
        if ok:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL: {message}")


def bbox(design, name, sizes):
    master, location = design["components"][name]
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edge_of(design, location):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    return min(distances, key=distances.get)


def check_pins(report, design, level, sides):
    x0, y0, x1, y1 = design["die"]
    middle = (y0 + y1) / 2
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        for side, patterns in sides:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                break
        layers, location = shapes[0]
        if location is None:
            report.check(False, f"{level}: pin {name} is not placed")
            continue
        edge = edge_of(design, location)
        report.check(edge == side, f"{level}: pin {name} is on the {edge} edge, not {side}")
        if level == "srch_slice" and (fnmatch.fnmatchcase(name, "bcast_*") or fnmatch.fnmatchcase(name, "grant_*")):
            report.check(abs(location[1] - middle) <= MIDDLE_BAND * (y1 - y0),
                         f"{level}: pin {name} is not at mid-height ({location[1]:.1f})")
        if level == "srch_slice" and name.startswith(("result_", "room_")):
            report.check(location[1] > middle, f"{level}: pin {name} is not beside the energy unit")


def trace_chains(report, design, level, count, scan_masters):
    connections = {}
    port_net = {}
    for net, items in design["nets"].items():
        for owner, pin in items:
            if owner == "PIN":
                port_net[pin] = net
            else:
                connections[(owner, pin)] = net
    members = {}
    for net, items in design["nets"].items():
        members[net] = items
    buffer_out = {"sg13g2_buf": "X", "sg13g2_dlygate": "X", "sg13g2_inv": "Y"}

    # The next scan input seen from a net, through the buffers that repair put on the chain.
    def next_step(net, index):
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            items = members.get(current, [])
            if ("PIN", f"scan_out[{index}]") in items:
                return "end", None
            for owner, pin in items:
                if owner == "PIN":
                    continue
                master = design["components"][owner][0]
                if pin == "SCD" and master in scan_masters:
                    return "register", connections.get((owner, "Q"))
                block_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if block_pin and master not in scan_masters:
                    return "block", connections.get((owner, f"scan_out[{block_pin.group(1)}]"))
            for owner, pin in items:
                if owner == "PIN" or pin != "A":
                    continue
                master = design["components"][owner][0]
                for prefix, output in buffer_out.items():
                    if master.startswith(prefix):
                        queue.append(connections.get((owner, output)))
        return "broken", None

    chained = 0
    for index in range(count):
        net = port_net.get(f"scan_in[{index}]")
        length = 0
        done = False
        for _ in range(200000):
            kind, net = next_step(net, index)
            if kind == "end":
                done = True
                break
            if kind == "broken":
                break
            if kind == "register":
                length += 1
        report.check(done and length > 0, f"{level}: scan chain {index} does not run from scan_in to scan_out")
        chained += length
    # Spare flops have SCD tied and join a chain only when a fix uses them.
    def spare_unused(name):
        return name.startswith("spare_") and re.match(r"spare_\d+_low\d+$", connections.get((name, "SCD")) or "")

    registers = sum(1 for name, (master, _) in design["components"].items()
                    if master in scan_masters and not spare_unused(name))
    spares = sum(1 for name, (master, _) in design["components"].items()
                 if master in scan_masters and spare_unused(name))
    report.check(chained == registers, f"{level}: {chained} of {registers} scan registers are on a chain")
    print(f"{level}: {spares} spare flops left off the chains")
    report.check(f"scan_in[{count}]" not in port_net and f"scan_out[{count}]" not in port_net,
                 f"{level}: more than {count} scan ports")
    return chained


def check_layers(report, design, level, settings):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    bottom, top = settings[f"signal_layers_{level}"].split()
    wanted_top = "Metal5" if level == "srch_slice" else "TopMetal1"
    report.check(bottom == "Metal1" and top == wanted_top,
                 f"{level}: signal layers {bottom} to {top}, not Metal1 to {wanted_top}")
    report.check(order.index(settings["route_bottom_layer"]) >= order.index(bottom),
                 f"{level}: routing starts below {bottom}")
    for forbidden in settings["forbidden_layers"].split():
        report.check(forbidden not in design["special_layers"], f"{level}: supply wiring on {forbidden}")
        for name, shapes in design["pins"].items():
            for layers, _ in shapes:
                report.check(forbidden not in layers, f"{level}: pin {name} on {forbidden}")
    for name, layers in design["wiring_layers"].items():
        above = [layer for layer in layers if layer in order and order.index(layer) > order.index(top)]
        report.check(not above, f"{level}: net {name} is wired on {above}")
    supply_layers = {layer for layers, _ in design["pins"].get("VDD", []) for layer in layers}
    if level == "srch_slice":
        report.check("TopMetal1" in supply_layers, f"{level}: VDD has no TopMetal1 pins")


def check_keepouts(report, design, level, srams, sizes, halo):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    for name in srams:
        x0, y0, x1, y1 = bbox(design, name, sizes)
        wanted = (max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3]))
        covered = any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] + 0.01 and b[2] >= wanted[2] - 0.01
                      and b[3] >= wanted[3] - 0.01 for b in design["blockages"])
        report.check(covered, f"{level}: SRAM {name} has no keep-out of {halo} um")
        for row in rows:
            inside = row[0] < x1 + halo - 0.01 and row[2] > x0 - halo + 0.01 and row[1] < y1 and row[3] > y0
            if inside:
                report.check(False, f"{level}: a row runs under SRAM {name}")
                break


def check_slice(report, settings, floorplan, placed, sizes):
    level = "srch_slice"
    srams = [name for name, (master, _) in placed["components"].items() if master in settings["srams_srch_slice"].split()]
    report.check(len(srams) == 2, f"{level}: {len(srams)} SRAMs, not 2")
    rows = floorplan["rows"]
    core_area = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[3] for r in rows) - min(r[1] for r in rows))
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan["components"].values()
               if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = 100 * used / core_area
    limit = 100 * float(settings["slice_utilization_max"])
    print(f"{level}: utilization at floorplan {utilization:.1f} %")
    report.check(utilization <= limit, f"{level}: utilization at floorplan {utilization:.1f} %, over {limit:.0f} %")
    width = placed["die"][2] - placed["die"][0]
    height = placed["die"][3] - placed["die"][1]
    outline = (float(settings["slice_die_width"]), float(settings["slice_die_height"]))
    report.check(abs(width - outline[0]) < 0.005 and abs(height - outline[1]) < 0.005,
                 f"{level}: die {width:.2f} x {height:.2f} um, not the outline {outline[0]:.2f} x {outline[1]:.2f} um")
    die_top = placed["die"][3]
    for name in srams:
        x0, y0, x1, y1 = bbox(placed, name, sizes)
        orientation = placed["components"][name][1][2]
        report.check(orientation == "N", f"{level}: SRAM {name} is {orientation}, not N (pins south)")
        report.check(die_top - y1 < 10.0, f"{level}: SRAM {name} is not on the north edge")
    if len(srams) == 2:
        first, second = sorted(bbox(placed, name, sizes) for name in srams)
        report.check(abs(first[1] - second[1]) < 0.01 and first[2] <= second[0], f"{level}: SRAMs are not side by side")
    check_keepouts(report, placed, level, srams, sizes, float(settings["sram_halo"]))
    check_pins(report, placed, level, SLICE_SIDES)
    check_layers(report, placed, level, settings)
    chained = trace_chains(report, placed, level, int(settings["chains_srch_slice"]), settings["scan_masters"].split())
    print(f"{level}: {chained} registers on {settings['chains_srch_slice']} chains")


def check_top(report, settings, placed, sizes):
    level = "nanay_srch"
    x0, y0, x1, y1 = placed["die"]
    aspect = (x1 - x0) / (y1 - y0)
    print(f"{level}: die {x1 - x0:.1f} x {y1 - y0:.1f} um, aspect {aspect:.2f}")
    report.check(abs(aspect - 5.0) < 0.1, f"{level}: outline {aspect:.2f}:1, not 5:1")
    slices = sorted((name for name, (master, _) in placed["components"].items() if master == "srch_slice"),
                    key=lambda name: placed["components"][name][1][0])
    report.check(len(slices) == 4, f"{level}: {len(slices)} slices, not 4")
    if len(slices) == 4:
        boxes = [bbox(placed, name, sizes) for name in slices]
        for number, name in enumerate(slices):
            orientation = placed["components"][name][1][2]
            wanted = "FN" if number < 2 else "N"
            report.check(orientation == wanted, f"{level}: slice {number} ({name}) is {orientation}, not {wanted}")
        width = boxes[0][2] - boxes[0][0]
        channels = [boxes[0][0] - x0, x1 - boxes[3][2], boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2],
                    (boxes[2][0] - boxes[1][2] - width) / 2]
        channels += [b[1] - y0 for b in boxes] + [y1 - b[3] for b in boxes]
        print(f"{level}: widest channel {max(channels):.2f} um")
        for channel in channels:
            report.check(0 <= channel <= CHANNEL_LIMIT_UM, f"{level}: channel of {channel:.2f} um")
        bay = (boxes[1][2] + (boxes[2][0] - boxes[1][2] - width) / 2, boxes[2][0] - (boxes[2][0] - boxes[1][2] - width) / 2)
        srams = [name for name, (master, _) in placed["components"].items() if master in settings["srams_nanay_srch"].split()]
        report.check(len(srams) == 4, f"{level}: {len(srams)} SRAMs, not 4")
        buffers = sorted((name for name in srams if "512x64" in placed["components"][name][0]),
                         key=lambda name: placed["components"][name][1][1])
        for name in srams:
            box = bbox(placed, name, sizes)
            report.check(bay[0] - 0.5 <= box[0] and box[2] <= bay[1] + 0.5, f"{level}: SRAM {name} is outside the top bay")
            master = placed["components"][name][0]
            orientation = placed["components"][name][1][2]
            if name in buffers:
                wanted = "FS" if name == buffers[0] else "N"
            else:
                wanted = "N"
            report.check(orientation == wanted, f"{level}: SRAM {name} ({master}) is {orientation}, not {wanted}")
        check_keepouts(report, placed, level, srams, sizes, float(settings["sram_halo"]))
    check_pins(report, placed, level, TOP_SIDES)
    check_layers(report, placed, level, settings)
    chained = trace_chains(report, placed, level, int(settings["chains_nanay_srch"]), settings["scan_masters"].split())
    print(f"{level}: {chained} top registers on {settings['chains_nanay_srch']} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["srch_slice", "nanay_srch"])
    parser.add_argument("--build", default="build", help="folder that holds LEVEL/floorplan.def and LEVEL/place.def")
    parser.add_argument("--def", dest="placed", help="placed DEF to check in place of LEVEL/place.def")
    args = parser.parse_args()

    settings = read_settings()
    build = Path(args.build)
    lefs = [settings["cell_lef"]] + [f"{settings['sram_dir']}/lef/{name}.lef" for name in settings["srams_nanay_srch"].split()]
    if args.level == "nanay_srch":
        lefs.append(build / "srch_slice" / "srch_slice.lef")
    sizes = read_sizes(lefs)
    placed = read_def(args.placed or build / args.level / "place.def")
    report = Report()
    if args.level == "srch_slice":
        check_slice(report, settings, read_def(build / args.level / "floorplan.def"), placed, sizes)
    else:
        check_top(report, settings, placed, sizes)
    print(f"{report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
