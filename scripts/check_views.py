#!/usr/bin/env python3
"""Checks the block's LEF and its Liberty views at every corner against its netlist, the kit, the
signed-off port budgets and sign-off's own port slacks."""
import argparse
import csv
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# A view may show a port up to this much more slack than sign-off's timing of the layout. The
# view's setup and hold constraints carry none of sign-off's 5% derate on the clock tree behind
# them (0.13 ns of a 2.6 ns insertion), and the router's timing model parts from sign-off's
# timer by up to about 0.3 ns on long output paths. A view of the wrong corner is off by 0.5 ns
# or more.
TOLERANCE = {"setup": 0.35, "hold": 0.20}

# A faster view's delay arc may be at most this many times the kit's own ratio between the two
# corners (the driving cell's first entry) of the slower view's arc. The views follow the kit
# within a few percent, a little faster since the wire capacitance is scaled with the corner
# too, and a view written at the wrong corner repeats the other's arcs (a ratio of 1 or more).
ORDER_MARGIN = 1.15

faults = []


def fail(message, status=2):
    print("check_views: FAIL: " + message)
    sys.exit(status)


def fault(message):
    faults.append(message)
    if len(faults) <= 60:
        print("check_views: FAIL: " + message)


def need(path):
    if not os.path.isfile(path):
        fail("missing input: " + path)
    return path


# NETLIST PORTS
# Only the block's module header is read, so the 8 MB netlist is scanned once without a parser.
def netlist_ports(path, top):
    with open(need(path)) as stream:
        text = stream.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {path}")
    names = [name.strip() for name in module.group(1).split(",")]
    body = text[module.end():text.find("endmodule", module.end())]
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;"
    for declaration in re.finditer(pattern, body, re.M):
        direction, left, right, name = declaration.groups()
        ports[name] = (direction, None if left is None else (int(left), int(right)))
    missing = [name for name in names if name not in ports]
    if missing or not names:
        fail(f"{path}: no declaration for ports {missing[:5]}")
    return [(name,) + ports[name] for name in names]


