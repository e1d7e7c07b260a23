#!/usr/bin/env python3
"""Writes a routed netlist with power pins as a SPICE schematic for the kit's LVS deck."""
import argparse
import re
import sys


def fail(message):
    print("netlist_to_spice: FAIL: " + message)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"missing input: {path} ({error.strerror})")


# KIT CELLS
# Subcircuits are taken from the kit's CDL once each. The SRAM files repeat their shared
# cells, which must then be the same text.
def read_cdl(paths):
    pins, bodies, empty = {}, {}, set()
    for path in paths:
        text = read_text(path).replace("\n+", " ")
        pattern = r"^\.subckt\s+(\S+)([^\n]*)\n(.*?)^\.ends\b[^\n]*"
        found = 0
        for match in re.finditer(pattern, text, re.S | re.M | re.I):
            name, header, body = match.groups()
            found += 1
            if name in bodies:
                if " ".join(body.split()) != " ".join(bodies[name][1].split()):
                    fail(f"{path}: subcircuit {name} differs from an earlier file's")
                continue
            pins[name] = header.split()
            bodies[name] = (match.group(0), body)
            if not [line for line in body.splitlines() if line.strip() and not line.startswith("*")]:
                empty.add(name)
        if not found:
            fail(f"{path}: no subcircuits")
    return pins, {name: text for name, (text, _) in bodies.items()}, empty


# Kit pins are named like A_ADDR<7> and VDD!; the netlist calls them A_ADDR[7] and VDD.
def kit_pin(name):
    name = name.rstrip("!")
    match = re.fullmatch(r"(.+)<(\d+)>", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# VERILOG
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield match.group(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bits_of(left, right):
    step = 1 if right >= left else -1
    return list(range(left, right + step, step))


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            fail(f"{self.path}: expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        left = self.number()
        self.take(":")
        right = self.number()
        self.take("]")
        return left, right

    # An expression is a list of net bits, most significant first, each (name, bit or None).
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token or token.isdigit():
            fail(f"{self.path}: constant {token} in module {module.name}; the schematic needs a tie cell")
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            left = self.number()
            if self.peek() == ":":
                self.take(":")
                right = self.number()
                self.take("]")
                return [(name, bit) for bit in bits_of(left, right)]
            self.take("]")
            return [(name, left)]
        if name in module.ranges:
            return [(name, bit) for bit in bits_of(*module.ranges[name])]
        return [(name, None)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.name(self.take()))
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(self.name(token))
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def item(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire"):
            if self.peek() == "wire":
                self.take()
            bits = self.range()
            while True:
                name = self.name(self.take())
                if bits is not None:
                    module.ranges[name] = bits
                if self.take() == ";":
                    return
        if keyword == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                fail(f"{self.path}: assign of {len(right)} bits to {len(left)} in module {module.name}")
            module.assigns += list(zip(left, right))
            return
        cell = self.name(keyword)
        instance = self.name(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name(self.take())
            self.take("(")
            connections[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, instance, connections))


# SPICE
def port_bits(module):
    for port in module.ports:
        if port in module.ranges:
            for bit in bits_of(*module.ranges[port]):
                yield port, bit
        else:
            yield port, None


def bit_name(net):
    name, bit = net
    return name if bit is None else f"{name}[{bit}]"


# Names go out whole where SPICE can take them. A name that would be read as something else
# is replaced by a numbered one, which the comparison does not need for inner nets.
SAFE = re.compile(r"[A-Za-z_][\w.\[\]$/<>:]*")


def write_module(module, pins, modules, stream, leave_out=frozenset()):
    union = {}

    def find(net):
        while union.get(net, net) != net:
            net = union[net]
        return net

    for left, right in module.assigns:
        union[find(left)] = find(right)

    ports = list(port_bits(module))
    port_set = set(ports)
    names, used, counter = {}, set(), [0]

    def spice_name(net):
        net = find(net)
        if net not in names:
            text = bit_name(net)
            if not SAFE.fullmatch(text) or (text in used and net not in port_set):
                counter[0] += 1
                text = f"n_{counter[0]}"
            if text in used:
                fail(f"module {module.name}: two nets would be named {text}")
            names[net] = text
            used.add(text)
        return names[net]

    for port in ports:
        spice_name(port)
    stream.write(f".SUBCKT {module.name} " + " ".join(names[find(port)] for port in ports) + "\n")

    open_pins = 0
    renamed = 0
    for cell, instance, connections in module.instances:
        if cell in leave_out:
            continue
        if cell in modules:
            expected = [(port, bit) for port, bit in port_bits(modules[cell])]
            ranges = modules[cell].ranges
        elif cell in pins:
            expected = [kit_pin(pin) for pin in pins[cell]]
            ranges = {}
            for name, bit in expected:
                if bit is not None:
                    low, high = ranges.get(name, (bit, bit))
                    ranges[name] = (min(low, bit), max(high, bit))
            ranges = {name: (high, low) for name, (low, high) in ranges.items()}
        else:
            fail(f"module {module.name}: cell {cell} of {instance} is in no CDL file or module")

        nets = {}
        for pin, bits in connections.items():
            pin = pin.rstrip("!")
            width = len(bits_of(*ranges[pin])) if pin in ranges else 1
            if bits and len(bits) != width:
                fail(f"{instance}.{pin}: {len(bits)} bits on a pin of {width}")
            if bits:
                order = bits_of(*ranges[pin]) if pin in ranges else [None]
                nets.update({(pin, bit): net for bit, net in zip(order, bits)})
        unknown = set(nets) - set(expected)
        if unknown:
            fail(f"{instance}: {cell} has no pin {bit_name(sorted(unknown, key=str)[0])}")
        terminals = []
        for pin in expected:
            if pin in nets:
                terminals.append(spice_name(nets[pin]))
            else:
                open_pins += 1
                terminals.append(spice_name((f"open_{open_pins}", None)))
        label = instance
        if not SAFE.fullmatch(instance):
            renamed += 1
            label = f"i_{renamed}"
        stream.write(f"X{label} " + " ".join(terminals) + f" {cell}\n")
    stream.write(f".ENDS {module.name}\n\n")
    return open_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cdl", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    # The kit's LVS deck purges subcircuits without devices one pin at a time, which took hours
    # over the fill cells of the top, so they can be left out on both sides.
    parser.add_argument("--leave-out-empty", action="store_true",
                        help="leave out instances of kit cells whose subcircuit holds no device")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    pins, bodies, empty = read_cdl(args.cdl)
    leave_out = empty if args.leave_out_empty else frozenset()
    modules = {}
    for path in args.netlists:
        modules.update(Parser(read_text(path), path).modules())
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(args.netlists)}")

    # Modules below the top go out first, each once.
    order = []

    def visit(name):
        if name in order:
            return
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                visit(cell)
        order.append(name)

    visit(args.top)

    with open(args.out, "w") as stream:
        stream.write(f"* {args.top} schematic from {' '.join(args.netlists)}\n\n")
        for name in sorted(bodies):
            stream.write(bodies[name] + "\n\n")
        for name in order:
            open_pins = write_module(modules[name], pins, modules, stream, leave_out)
            dropped = sum(1 for cell, _, _ in modules[name].instances if cell in leave_out)
            print(f"netlist_to_spice: {name}: {len(modules[name].instances) - dropped} instances "
                  f"({dropped} without devices left out), {open_pins} open pins")
        stream.write(".END\n")
    print(f"netlist_to_spice: wrote {args.out}")


if __name__ == "__main__":
    main()
