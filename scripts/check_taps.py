#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

LAYER = "TopMetal1"


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input: {path}")
    return path


# SLICE PINS
def read_macro_pins(path, macro):
    text = open(need(path)).read()
    body = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", text, re.S | re.M)
    if not body:
        raise InputError(f"{path}: no MACRO {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        raise InputError(f"{path}: {macro} has no SIZE")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == LAYER:
                try:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                except ValueError:
                    raise InputError(f"{path}: cannot read '{line.strip()}' in pin {pin.group(1)}")
                pins.append((pin.group(1), x0, y0, x1, y1))
    return (float(size.group(1)), float(size.group(2))), pins


def place(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("N", "R0"):
        xs, ys = (x0, x1), (y0, y1)
    elif orient in ("FN", "MY"):
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient in ("FS", "MX"):
        xs, ys = (x0, x1), (height - y1, height - y0)
    elif orient in ("S", "R180"):
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    else:
        raise InputError(f"orientation {orient} of a slice is not handled")
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


# TOP DEF
def read_top(path):
    text = open(need(path)).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS")
    dbu = float(units.group(1))
    slices = [(match.group(1), (int(match.group(2)) / dbu, int(match.group(3)) / dbu), match.group(4))
              for match in re.finditer(r"^\s*-\s+(\S+)\s+srch_slice\s+\+\s+(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                       text, re.M)]
    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if not body:
            raise InputError(f"{path}: no {section} section")
        for entry in body.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            for part in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", entry)[1:]:
                shapes.extend((head.group(1), *box) for box in layer_boxes(part, dbu, path))
    return slices, shapes


def layer_boxes(part, dbu, path):
    words = part.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != LAYER:
        return []
    half = int(words[1]) / 2 / dbu if words[1].isdigit() else 0.0
    corners, boxes, index = [], [], 1 if not words[1].isdigit() else 2
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = corners[-1] if corners else (0.0, 0.0)
            try:
                x = last[0] if values[0] == "*" else int(values[0]) / dbu
                y = last[1] if values[1] == "*" else int(values[1]) / dbu
            except (ValueError, IndexError):
                raise InputError(f"{path}: cannot read '{part.strip()[:60]}'")
            corners.append((x, y))
            index = close + 1
        elif words[index] == "RECT":
            close = words.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) / dbu for value in words[index + 2:close])
            x, y = corners[-1]
            boxes.append((x + dx0, y + dy0, x + dx1, y + dy1))
            index = close + 1
        else:
            index += 1
    for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
        boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="net of the TopMetal1 shape under each tap landing")
    parser.add_argument("--def", dest="def_file", default="build/nanay_srch/final.def")
    parser.add_argument("--lef", default="build/srch_slice/srch_slice.lef")
    parser.add_argument("--taps", default="build/nanay_srch/taps.csv")
    parser.add_argument("--landing", type=float, default=10.0, help="side of the landing square, um")
    args = parser.parse_args()

    size, pins = read_macro_pins(args.lef, "srch_slice")
    if not any(pin[0] == "VDD" for pin in pins) or not any(pin[0] == "VSS" for pin in pins):
        raise InputError(f"{args.lef}: srch_slice has no VDD and VSS pins on {LAYER}")
    slices, shapes = read_top(args.def_file)
    if len(slices) != 4:
        raise InputError(f"{args.def_file}: {len(slices)} srch_slice instances, expected four")
    sources = [(net, *box, "top") for net, *box in shapes]
    for name, origin, orient in slices:
        for net, *box in pins:
            sources.append((net, *place(box, origin, orient, size), f"{name} {orient}"))

    with open(need(args.taps)) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["tap", "net", "layer", "x_um", "y_um"]:
            raise InputError(f"{args.taps}: unexpected header {reader.fieldnames}")
        taps = list(reader)
    if len(taps) != 10:
        raise InputError(f"{args.taps}: {len(taps)} taps, expected ten")

    half = args.landing / 2
    failures = []
    print(f"{'tap':>3} {'net':<4} {'x_um':>9} {'y_um':>8} {'found':<10} {'offset_um':>9} {'from':<24}")
    for count, tap in enumerate(taps, 2):
        try:
            x, y = float(tap["x_um"]), float(tap["y_um"])
        except ValueError:
            raise InputError(f"{args.taps}:{count}: cannot read the location")
        if tap["layer"] != LAYER:
            failures.append(f"tap {tap['tap']} {tap['net']} lands on {tap['layer']}, not {LAYER}")
        under = [source for source in sources
                 if source[1] < x + half and source[3] > x - half and source[2] < y + half and source[4] > y - half]
        nets = sorted({source[0] for source in under})
        centre = [source for source in under if source[0] == tap["net"] and source[1] <= x <= source[3] and source[2] <= y <= source[4]]
        offset = min((x - (source[1] + source[3]) / 2 for source in centre), key=abs) if centre else None
        origins = sorted({source[5] for source in under})
        print(f"{tap['tap']:>3} {tap['net']:<4} {x:>9.3f} {y:>8.3f} {','.join(nets) or '-':<10} "
              f"{'-' if offset is None else f'{offset:+.3f}':>9} {'; '.join(origins) or '-':<24}")
        if nets != [tap["net"]]:
            failures.append(f"tap {tap['tap']} {tap['net']} at ({x}, {y}): the landing meets {nets or 'nothing'}")
        elif offset is None:
            failures.append(f"tap {tap['tap']} {tap['net']} at ({x}, {y}): no {tap['net']} shape under the landing point")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_taps: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"check_taps: FAIL: {error}")
        sys.exit(2)