def write_wrapper(ports, top, path):
    lines = ["module view_check (" + ", ".join(name for name, _, _ in ports) + ");"]
    for name, direction, bits in ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {top} u_block (" + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def bit_names(ports):
    for name, direction, bits in ports:
        if bits is None:
            yield name, direction
        else:
            step = 1 if bits[1] >= bits[0] else -1
            for bit in range(bits[0], bits[1] + step, step):
                yield f"{name}[{bit}]", direction


# TAP LANDINGS
# The chip's grid tool joins the block through its pins, so each landing needs a pin shape of
# its net that the obstruction leaves open.
def lef_shapes(path, top, layer):
    pins, obstructions = {}, []
    pin, current, in_macro, in_obstruction = None, None, False, False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                in_macro = words[1:2] == [top]
            elif not in_macro or not words:
                continue
            elif words == ["END", top]:
                break
            elif words[0] == "PIN":
                pin, current = words[1], None
            elif pin and words == ["END", pin]:
                pin = None
            elif words == ["OBS"]:
                in_obstruction, current = True, None
            elif in_obstruction and words == ["END"]:
                in_obstruction = False
            elif words[0] == "LAYER":
                current = words[1]
            elif words[0] == "RECT" and current == layer and (pin or in_obstruction):
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    fail(f"{path}: cannot read '{line.strip()}'")
                if pin:
                    pins.setdefault(pin, []).append(box)
                else:
                    obstructions.append(box)
    return pins, obstructions


def landing_faults(lef, top, taps_path, landing):
    with open(need(taps_path)) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["tap", "net", "layer", "x_um", "y_um"]:
            fail(f"{taps_path}: unexpected header {reader.fieldnames}")
        taps = list(reader)
    if len(taps) != 10:
        fail(f"{taps_path}: {len(taps)} taps, expected ten")
    faults, shapes = [], {}
    half = landing / 2
    for tap in taps:
        if tap["layer"] not in shapes:
            shapes[tap["layer"]] = lef_shapes(lef, top, tap["layer"])
        pins, obstructions = shapes[tap["layer"]]
        try:
            x, y = float(tap["x_um"]), float(tap["y_um"])
        except ValueError:
            fail(f"{taps_path}: cannot read the location of tap {tap['tap']} {tap['net']}")
        where = f"tap {tap['tap']} {tap['net']} at ({x:.3f}, {y:.3f})"
        square = (x - half, y - half, x + half, y + half)
        under = [box for box in pins.get(tap["net"], []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        others = sorted(net for net, boxes in pins.items() if net != tap["net"]
                        and any(overlap(box, square) for box in boxes))
        if not under:
            faults.append(f"{where}: no {tap['net']} pin on {tap['layer']} under the landing")
            continue
        if others:
            faults.append(f"{where}: pins of {', '.join(others)} under the landing")
        opening = [clip(box, square) for box in under]
        if any(overlap(box, area) for box in obstructions for area in opening):
            faults.append(f"{where}: the {tap['layer']} obstruction covers the landing pin")
    return len(taps), faults


def overlap(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


# CORNERS
def corner_settings(level):
    with open(need(os.path.join(ROOT, "flow/common/settings.tcl"))) as stream:
        text = stream.read()
    cells = dict(re.findall(r"^set corner_name\((\w+)\)\s+(\S+)", text, re.M))
    srams = dict(re.findall(r"^set sram_corner_name\((\w+)\)\s+(\S+)", text, re.M))
    found = re.search(rf"^set level_srams\({re.escape(level)}\)\s+\{{([^}}]*)\}}", text, re.M)
    if not cells or set(srams) != set(cells):
        fail("flow/common/settings.tcl: no corner_name and sram_corner_name for the same corners")
    return cells, srams, found.group(1).split() if found else []


def liberty_header(path):
    header = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream):
            name = re.match(r'\s*library\s*\(\s*"?([\w.]+)"?\s*\)', line)
            value = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*(-?[0-9.]+)\s*;", line)
            if name:
                header["name"] = name.group(1)
            elif value:
                header[value.group(1)] = float(value.group(2))
            if len(header) == 3 or number > 200 or re.match(r"\s*cell\s*\(", line):
                break
    if len(header) != 3:
        fail(f"{path}: no library name, nom_voltage and nom_temperature in its header")
    return header


def view_corners(args, cells):
    views = {}
    for path in args.lib:
        name = liberty_header(path)["name"]
        corner = next((corner for corner, label in cells.items() if name == f"{args.top}_{label}"), None)
        if corner is None:
            fail(f"{path}: library {name} is the view of no corner of flow/common/settings.tcl")
        if corner in views:
            fail(f"{path}: a second {corner} view, beside {views[corner]}")
        views[corner] = path
    for corner in cells:
        if corner not in views:
            fault(f"no {corner} view given")
    return views


# Each view's voltage and temperature are the kit's cells' at its corner, and its voltage
# the SRAMs'. The SRAMs' fast corner is characterized at -55 C, so their temperature is not compared.
def kit_faults(path, corner, label, args, srams, level_srams):
    view = liberty_header(path)
    cells = os.path.join(args.kit, "sg13g2_stdcell/lib", f"sg13g2_stdcell_{label}.lib")
    kit = liberty_header(cells)
    for key in ("nom_voltage", "nom_temperature"):
        if abs(view[key] - kit[key]) > 1e-6:
            fault(f"{corner}: {os.path.basename(path)} has {key} {view[key]:g}, the kit's {label} cells {kit[key]:g}")
    for sram in level_srams:
        sram_path = os.path.join(args.kit, "sg13g2_sram/lib", f"{sram}_{srams[corner]}.lib")
        voltage = liberty_header(sram_path)["nom_voltage"]
        if abs(view["nom_voltage"] - voltage) > 1e-6:
            fault(f"{corner}: {os.path.basename(path)} has nom_voltage {view['nom_voltage']:g}, "
                  f"{os.path.basename(sram_path)} {voltage:g}")
    return cells


# ARCS BY CORNER
# Each delay table is compared at its first entry: no input slew and no load outside the block.
def delay_arcs(path):
    with open(need(path)) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}\n]*);|values\s*\(([^()]*)\)\s*;', text)
    stack, arcs, attributes, tables = [], {}, {}, {}
    for token in tokens:
        group, argument, close, key, value, values = token.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "timing":
                attributes, tables = {}, {}
        elif close:
            if not stack:
                fail(f"{path}: unbalanced braces near offset {token.start()}")
            group, _ = stack.pop()
            if group == "timing":
                pins = [name for kind, name in stack if kind == "pin"]
                if not pins:
                    fail(f"{path}: a timing group outside a pin near offset {token.start()}")
                arc = (pins[-1], attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), attributes.get("sdf_cond", ""))
                for table, first in tables.items():
                    if arc + (table,) in arcs:
                        fail(f"{path}: two {table} tables for {arc_name(arc + (table,))}")
                    arcs[arc + (table,)] = first
        elif key and stack and stack[-1][0] == "timing":
            attributes[key] = value.strip().strip('"')
        elif values is not None and len(stack) > 1 and stack[-2][0] == "timing" and stack[-1][0] in ("cell_rise", "cell_fall"):
            try:
                tables[stack[-1][0]] = float(values.replace("\\", " ").split(",")[0].strip().strip('"'))
            except ValueError:
                fail(f"{path}: cannot read the {stack[-1][0]} table of pin {[n for k, n in stack if k == 'pin'][-1:]}")
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not arcs:
        fail(f"{path}: no delay arcs")
    return arcs


