#!/usr/bin/env python3
import argparse
import csv
import re
import sys


class EditError(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise EditError(f"{where}: '{old.strip()[:70]}' found {count} times, not once")
    return text.replace(old, new)


# DEF
def move(args):
    text = open(args.source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(rf"^(\s*-\s+{re.escape(args.name)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\S+)",
                         re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise EditError(f"{args.source}: component {args.name} found {len(found)} times, not once")

    def shifted(match):
        x = int(match.group(2)) + round(args.dx * units)
        y = int(match.group(3)) + round(args.dy * units)
        orientation = args.orient or match.group(5)
        return f"{match.group(1)}{x} {y}{match.group(4)}{orientation}"

    open(args.target, "w").write(pattern.sub(shifted, text))


def drop_spares(args):
    """Removes every spare cell of one kind, and its pins from the nets."""
    text = open(args.source).read()
    name = rf"spare_\d+_{re.escape(args.kind)}"
    component = re.compile(rf"^\s*-\s+{name}\s+[^;]*;\n", re.M)
    removed = len(component.findall(text))
    if removed == 0:
        raise EditError(f"{args.source}: no spare of kind {args.kind}")
    text = component.sub("", text)
    text = re.sub(rf"\(\s*{name}\s+\S+\s*\)\s*", "", text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - removed) + text[count.end(1):]
    open(args.target, "w").write(text)


def use_spares(args):
    """Puts the output of every spare cell of one kind on a new net, as a fix would."""
    text = open(args.source).read()
    names = re.findall(rf"^\s*-\s+(spare_\d+_{re.escape(args.kind)})\s", text, re.M)
    if not names:
        raise EditError(f"{args.source}: no spare of kind {args.kind}")
    pins = " ".join(f"( {name} {args.pin} )" for name in names)
    end = re.search(r"^END NETS", text, re.M)
    text = text[:end.start()] + f"    - used_{args.kind} {pins} + USE SIGNAL ;\n" + text[end.start():]
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    open(args.target, "w").write(text)


# TAP TABLE
def tap(args):
    with open(args.source) as stream:
        reader = csv.DictReader(stream)
        fields, rows = reader.fieldnames, list(reader)
    chosen = [row for row in rows if row["tap"] == args.tap and row["net"] == args.net]
    if len(chosen) != 1:
        raise EditError(f"{args.source}: tap {args.tap} {args.net} found {len(chosen)} times")
    chosen[0]["x_um"] = args.x
    with open(args.target, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# SOLVER OUTPUT
def drop(args):
    """Scales every instance's drop from the supply, so that VDD sags and VSS rises."""
    rows = 0
    with open(args.source) as source, open(args.target, "w", newline="") as target:
        reader, writer = csv.reader(source), csv.writer(target, lineterminator="\n")
        writer.writerow(next(reader))
        for row in reader:
            volts = float(row[5])
            if args.net == "VDD":
                row[5] = f"{args.supply - args.factor * (args.supply - volts):.9g}"
            else:
                row[5] = f"{args.factor * volts:.9g}"
            writer.writerow(row)
            rows += 1
    if rows == 0:
        raise EditError(f"{args.source}: no rows")


def current(args):
    rows = 0
    with open(args.source) as source, open(args.target, "w", newline="") as target:
        reader, writer = csv.reader(source), csv.writer(target, lineterminator="\n")
        writer.writerow(next(reader))
        for row in reader:
            row[6] = f"{args.factor * float(row[6]):.9g}"
            writer.writerow(row)
            rows += 1
    if rows == 0:
        raise EditError(f"{args.source}: no rows")


def column(args):
    """Drops one named column from every line."""
    rows = 0
    with open(args.source) as source, open(args.target, "w", newline="") as target:
        reader, writer = csv.reader(source), csv.writer(target, lineterminator="\n")
        header = next(reader)
        if header.count(args.name) != 1:
            raise EditError(f"{args.source}: column '{args.name}' found {header.count(args.name)} times, not once")
        index = header.index(args.name)
        writer.writerow(header[:index] + header[index + 1:])
        for row in reader:
            writer.writerow(row[:index] + row[index + 1:])
            rows += 1
    if rows == 0:
        raise EditError(f"{args.source}: no rows")


# TEXT
def text_edit(args):
    text = open(args.source).read()
    old = args.old.encode().decode("unicode_escape")
    new = args.new.encode().decode("unicode_escape")
    open(args.target, "w").write(replace_once(text, old, new, args.source))


# NETLIST
def pin(args):
    """Ties one pin of one instance to another net."""
    text = open(args.source).read()
    head = re.compile(rf"^\s*\S+\s+{re.escape(args.instance)}\s*\(", re.M)
    starts = [match.end() for match in head.finditer(text)]
    if len(starts) != 1:
        raise EditError(f"{args.source}: instance {args.instance} found {len(starts)} times, not once")
    end = text.index(");", starts[0])
    body = text[starts[0]:end]
    connection = re.compile(rf"\.{re.escape(args.pin)}\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
    if len(connection.findall(body)) != 1:
        raise EditError(f"{args.source}: {args.instance} has no single pin {args.pin}")
    body = connection.sub(lambda match: f".{args.pin}({args.net})", body)
    open(args.target, "w").write(text[:starts[0]] + body + text[end:])


# HAND-OFF VIEWS
def swap_pins(args):
    """Swaps the places of two DEF pins."""
    text = open(args.source).read()
    places = {}
    for name in (args.first, args.second):
        pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+\+\s+NET\b[^;]*?\+\s+(?:PLACED|FIXED)\s*)(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)",
                             re.M | re.S)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            raise EditError(f"{args.source}: pin {name} found {len(found)} times, not once")
        places[name] = found[0]
    first, second = places[args.first], places[args.second]
    edits = sorted([(first.span(2), second.group(2)), (second.span(2), first.group(2))], reverse=True)
    for (start, end), place in edits:
        text = text[:start] + place + text[end:]
    open(args.target, "w").write(text)


def lef_pin(args):
    """Drops one PIN block from a LEF macro."""
    lines = open(args.source).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", args.pin]]
    if len(starts) != 1:
        raise EditError(f"{args.source}: PIN {args.pin} found {len(starts)} times, not once")
    end = next((index for index in range(starts[0], len(lines)) if lines[index].split() == ["END", args.pin]), None)
    if end is None:
        raise EditError(f"{args.source}: PIN {args.pin} has no END")
    open(args.target, "w").write("\n".join(lines[:starts[0]] + lines[end + 1:]))


def lef_rect(args):
    """Drops the rect of one LEF pin that holds a point on a layer."""
    lines = open(args.source).read().split("\n")
    starts = [index for index, line in enumerate(lines) if line.split() == ["PIN", args.pin]]
    if len(starts) != 1:
        raise EditError(f"{args.source}: PIN {args.pin} found {len(starts)} times, not once")
    layer, found = None, []
    for index in range(starts[0], len(lines)):
        words = lines[index].replace(";", " ").split()
        if words == ["END", args.pin]:
            break
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == args.layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if x0 <= args.x <= x1 and y0 <= args.y <= y1:
                found.append(index)
    if len(found) != 1:
        raise EditError(f"{args.source}: {len(found)} rects of {args.pin} on {args.layer} hold ({args.x}, {args.y})")
    open(args.target, "w").write("\n".join(lines[:found[0]] + lines[found[0] + 1:]))


def sdc_delay(args):
    """Adds to the value of one port's input or output delay, written one port a line."""
    lines = open(args.source).read().split("\n")
    pattern = re.compile(rf"^(set_(?:input|output)_delay) (-?[\d.]+) (.*-{args.side} .*\[get_ports \{{{re.escape(args.port)}\}}\])$")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        raise EditError(f"{args.source}: {len(found)} -{args.side} delays on {args.port}, not one")
    command, value, rest = pattern.match(lines[found[0]]).groups()
    lines[found[0]] = f"{command} {float(value) + args.delta:.6f} {rest}"
    open(args.target, "w").write("\n".join(lines))


def lib_arc(args):
    """Drops every timing group of one type from one pin of a Liberty file."""
    text = open(args.source).read()
    head = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text, re.M)
    if not head:
        raise EditError(f"{args.source}: no pin {args.pin}")
    depth, index = 1, head.end()
    while depth:
        if index >= len(text):
            raise EditError(f"{args.source}: pin {args.pin} has no closing brace")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    body = text[head.end():index]
    kept, removed, position = [], 0, 0
    for group in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M):
        if group.start() < position:
            continue
        depth, end = 1, group.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            end += 1
        if re.search(rf"timing_type\s*:\s*{re.escape(args.timing_type)}\s*;", body[group.end():end]):
            kept.append(body[position:group.start()])
            removed += 1
        else:
            kept.append(body[position:end])
        position = end
    kept.append(body[position:])
    if removed == 0:
        raise EditError(f"{args.source}: pin {args.pin} has no {args.timing_type} arc")
    open(args.target, "w").write(text[:head.end()] + "".join(kept) + text[index:])


def main():
    parser = argparse.ArgumentParser(description="copies of good inputs with one fault each")
    sub = parser.add_subparsers(dest="command", required=True)

    command = sub.add_parser("move", help="move a DEF component, and set its orientation")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("name")
    command.add_argument("--dx", type=float, default=0.0, help="um")
    command.add_argument("--dy", type=float, default=0.0, help="um")
    command.add_argument("--orient")
    command.set_defaults(run=move)

    command = sub.add_parser("drop-spares", help="remove every spare cell of one kind from a DEF")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("kind")
    command.set_defaults(run=drop_spares)

    command = sub.add_parser("use-spares", help="drive a new net from every spare cell of one kind in a DEF")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("kind")
    command.add_argument("pin")
    command.set_defaults(run=use_spares)

    command = sub.add_parser("tap", help="move a tap landing along x")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("tap")
    command.add_argument("net")
    command.add_argument("x")
    command.set_defaults(run=tap)

    command = sub.add_parser("drop", help="scale the drop of a NET.voltage.csv")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("net", choices=["VDD", "VSS"])
    command.add_argument("factor", type=float)
    command.add_argument("--supply", type=float, default=1.2)
    command.set_defaults(run=drop)

    command = sub.add_parser("current", help="scale the currents of a NET.current.csv")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("factor", type=float)
    command.set_defaults(run=current)

    command = sub.add_parser("column", help="drop a named column of a CSV file")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("name")
    command.set_defaults(run=column)

    command = sub.add_parser("text", help="replace one exact piece of text (backslash escapes allowed)")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("old")
    command.add_argument("new")
    command.set_defaults(run=text_edit)

    command = sub.add_parser("pin", help="tie a pin of a netlist instance to another net")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("instance")
    command.add_argument("pin")
    command.add_argument("net")
    command.set_defaults(run=pin)

    command = sub.add_parser("swap", help="swap the places of two DEF pins")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=swap_pins)

    command = sub.add_parser("lef-pin", help="drop a pin from a LEF macro")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("pin")
    command.set_defaults(run=lef_pin)

    command = sub.add_parser("lef-rect", help="drop the rect of a LEF pin that holds a point")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("pin")
    command.add_argument("layer")
    command.add_argument("x", type=float)
    command.add_argument("y", type=float)
    command.set_defaults(run=lef_rect)

    command = sub.add_parser("sdc-delay", help="add to one port's delay in a written SDC")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("port")
    command.add_argument("side", choices=["max", "min"])
    command.add_argument("delta", type=float, help="ns")
    command.set_defaults(run=sdc_delay)

    command = sub.add_parser("lib-arc", help="drop the timing groups of one type from a Liberty pin")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("pin")
    command.add_argument("timing_type")
    command.set_defaults(run=lib_arc)

    args = parser.parse_args()
    args.run(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EditError, OSError, ValueError, StopIteration) as error:
        print(f"bad_input: {error}", file=sys.stderr)
        sys.exit(1)
