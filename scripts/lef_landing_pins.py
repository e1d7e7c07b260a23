#!/usr/bin/env python3
"""Adds a supply pin at each tap landing to the block's abstract and cuts its TopMetal1 obstruction back around it."""
import argparse
import csv
import os
import re
import sys

from check_taps import InputError, need, read_top

LAYER = "TopMetal1"
SUPPLIES = {"VDD", "VSS"}


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def subtract(box, hole):
    """The pieces of box outside hole: full-height columns west and east, then the parts below and above."""
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    pieces = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (hx0, y0, hx1, hy0), (hx0, hy1, hx1, y1)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_line(box, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;"


# TECHNOLOGY
def layer_spacing(path):
    text = open(need(path)).read()
    body = re.search(rf"^LAYER\s+{LAYER}\s*$(.*?)^END\s+{LAYER}\s*$", text, re.S | re.M)
    spacing = body and re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
    if not spacing:
        raise InputError(f"{path}: no SPACING for {LAYER}")
    return float(spacing.group(1))


# TAP LANDINGS
def read_taps(path):
    with open(need(path)) as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["tap", "net", "layer", "x_um", "y_um"]:
            raise InputError(f"{path}: unexpected header {reader.fieldnames}")
        taps = list(reader)
    if len(taps) != 10:
        raise InputError(f"{path}: {len(taps)} taps, expected ten")
    for count, tap in enumerate(taps, 2):
        if tap["net"] not in SUPPLIES or tap["layer"] != LAYER:
            raise InputError(f"{path}:{count}: tap on {tap['net']} {tap['layer']}, expected VDD or VSS on {LAYER}")
        try:
            tap["x"], tap["y"] = float(tap["x_um"]), float(tap["y_um"])
        except ValueError:
            raise InputError(f"{path}:{count}: cannot read the location")
    return taps


def landing_pins(taps, shapes, landing, spacing):
    """The pin box and the obstruction window of each landing, on the strap under it."""
    half = landing / 2
    rows = []
    for tap in taps:
        x, y = tap["x"], tap["y"]
        straps = [box for net, *box in shapes if net == tap["net"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                  and box[3] - box[1] >= landing]
        if not straps:
            raise InputError(f"tap {tap['tap']} {tap['net']} at ({x}, {y}): no {tap['net']} strap on {LAYER} under the landing")
        strap = max(straps, key=lambda box: box[3] - box[1])
        pin = (strap[0], max(strap[1], y - half), strap[2], min(strap[3], y + half))
        window = grow(pin, spacing)
        # The window must expose nothing but the strap, so that a grid tool sees no foreign shape there.
        foreign = sorted({net for net, *box in shapes if net != tap["net"] and overlaps(box, window)})
        if foreign:
            raise InputError(f"tap {tap['tap']} {tap['net']} at ({x}, {y}): {', '.join(foreign[:5])} within "
                             f"{spacing} um of the landing pin")
        rows.append((tap, pin, window))
    return rows


# ABSTRACT
def macro_span(lines, macro):
    start = next((index for index, line in enumerate(lines) if line.split() == ["MACRO", macro]), None)
    if start is None:
        raise InputError(f"no MACRO {macro}")
    end = next((index for index in range(start, len(lines)) if lines[index].split() == ["END", macro]), None)
    if end is None:
        raise InputError(f"MACRO {macro} has no END")
    return start, end


def pin_rects(lines, start, end, pin):
    """Line index of the pin's last port END, and its rects on the layer."""
    head = next((index for index in range(start, end) if lines[index].split() == ["PIN", pin]), None)
    if head is None:
        raise InputError(f"no PIN {pin}")
    tail = next((index for index in range(head, end) if lines[index].split() == ["END", pin]), None)
    if tail is None:
        raise InputError(f"PIN {pin} has no END")
    rects, layer, port_end = [], None, None
    for index in range(head, tail):
        words = lines[index].replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == LAYER:
            rects.append(tuple(float(value) for value in words[1:5]))
        elif words == ["END"]:
            port_end = index
    if port_end is None:
        raise InputError(f"PIN {pin} has no PORT")
    return port_end, rects


def obstruction(lines, start, end):
    """Line indices of the obstruction's rects on the layer."""
    head = next((index for index in range(start, end) if lines[index].split() == ["OBS"]), None)
    if head is None:
        raise InputError("no OBS")
    found, layer = [], None
    for index in range(head + 1, end):
        words = lines[index].replace(";", " ").split()
        if words == ["END"]:
            break
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == LAYER:
            found.append(index)
    if not found:
        raise InputError(f"OBS has no {LAYER} rect")
    return found


def edit_lef(text, macro, rows):
    lines = text.split("\n")
    start, end = macro_span(lines, macro)
    added = {net: [] for net in SUPPLIES}
    results = []
    for tap, pin, window in rows:
        _, rects = pin_rects(lines, start, end, tap["net"])
        present = any(covers(rect, pin) for rect in rects + added[tap["net"]])
        if not present:
            added[tap["net"]].append(pin)
        results.append((tap, pin, "on a pin" if present else "added"))

    # Obstruction first, since the pins below it keep their line numbers.
    indices = obstruction(lines, start, end)
    indent = re.match(r"\s*", lines[indices[0]]).group(0)
    boxes = [tuple(float(value) for value in lines[index].replace(";", " ").split()[1:5]) for index in indices]
    for _, _, window in rows:
        boxes = [piece for box in boxes for piece in subtract(box, window)]
    lines[indices[0]:indices[-1] + 1] = [rect_line(box, indent) for box in sorted(boxes, key=lambda box: (box[0], box[1]))]

    for net in sorted(SUPPLIES, key=lambda name: -pin_rects(lines, start, end, name)[0]):
        if not added[net]:
            continue
        port_end, _ = pin_rects(lines, start, end, net)
        indent = re.match(r"\s*", lines[port_end]).group(0)
        lines[port_end:port_end] = [f"{indent}  LAYER {LAYER} ;"] + [rect_line(box, indent + "    ") for box in added[net]]
    return "\n".join(lines), results, len(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract as the view session wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top of the same stage")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing on the landing layer")
    parser.add_argument("--out", required=True, help="may be the input")
    parser.add_argument("--macro", default="nanay_srch")
    parser.add_argument("--landing", type=float, default=10.0, help="length of the pin along its strap, um")
    args = parser.parse_args()

    spacing = layer_spacing(args.tech)
    taps = read_taps(args.taps)
    _, shapes = read_top(args.def_file)
    rows = landing_pins(taps, shapes, args.landing, spacing)
    text, results, pieces = edit_lef(open(need(args.lef)).read(), args.macro, rows)

    temporary = args.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, args.out)

    print(f"{'tap':>3} {'net':<4} {'x_um':>9} {'y_um':>8}  {'pin on ' + LAYER:<38} shape")
    for tap, pin, state in results:
        print(f"{tap['tap']:>3} {tap['net']:<4} {tap['x']:>9.3f} {tap['y']:>8.3f}  "
              f"{' '.join(number(value) for value in pin):<38} {state}")
    print(f"lef_landing_pins: {sum(state == 'added' for _, _, state in results)} pins added, "
          f"{LAYER} obstruction in {pieces} rects, cut back {spacing} um around each landing, in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"lef_landing_pins: FAIL: {error}")
        sys.exit(2)