def arc_name(key):
    pin, related, kind, sense, condition, table = key
    words = [pin, kind, f"from {related}" if related else "", sense, f"({condition})" if condition else "", table]
    return " ".join(word for word in words if word)


def kit_delay(path, cell):
    with open(need(path)) as stream:
        text = stream.read()
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
    table = start and re.compile(r'cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\\?\s*"([^",]+)').search(text, start.end())
    if not table:
        fail(f"{path}: no cell_rise table of {cell}")
    return float(table.group(1))


def order_faults(views, kit_cells, driver, speed):
    ranked = sorted(views, key=lambda corner: speed[corner])
    arcs = {corner: delay_arcs(views[corner]) for corner in ranked}
    summary = []
    for faster, slower in zip(ranked, ranked[1:]):
        limit = ORDER_MARGIN * speed[faster] / speed[slower]
        only = sorted(set(arcs[faster]) ^ set(arcs[slower]))
        for key in only[:5]:
            fault(f"{faster} and {slower}: {arc_name(key)} in one view only")
        if len(only) > 5:
            fault(f"{faster} and {slower}: {len(only)} arcs in one view only")
        ratios = []
        for key in set(arcs[faster]) & set(arcs[slower]):
            if arcs[slower][key] <= 0:
                fault(f"{slower}: {arc_name(key)} of {arcs[slower][key]:.4f} ns")
                continue
            ratios.append((arcs[faster][key] / arcs[slower][key], key))
        ratios.sort(reverse=True)
        over = [(ratio, key) for ratio, key in ratios if ratio > limit]
        for ratio, key in over[:5]:
            fault(f"{faster} view not faster than the {slower} one: {arc_name(key)} {arcs[faster][key]:.4f} ns "
                  f"against {arcs[slower][key]:.4f} ns, ratio {ratio:.3f} over {limit:.3f}")
        if len(over) > 5:
            fault(f"{faster} view not faster than the {slower} one on {len(over)} of {len(ratios)} delay arcs")
        if ratios:
            summary.append(f"check_views: {faster} against {slower}: {len(ratios)} delay arcs at {ratios[-1][0]:.3f} "
                           f"to {ratios[0][0]:.3f} of the {slower} view, at most {limit:.3f} "
                           f"(the kit's {driver} {speed[faster] / speed[slower]:.3f})")
    return summary


# SIGN-OFF
def signoff_derates(path):
    factors = {}
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if words[:1] != ["set_timing_derate"]:
                continue
            side = "early" if "-early" in words else "late" if "-late" in words else None
            kinds = [word for word in words[1:-1] if word not in ("-early", "-late")]
            try:
                value = float(words[-1])
            except ValueError:
                fail(f"{path}: cannot read '{line.strip()}'")
            if side is None or any(kind not in ("-cell_delay", "-net_delay") for kind in kinds):
                fail(f"{path}: a derate that this check cannot follow: '{line.strip()}'")
            for kind in kinds or ["-cell_delay", "-net_delay"]:
                factors[(side, kind)] = value
    derates = {}
    for side in ("early", "late"):
        cell, net = factors.get((side, "-cell_delay"), 1.0), factors.get((side, "-net_delay"), 1.0)
        if abs(cell - net) > 1e-9:
            fail(f"{path}: {side} derates of {cell} on cells and {net} on nets, so the clock latency cannot be derated")
        derates[side] = cell
    return derates


