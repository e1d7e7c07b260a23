#!/usr/bin/env python3
"""Checks the block's LEF and slow Liberty view against its netlist and signed-off port budgets."""
import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message, status=2):
    print("check_views: FAIL: " + message)
    sys.exit(status)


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


def write_inputs(args, bits, port_rows, clock_rows, path):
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
        "top": args.top, "lef_file": os.path.abspath(args.lef), "lib_file": os.path.abspath(args.lib),
        "wrapper": os.path.abspath(os.path.join(args.work, "wrapper.v")), "mode": args.mode,
        "driver": driver or "", "load_ff": load if load is not None else "",
        "report": os.path.abspath(args.report),
    }
    with open(path, "w") as stream:
        for key, value in settings.items():
            stream.write(f"set {key} {tcl_word(value)}\n")
        stream.write(f"set netlist_ports {tcl_list(bits)}\n")
        stream.write(f"set static_ports {tcl_list(args.static)}\n")
        stream.write(f"set asynchronous_ports {tcl_list(args.asynchronous)}\n")
        stream.write(f"set clock_rows {tcl_list(clocks)}\n")
        stream.write(f"set budget_rows {tcl_list(budgets)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="nanay_srch")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, help="the slow Liberty view")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taps", required=True, help="the tap landings of the power grid")
    parser.add_argument("--landing", type=float, default=10.0, help="side of the landing square, um")
    parser.add_argument("--config", default="signoff/nanay_srch.toml", help="sign-off configuration, with its include")
    parser.add_argument("--mode", default="func", help="the mode the views were written in")
    parser.add_argument("--static", nargs="*", default=["test_mode", "scan_en"],
                        help="ports held by case analysis, which get no arc")
    parser.add_argument("--asynchronous", nargs="*", default=["rst_n", "ring_rst_n"],
                        help="inputs released through synchronizers, which get no hold check")
    parser.add_argument("--work", default="build/own/views")
    parser.add_argument("--report", help="default WORK/views.rpt")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.report = args.report or os.path.join(args.work, "views.rpt")

    need(args.lef)
    need(args.lib)
    os.makedirs(args.work, exist_ok=True)
    landings, faults = landing_faults(args.lef, args.top, args.taps, args.landing)
    for fault in faults:
        print("check_views: FAIL: " + fault)
    print(f"check_views: {landings - len(faults)} of {landings} tap landings on an open supply pin of their net")
    ports = netlist_ports(args.netlist, args.top)
    write_wrapper(ports, args.top, os.path.join(args.work, "wrapper.v"))
    port_rows, clock_rows = budget_rows(read_toml(args.config), args.mode)
    if not port_rows or not clock_rows:
        fail(f"{args.config}: no [[timing.port]] or [[timing.clock]] rows for mode {args.mode}")
    inputs = os.path.join(args.work, "inputs.tcl")
    write_inputs(args, list(bit_names(ports)), port_rows, clock_rows, inputs)

    log = os.path.join(args.work, "views.log")
    command = ["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts/check_views.tcl")]
    environment = dict(os.environ, VIEWS_INPUTS=os.path.abspath(inputs))
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the timing session took over {args.timeout} s, see {log}")
    except OSError as error:
        fail(f"sta: {error}")

    verdict = None
    with open(log) as stream:
        for line in stream:
            if line.startswith("check_views:"):
                print(line.rstrip())
                found = re.match(r"check_views: (PASS|FAIL)\b", line)
                if found:
                    verdict = found.group(1)
    if verdict is None:
        fail(f"the session ended without a verdict (exit {status}), see {log}")
    if faults:
        print(f"check_views: FAIL, {len(faults)} tap landings without a pin")
        return 1
    if verdict == "PASS" and status == 0:
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
