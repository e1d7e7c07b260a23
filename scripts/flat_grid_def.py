#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

NETS = ("VDD", "VSS")
MIRROR_X = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input: {path}")
    return path


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\s*\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def entries(body):
    """The '- NAME ... ;' entries of a DEF section."""
    return [entry.strip() for entry in body.split(";") if entry.strip()]


# LEF SIZES
def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


# CELL SUPPLY PINS
# The solver ties every node under a pin to the pin's own node, so the supply pins of abutting
# cells short the Metal1 rail under them and draw the rail's current through the few rail pieces
# between their nodes. A run-time copy of the cell LEF cuts each supply pin down to a 0.2 um
# piece of the rail at the cell's middle, which keeps the load and leaves the rail its resistance.
def point_pins(source, target):
    lines, macro, pin, kept, count = [], None, None, False, 0
    rects = []

    def flush():
        nonlocal count
        if not rects:
            raise InputError(f"{source}: supply pin {pin} of {macro} has no Metal1 rectangle")
        x0, y0, x1, y1 = max(rects, key=lambda rect: rect[2] - rect[0])
        middle = (x0 + x1) / 2
        lines.append(f"        RECT {middle - 0.1:.3f} {y0:g} {middle + 0.1:.3f} {y1:g} ;\n")
        count += 1

    for line in open(need(source)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin, kept, rects = words[1], False, []
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            kept = True
        elif pin and kept and words[:1] == ["RECT"]:
            rects.append(tuple(float(value) for value in words[1:5]))
            continue
        elif pin and kept and words[:1] == ["LAYER"] and words[1] != "Metal1":
            raise InputError(f"{source}: supply pin {pin} of {macro} on {words[1]}")
        elif pin and kept and words == ["END"]:
            flush()
            rects = []
        elif words[:2] == ["END", pin]:
            pin, kept = None, False
        lines.append(line)
    if count == 0:
        raise InputError(f"{source}: no supply pins")
    with open(target, "w") as out:
        out.writelines(lines)
    return count


# DEF
def read_def(path):
    text = open(need(path)).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or two-point DIEAREA")
    layout = {"path": path, "dbu": int(units.group(1)), "die": [int(value) for value in die.groups()]}

    layout["vias"] = {}
    _, body = section(text, "VIAS", path)
    for entry in entries(body):
        name = entry.split()[1]
        # A mirrored copy keeps its vias as they are, which holds only for centred arrays.
        if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)\b", entry):
            raise InputError(f"{path}: via {name} is not a centred array")
        layout["vias"][name] = " ".join(entry.split())

    count, body = section(text, "COMPONENTS", path)
    layout["components"] = []
    for entry in entries(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s+(.*)$", entry, re.S)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not match or not place:
            raise InputError(f"{path}: cannot read component '{entry[:80]}'")
        layout["components"].append((match.group(1), match.group(2), place.group(1), int(place.group(2)),
                                      int(place.group(3)), place.group(4)))
    if len(layout["components"]) != count:
        raise InputError(f"{path}: COMPONENTS {count} but {len(layout['components'])} entries")

    layout["pins"] = {net: [] for net in NETS}
    _, body = section(text, "PINS", path)
    for entry in entries(body):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head or head.group(2) not in NETS:
            continue
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                raise InputError(f"{path}: pin {head.group(1)} has a port without a place")
            if place.group(3) != "N":
                raise InputError(f"{path}: pin {head.group(1)} turned {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                layout["pins"][head.group(2)].append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))

    layout["wiring"] = {}
    _, body = section(text, "SPECIALNETS", path)
    for entry in entries(body):
        head = re.match(r"-\s+(\S+)", entry)
        if not head:
            continue
        routed = re.search(r"\+\s*ROUTED\b", entry)
        if head.group(1) not in NETS or not routed:
            raise InputError(f"{path}: special net '{entry[:60]}' is not VDD or VSS with routing")
        wiring = entry[routed.end():]
        for word in ("RECT", "POLYGON", "VIA", "DO", "MASK"):
            if re.search(rf"(^|\s|\+){word}\b", wiring):
                raise InputError(f"{path}: {head.group(1)} special wiring with {word} is not read")
        layout["wiring"][head.group(1)] = [part.strip() for part in re.split(r"\bNEW\b", wiring)]
    for net in NETS:
        if not layout["wiring"].get(net):
            raise InputError(f"{path}: no special wiring on {net}")
    return layout


# PLACEMENT OF A SLICE COPY
class Copy:
    def __init__(self, name, x, y, orient, slice_die):
        if orient not in ("N", "FN"):
            raise InputError(f"{name} stands {orient}; only N and FN are read")
        self.name, self.x, self.y, self.mirror = name, x, y, orient == "FN"
        self.width = slice_die[2] - slice_die[0]
        self.x0, self.y0 = slice_die[0], slice_die[1]

    def point(self, x, y):
        if x == "*":
            new_x = "*"
        elif self.mirror:
            new_x = self.x + self.width - (int(x) - self.x0)
        else:
            new_x = self.x + int(x) - self.x0
        new_y = "*" if y == "*" else self.y + int(y) - self.y0
        return new_x, new_y

    def wire(self, part):
        def moved(match):
            values = match.group(1).split()
            if len(values) != 2:
                raise InputError(f"{self.name}: cannot move the point '{match.group(0)}'")
            x, y = self.point(*values)
            return f"( {x} {y} )"
        return re.sub(r"\(([^()]*)\)", moved, part)

    def component(self, x, y, orient, size):
        """Lower-left corner and orientation of a slice cell after the copy's placement."""
        if orient not in MIRROR_X:
            raise InputError(f"{self.name}: a cell turned {orient}; only N, S, FN and FS are read")
        if not self.mirror:
            return self.x + x - self.x0, self.y + y - self.y0, orient
        return self.x + self.width - (x - self.x0) - size, self.y + y - self.y0, MIRROR_X[orient]


def rect_wire(layer, x0, y0, x1, y1, where):
    """A rectangle as a special wire, whose ends the DEF reader does not extend."""
    width, height = x1 - x0, y1 - y0
    if width >= height:
        if height % 2:
            raise InputError(f"{where}: {layer} rectangle of odd height {height}")
        middle = (y0 + y1) // 2
        return f"{layer} {height} + SHAPE STRIPE ( {x0} {middle} ) ( {x1} {middle} )"
    if width % 2:
        raise InputError(f"{where}: {layer} rectangle of odd width {width}")
    middle = (x0 + x1) // 2
    return f"{layer} {width} + SHAPE STRIPE ( {middle} {y0} ) ( {middle} {y1} )"


# POWER TABLES
def read_power(path):
    rows = []
    with open(need(path)) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for count, row in enumerate(reader, 2):
            if len(row) != len(POWER_HEADER):
                raise InputError(f"{path}:{count}: expected {len(POWER_HEADER)} fields")
            try:
                [float(value) for value in row[2:]]
            except ValueError:
                raise InputError(f"{path}:{count}: cannot read '{chr(9).join(row)}'")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="a flat supply-grid DEF of the top and its four slices")
    parser.add_argument("--top-def", default="build/nanay_srch/finish.def")
    parser.add_argument("--slice-def", default="build/srch_slice/finish.def")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
    srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser.add_argument("--lef", nargs="+", help="LEFs with the size of every cell of the slice (default: the "
                        "platform's cells and the SRAMs that scripts/ir_em.tcl reads)",
                        default=[os.path.join(platform, "lef/sg13g2_stdcell.lef")] +
                        [os.path.join(srams, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("512x64", "256x32", "64x64")])
    parser.add_argument("--top-power", default="build/signoff/nanay_srch/power/instances.tsv")
    parser.add_argument("--slice-power", default="build/signoff/srch_slice/power/instances.tsv",
                        help="the slice's table, drawn by every copy without a table of its own")
    parser.add_argument("--copy-power", nargs="*", default=[], metavar="INSTANCE=TABLE",
                        help="a table for one slice copy, such as u_slice1=PATH")
    parser.add_argument("--master", default="srch_slice")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-power", required=True)
    parser.add_argument("--pin-lef", help="write a run-time copy of the first LEF with point supply pins here")
    parser.add_argument("--landings", metavar="ROWSxCOLUMNS",
                        help="draw the chip's landings, a TopVia2 array and a TopMetal2 piece at each tap")
    parser.add_argument("--taps", default="build/nanay_srch/taps.csv")
    parser.add_argument("--landing-taps", help="the tap list moved onto the TopMetal2 pieces, for the solve")
    args = parser.parse_args()

    top = read_def(args.top_def)
    part = read_def(args.slice_def)
    if top["dbu"] != part["dbu"]:
        raise InputError(f"the DEFs differ in units ({top['dbu']} and {part['dbu']})")
    sizes = macro_sizes(args.lef)
    if args.master in sizes:
        raise InputError(f"the LEFs hold the {args.master} abstract; the flat grid reads the kit and the SRAMs alone")

    copies = [Copy(name, x, y, orient, part["die"]) for name, master, _, x, y, orient in top["components"]
              if master == args.master]
    if len(copies) != 4:
        raise InputError(f"{args.top_def}: {len(copies)} {args.master} instances, expected four")
    table_of = {copy.name: args.slice_power for copy in copies}
    for item in args.copy_power:
        name, _, path = item.partition("=")
        if name not in table_of or not path:
            raise InputError(f"--copy-power: cannot read '{item}' (instances {', '.join(table_of)})")
        table_of[name] = path

    # VIAS
    vias = dict(top["vias"])
    for name, text in part["vias"].items():
        if name in vias and vias[name] != text:
            raise InputError(f"via {name} differs between the two DEFs")
        vias[name] = text

    # COMPONENTS
    lines = []
    for name, master, status, x, y, orient in top["components"]:
        if master != args.master:
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    dbu = part["dbu"]
    for copy in copies:
        for name, master, status, x, y, orient in part["components"]:
            if master not in sizes:
                raise InputError(f"no LEF size for {master} of {args.slice_def}")
            size = round(sizes[master][0] * dbu)
            new_x, new_y, new_orient = copy.component(x, y, orient, size)
            lines.append(f"    - {copy.name}/{name} {master} + {status} ( {new_x} {new_y} ) {new_orient} ;")
    components = lines

    # SPECIAL WIRING
    wiring = {}
    for net in NETS:
        parts = list(top["wiring"][net])
        for layer, x0, y0, x1, y1 in top["pins"][net]:
            parts.append(rect_wire(layer, x0, y0, x1, y1, f"{args.top_def} pin {net}"))
        for copy in copies:
            parts += [copy.wire(item) for item in part["wiring"][net]]
            for layer, x0, y0, x1, y1 in part["pins"][net]:
                (ax, ay), (bx, by) = copy.point(x0, y0), copy.point(x1, y1)
                parts.append(rect_wire(layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by),
                                       f"{args.slice_def} pin {net} in {copy.name}"))
        wiring[net] = parts

    # CHIP LANDINGS
    # The array follows the technology LEF's viagen67 rule (0.9 um cuts, 1.06 um apart, enclosed
    # 0.5 um by TopMetal1 and 0.55 um by TopMetal2), and the pieces are 20 um of a 7 um strap.
    if args.landings:
        if not args.landing_taps:
            raise InputError("--landings needs --landing-taps")
        rows, _, columns = args.landings.partition("x")
        if not rows.isdigit() or not columns.isdigit():
            raise InputError(f"--landings: cannot read '{args.landings}'")
        name = f"via67_{rows}x{columns}"
        vias[name] = (f"- {name} + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 "
                      f"+ CUTSPACING 1060 1060 + ENCLOSURE 500 500 550 550 + ROWCOL {rows} {columns}")
        with open(need(args.taps)) as stream:
            taps = list(csv.DictReader(stream))
        if not taps or list(taps[0]) != ["tap", "net", "layer", "x_um", "y_um"]:
            raise InputError(f"{args.taps}: unexpected header")
        for tap in taps:
            x, y = round(float(tap["x_um"]) * dbu), round(float(tap["y_um"]) * dbu)
            wiring[tap["net"]] += [f"TopMetal2 7000 + SHAPE STRIPE ( {x - 10000} {y} ) ( {x + 10000} {y} )",
                                   f"TopMetal2 0 + SHAPE STRIPE ( {x} {y} ) {name}"]
            tap["layer"] = "TopMetal2"
        with open(args.landing_taps, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=["tap", "net", "layer", "x_um", "y_um"], lineterminator="\n")
            writer.writeheader()
            writer.writerows(taps)

    # WRITE
    temporary = args.out_def + ".partial"
    with open(temporary, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN nanay_srch ;\n')
        out.write(f"UNITS DISTANCE MICRONS {top['dbu']} ;\n")
        out.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*top["die"]))
        out.write(f"VIAS {len(vias)} ;\n")
        for text in vias.values():
            out.write(f"    {text} ;\n")
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write("SPECIALNETS 2 ;\n")
        heads = {"VDD": "( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER",
                 "VSS": "( * VSS ) ( * VSS! ) + USE GROUND"}
        for net in NETS:
            out.write(f"    - {net} {heads[net]}\n      + ROUTED " + "\n      NEW ".join(wiring[net]) + " ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    os.replace(temporary, args.out_def)

    # POWER
    # A slice copy's rows take its instance name as a prefix, as in the flat DEF.
    top_rows = [row for row in read_power(args.top_power) if row[0] not in table_of]
    tables = {}
    with open(args.out_power + ".partial", "w") as out:
        out.write("\t".join(POWER_HEADER) + "\n")
        for row in top_rows:
            out.write("\t".join(row) + "\n")
        totals = {"top": sum(float(row[5]) for row in top_rows)}
        for copy in copies:
            path = table_of[copy.name]
            rows = tables.setdefault(path, read_power(path))
            totals[copy.name] = sum(float(row[5]) for row in rows)
            for row in rows:
                out.write("\t".join([f"{copy.name}/{row[0]}"] + row[1:]) + "\n")
    os.replace(args.out_power + ".partial", args.out_power)

    if args.pin_lef:
        pins = point_pins(args.lef[0], args.pin_lef)
        print(f"flat_grid_def: {pins} supply pins cut to 0.2 um in {args.pin_lef}")
    print(f"flat_grid_def: {len(components)} components, {sum(len(parts) for parts in wiring.values())} special wires, "
          f"{len(vias)} vias in {args.out_def}")
    for copy in copies:
        print(f"flat_grid_def: {copy.name} at ({copy.x / dbu:.3f}, {copy.y / dbu:.3f}) "
              f"{'FN' if copy.mirror else 'N'}, {1e3 * totals[copy.name]:.3f} mW from {table_of[copy.name]}")
    print(f"flat_grid_def: top {1e3 * totals['top']:.3f} mW without the slices, total "
          f"{1e3 * sum(totals.values()):.3f} mW in {args.out_power}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"flat_grid_def: FAIL: {error}")
        sys.exit(2)