def signoff_timing(args, label, inputs, outputs):
    directory = os.path.join(args.signoff, "timing", args.mode, label)
    table = need(os.path.join(directory, "sta.tsv"))
    slacks, nearest, sinks = {}, {}, {}
    with open(table) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "slack":
                    side, role, is_port, value, end, start = words[1:7]
                    check = {"max": "setup", "min": "hold"}[side]
                    if is_port == "1" and end in outputs:
                        port = end
                    elif start in inputs and role in ("setup", "hold"):
                        port = start
                    else:
                        continue
                    slacks[(port, check)] = min(float(value), slacks.get((port, check), math.inf))
                elif words[0] == "nearest":
                    clock, pin = words[1].split(",", 1)
                    nearest[clock] = pin
                elif words[0] == "sink":
                    sinks[(words[1], words[2])] = float(words[3])
            except (ValueError, KeyError, IndexError):
                fail(f"{table}: cannot read line {number}")
    derates = signoff_derates(os.path.join(directory, "effective.sdc"))
    reference = {}
    for clock, pin in nearest.items():
        if (clock, pin) not in sinks:
            fail(f"{table}: no arrival at {pin}, the reference register of {clock}")
        latency = sinks[(clock, pin)]
        reference[clock] = (latency * derates["early"], latency * derates["late"])
    return slacks, reference, derates


def signoff_figures(args, label, slacks, outputs):
    path = need(os.path.join(args.signoff, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: {error}")
    for check in ("setup", "hold"):
        name = f"output_{check}/{args.mode}/{label}"
        found = re.match(r"(-?[0-9.]+) ns", items.get(name, ""))
        if not found:
            fail(f"{path}: no item {name}")
        table = min(slacks.get((port, check), math.inf) for port in outputs)
        if abs(table - float(found.group(1))) > 0.001:
            fault(f"{label}: sign-off's timing table gives {table:.4f} ns of {check} at the outputs, its report {found.group(1)}")
    whole = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{args.mode}_{label}_ns"
        if key not in figures:
            fail(f"{path}: no figure {key}")
        whole[check] = figures[key]
    return whole


def compare(corner, label, view_slacks, slacks, directions, whole, path):
    rows, missing = [], {"setup": [], "hold": []}
    for (port, check), view in sorted(view_slacks.items()):
        if (port, check) not in slacks:
            missing[check].append(port)
            continue
        rows.append((port, check, view, slacks[(port, check)], view - slacks[(port, check)]))
    with open(path, "w") as stream:
        stream.write(f"{'port':18} {'dir':6} {'check':5} {'view_ns':>9} {'signoff_ns':>10} {'diff_ns':>8}  note\n")
        for port, check, view, signoff, difference in rows:
            note = "over" if difference > TOLERANCE[check] else ""
            stream.write(f"{port:18} {directions[port]:6} {check:5} {view:9.3f} {signoff:10.3f} {difference:8.3f}  {note}\n")
        for check, ports in missing.items():
            for port in ports:
                stream.write(f"{port:18} {directions[port]:6} {check:5} {view_slacks[(port, check)]:9.3f} {'-':>10} {'-':>8}  "
                             "no path of its own in sign-off's table\n")
    for check in ("setup", "hold"):
        compared = [row for row in rows if row[1] == check]
        if not compared:
            fault(f"{corner}: no port {check} slack to compare with sign-off's")
            continue
        over = sorted((row for row in compared if row[4] > TOLERANCE[check]), key=lambda row: -row[4])
        for port, _, view, signoff, difference in over[:5]:
            fault(f"{corner}: {port} {check} slack {view:.3f} ns in the view, {signoff:.3f} ns at sign-off, "
                  f"{difference:.3f} ns over it (tolerance {TOLERANCE[check]:.2f} ns)")
        if len(over) > 5:
            fault(f"{corner}: {check} slack over sign-off's by more than the tolerance at {len(over)} ports, table in {path}")
        low = min(compared, key=lambda row: row[4])
        high = max(compared, key=lambda row: row[4])
        worst_view = min(compared, key=lambda row: row[2])
        worst_signoff = min(compared, key=lambda row: row[3])
        print(f"check_views: {corner}: {check} at {len(compared)} ports, worst {worst_view[2]:.3f} ns at {worst_view[0]} "
              f"in the view, {worst_signoff[3]:.3f} ns at {worst_signoff[0]} at sign-off ({whole[check]:.3f} ns "
              f"over the whole {label} layout)")
        print(f"check_views: {corner}: {check} view minus sign-off {low[4]:.3f} ns ({low[0]}) to {high[4]:.3f} ns "
              f"({high[0]}), tolerance {TOLERANCE[check]:.2f} ns")
        if missing[check]:
            print(f"check_views: {corner}: {check} not compared at {len(missing[check])} ports without a path of their "
                  f"own in sign-off's table: {' '.join(missing[check][:6])}{' ...' if len(missing[check]) > 6 else ''}")


# BUDGETS
def read_toml(path, seen=()):
    if path in seen:
        fail(f"{path} includes itself")
    try:
        with open(os.path.join(ROOT, path), "rb") as stream:
            data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    tables = [data]
    included = data.get("include", [])
    for name in reversed([included] if isinstance(included, str) else included):
        tables = read_toml(name, seen + (path,)) + tables
    return tables


def in_mode(row, mode):
    return "modes" not in row or mode in row["modes"]


def names_of(row):
    names = row.get("name", [])
    return [names] if isinstance(names, str) else names


def budget_rows(tables, mode):
    ports = [row for table in tables for row in table.get("timing", {}).get("port", []) if in_mode(row, mode)]
    clocks = [row for table in tables for row in table.get("timing", {}).get("clock", []) if in_mode(row, mode)]
    return ports, clocks


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    return "{" + str(item) + "}"


def write_inputs(args, corner, view, kit_cells, reference, derates, bits, port_rows, clock_rows, path):
    budgets = []
    driver, load = None, None
    for row in port_rows:
        if names_of(row) == ["*"]:
            driver = row.get("driver", driver)
            load = row.get("load_ff", load)
    for name, _ in bits:
        for row in port_rows:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in names_of(row)):
                continue
            for kind in ("input", "output"):
                for unit in ("ns", "pct"):
                    if f"{kind}_{unit}" in row:
                        low, high = row[f"{kind}_{unit}"]
                        budgets.append((name, kind, unit, low, high))
    clocks = []
    for row in clock_rows:
        for name in names_of(row):
            if "period_ns" not in row or "uncertainty_ns" not in row:
                fail(f"clock {name}: no period or uncertainty in mode {args.mode}")
            hold, setup = row["uncertainty_ns"]
            clocks.append((name, row["period_ns"], setup, hold))
    settings = {
        "top": args.top, "corner": corner, "lef_file": os.path.abspath(args.lef), "lib_file": os.path.abspath(view),
        "kit_lib": os.path.abspath(kit_cells), "wrapper": os.path.abspath(os.path.join(args.work, "wrapper.v")),
        "mode": args.mode, "driver": driver or "", "load_ff": load if load is not None else "",
        "report": os.path.abspath(os.path.join(args.work, f"views_{corner}.rpt")),
        "port_slacks": os.path.abspath(os.path.join(args.work, f"port_slacks_{corner}.txt")),
        "derate_early": derates["early"], "derate_late": derates["late"],
    }
    with open(path, "w") as stream:
        for key, value in settings.items():
            stream.write(f"set {key} {tcl_word(value)}\n")
        stream.write(f"set netlist_ports {tcl_list(bits)}\n")
        stream.write(f"set static_ports {tcl_list(args.static)}\n")
        stream.write(f"set asynchronous_ports {tcl_list(args.asynchronous)}\n")
        stream.write(f"set clock_rows {tcl_list(clocks)}\n")
        stream.write(f"set budget_rows {tcl_list(budgets)}\n")
        stream.write(f"set signoff_reference {tcl_list([(clock, *times) for clock, times in sorted(reference.items())])}\n")


def run_session(args, corner, inputs):
    log = os.path.join(args.work, f"views_{corner}.log")
    command = ["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts/check_views.tcl")]
    environment = dict(os.environ, VIEWS_INPUTS=os.path.abspath(inputs))
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{corner}: the timing session took over {args.timeout} s, see {log}")
    except OSError as error:
        fail(f"sta: {error}")
    verdict = None
    with open(log) as stream:
        for line in stream:
            if line.startswith("check_views:"):
                print(line.rstrip())
                found = re.match(rf"check_views: {corner}: (PASS|FAIL)\b", line)
                if found:
                    verdict = found.group(1)
    if verdict is None:
        fault(f"{corner}: the timing session ended without a verdict (exit {status}), see {log}")
    elif verdict != "PASS" or status != 0:
        fault(f"{corner}: the timing session failed, see {log}")
    return verdict == "PASS" and status == 0


def view_slacks(path):
    slacks = {}
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3:
                fail(f"{path}: cannot read '{line.strip()}'")
            for check, value in zip(("setup", "hold"), words[1:]):
                try:
                    slack = float(value)
                except ValueError:
                    continue
                if abs(slack) < 1e6:
                    slacks[(words[0], check)] = slack
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="nanay_srch")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, nargs="+", help="the Liberty views, one for each corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taps", help="the tap landings of the power grid")
    parser.add_argument("--landing", type=float, default=10.0, help="side of the landing square, um")
    parser.add_argument("--config", default="signoff/nanay_srch.toml", help="sign-off configuration, with its include")
    parser.add_argument("--signoff", help="sign-off's run folder of the block, default build/signoff/TOP")
    parser.add_argument("--kit", help="the kit's libs.ref, default $PDK_ROOT/ihp-sg13g2/libs.ref")
    parser.add_argument("--mode", default="func", help="the mode the views were written in")
    parser.add_argument("--static", nargs="*", default=["test_mode", "scan_en"],
                        help="ports held by case analysis, which get no arc")
    parser.add_argument("--asynchronous", nargs="*", default=["rst_n", "ring_rst_n"],
                        help="inputs released through synchronizers, which get no hold check")
    parser.add_argument("--work", default="build/own/views")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.signoff = args.signoff or os.path.join("build/signoff", args.top)
    if not args.kit:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set and no --kit given")
        args.kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")

    need(args.lef)
    for path in args.lib:
        need(path)
    os.makedirs(args.work, exist_ok=True)
    cells, srams, level_srams = corner_settings(args.top)
    views = view_corners(args, cells)
    kit_cells = {corner: kit_faults(path, corner, cells[corner], args, srams, level_srams)
                 for corner, path in views.items()}

    if args.taps:
        landings, missed = landing_faults(args.lef, args.top, args.taps, args.landing)
        for message in missed:
            fault(message)
        print(f"check_views: {landings - len(missed)} of {landings} tap landings on an open supply pin of their net")
    else:
        print("check_views: tap landings not checked, no --taps given")
    ports = netlist_ports(args.netlist, args.top)
    write_wrapper(ports, args.top, os.path.join(args.work, "wrapper.v"))
    bits = list(bit_names(ports))
    directions = dict(bits)
    inputs = {name for name, direction in bits if direction == "input"}
    outputs = {name for name, direction in bits if direction == "output"}
    port_rows, clock_rows = budget_rows(read_toml(args.config), args.mode)
    if not port_rows or not clock_rows:
        fail(f"{args.config}: no [[timing.port]] or [[timing.clock]] rows for mode {args.mode}")

    driver = next((row["driver"] for row in port_rows if names_of(row) == ["*"] and "driver" in row), None)
    if not driver:
        fail(f"{args.config}: no driving cell for the ports, by which the corners are ranked")
    speed = {corner: kit_delay(kit_cells[corner], driver) for corner in views}
    for corner in sorted(views, key=lambda corner: -speed[corner]):
        label = cells[corner]
        print(f"check_views: {corner}: {views[corner]}, library {args.top}_{label}")
        slacks, reference, derates = signoff_timing(args, label, inputs, outputs)
        whole = signoff_figures(args, label, slacks, outputs)
        session_inputs = os.path.join(args.work, f"inputs_{corner}.tcl")
        write_inputs(args, corner, views[corner], kit_cells[corner], reference, derates, bits,
                              port_rows, clock_rows, session_inputs)
        if run_session(args, corner, session_inputs):
            compare(corner, label, view_slacks(os.path.join(args.work, f"port_slacks_{corner}.txt")), slacks,
                    directions, whole, os.path.join(args.work, f"signoff_{corner}.rpt"))

    if len(views) > 1:
        for line in order_faults(views, kit_cells, driver, speed):
            print(line)
    else:
        print("check_views: corner order not checked, one view given")

    if faults:
        print(f"check_views: FAIL, {len(faults)} faults over the {', '.join(views)} views")
        return 1
    print(f"check_views: PASS, {', '.join(views)} views, tables in {args.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
