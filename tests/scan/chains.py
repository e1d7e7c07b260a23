#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = {"A": ("X", "Y")}  # buffers, delay cells and inverters
SCAN_INPUT = "SCD"
SCAN_OUTPUT = "Q"
SPARE = "spare_"  # spare flops stay off the chains until a fix uses one
GATES = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")
EXTRA = 64  # pattern bits beyond the longest chain


class NetlistError(Exception):
    pass


# LIBERTY
def strip_cells(source, target, names):
    """Copy of a Liberty file without the named cells, whose latches the reader cannot take."""
    text = open(source).read()
    for name in names:
        start = re.search(rf"\n\s*cell\s*\(\s*\"?{name}\"?\s*\)\s*{{", text)
        if not start:
            raise NetlistError(f"{source}: no cell {name}")
        depth, index = 0, start.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        text = text[:start.start()] + text[index + 1:]
    open(target, "w").write(text)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (direction, msb, lsb, name)
        self.instances = []  # (cell, name, {pin: net})
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(clean(match.group(1)))
            for statement in match.group(3).split(";"):
                statement = " ".join(statement.split())
                if not statement:
                    continue
                declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
                if declaration:
                    if declaration.group(1) != "wire":
                        for name in declaration.group(4).split(","):
                            msb = declaration.group(2)
                            module.ports.append((declaration.group(1), int(msb) if msb else None,
                                                 int(declaration.group(3)) if msb else None, clean(name)))
                    continue
                assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
                if assign:
                    module.alias[clean(assign.group(1))] = clean(assign.group(2))
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not instance:
                    raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
                pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", instance.group(3))}
                module.instances.append((clean(instance.group(1)), clean(instance.group(2)), pins))
            modules[module.name] = module
    for module in modules.values():
        module.instances = [(cell, name, expand(modules, cell, pins)) for cell, name, pins in module.instances]
    return modules


def expand(modules, cell, pins):
    """Bus pins of a block become one entry a bit, so that pin names read like scan_in[2]."""
    widths = {port[3]: (port[1], port[2]) for port in modules[cell].ports} if cell in modules else {}
    bits = {}
    for pin, value in pins.items():
        msb, lsb = widths.get(pin, (None, None))
        if cell not in modules:
            bits[pin] = value if value.startswith("{") else clean(value)
        elif value.startswith("{"):
            parts = [clean(part) for part in value.strip("{}").split(",")]
            if msb is None or len(parts) != abs(msb - lsb) + 1:
                raise NetlistError(f"{cell} pin {pin}: {len(parts)} bits do not match its width")
            for offset, part in enumerate(parts):
                bits[f"{pin}[{msb - offset if msb >= lsb else msb + offset}]"] = part
        elif msb is not None:
            net = clean(value)
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{pin}[{bit}]"] = f"{net}[{bit}]"
        else:
            bits[pin] = clean(value)
    return bits


def loads_by_net(module):
    loads = defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            loads[module.net(net)].append((cell, name, pin, pins))
    return loads


def trace(modules, top, index, cache):
    """Registers and inversion of chain INDEX from scan_in[index] to scan_out[index] of module TOP."""
    key = (top, index)
    if key in cache:
        return cache[key]
    module = modules.get(top)
    if module is None:
        raise NetlistError(f"no module {top} in the netlists")
    loads = loads_by_net(module)
    end = module.net(f"scan_out[{index}]")
    net, length, inverted, steps = module.net(f"scan_in[{index}]"), 0, 0, 0
    while net != end:
        steps += 1
        if steps > 1_000_000:
            raise NetlistError(f"{top} chain {index} does not end")
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, parity = frontier.pop()
            if current == end:
                found.append(("end", None, parity))
                continue
            for cell, name, pin, pins in loads[current]:
                if cell in modules and pin.startswith("scan_in["):
                    found.append(("block", (cell, name, int(pin[8:-1]), pins), parity))
                elif pin == SCAN_INPUT and not name.startswith(SPARE):
                    found.append(("register", (cell, name, pins), parity))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate|dlygate4sd\d)_?\w*$", cell):
                    output = next((pins[out] for out in PASS_THROUGH["A"] if out in pins), None)
                    following = module.net(output) if output else None
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append((following, parity ^ cell.startswith("sg13g2_inv")))
        if len(found) != 1:
            raise NetlistError(f"{top} chain {index}: net {net} leads to {len(found)} scan inputs or ends, not one")
        kind, item, parity = found[0]
        inverted ^= parity
        if kind == "end":
            break
        if kind == "register":
            cell, name, pins = item
            if SCAN_OUTPUT not in pins:
                raise NetlistError(f"{top} chain {index}: register {name} ({cell}) has no {SCAN_OUTPUT}")
            length += 1
            net = module.net(pins[SCAN_OUTPUT])
        else:
            cell, name, inner, pins = item
            inner_length, inner_inverted = trace(modules, cell, inner, cache)
            length += inner_length
            inverted ^= inner_inverted
            net = module.net(pins[f"scan_out[{inner}]"])
    cache[key] = (length, inverted)
    return cache[key]


# TESTBENCH
def testbench(module, chains, clocks):
    count = len(chains)
    bits = max(length for length, _ in chains) + EXTRA
    lines = ["module scan_tb;", ""]
    inputs = [port for port in module.ports if port[0] == "input"]
    outputs = [port for port in module.ports if port[0] != "input"]
    for direction, msb, lsb, name in module.ports:
        kind = "logic"
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {kind} {width}{name};")
    lines.append(f"  int unsigned length [{count}] = '{{{', '.join(str(length) for length, _ in chains)}}};")
    lines.append(f"  bit inverted [{count}] = '{{{', '.join(str(flag) for _, flag in chains)}}};")
    lines.append(f"  bit pattern [{count}][{bits}];")
    lines.append(f"  int unsigned errors [{count}];")
    lines.append(f"  int unsigned compared [{count}];")
    lines.append("  int unsigned failed;")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, _, name in module.ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // CONTROLS")
    lines.append("  initial begin")
    for direction, msb, lsb, name in inputs:
        value = "1'b1" if name in ("test_mode", "scan_en", "rst_n", "ring_rst_n", "trst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    lines.append("")
    lines.append("  // SHIFT")
    lines.append("  initial begin")
    lines.append("    for (int chain = 0; chain < $size(pattern); chain++)")
    lines.append("      for (int bit_index = 0; bit_index < $size(pattern, 2); bit_index++)")
    lines.append("        pattern[chain][bit_index] = 1'($urandom(32'(chain * 7919 + bit_index + 1)) >> 7);")
    lines.append("    #1;")
    lines.append(f"    for (int cycle = 0; cycle < {bits}; cycle++) begin")
    lines.append("      for (int chain = 0; chain < $size(pattern); chain++) begin")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          compared[chain]++;")
    lines.append("          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) errors[chain]++;")
    lines.append("        end")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      end")
    lines.append("      #4;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #1;")
    lines.append("    end")
    lines.append('    $display("chain  length  inverted  compared  errors");')
    lines.append("    failed = 0;")
    lines.append("    for (int chain = 0; chain < $size(pattern); chain++) begin")
    lines.append('      $display("%5d  %6d  %8d  %8d  %6d", chain, length[chain], inverted[chain], compared[chain], errors[chain]);')
    lines.append("      if (errors[chain] != 0 || compared[chain] < 64) failed++;")
    lines.append("    end")
    lines.append('    if (failed != 0) $fatal(1, "scan: FAIL, %0d chains", failed);')
    lines.append('    $display("scan: PASS");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    liberty = sub.add_parser("liberty")
    liberty.add_argument("source")
    liberty.add_argument("target")
    bench = sub.add_parser("bench")
    bench.add_argument("top")
    bench.add_argument("output")
    bench.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    if args.command == "liberty":
        strip_cells(args.source, args.target, GATES)
        return 0
    modules = read_netlists(args.netlists)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {args.netlists}")
    module = modules[args.top]
    scan_ports = {port[3]: port for port in module.ports}
    if "scan_in" not in scan_ports or "scan_out" not in scan_ports:
        raise NetlistError(f"{args.top} has no scan_in and scan_out ports")
    count = scan_ports["scan_in"][1] + 1
    cache = {}
    chains = [trace(modules, args.top, index, cache) for index in range(count)]
    for index, (length, inverted) in enumerate(chains):
        print(f"chain {index}: {length} registers{', inverted' if inverted else ''}")
        if length == 0:
            raise NetlistError(f"chain {index} holds no register")
    spares = sum(1 for netlist in modules.values() for cell, name, pins in netlist.instances
                 if name.startswith(SPARE) and SCAN_INPUT in pins)
    print(f"{spares} spare flops ({SPARE}*) in the netlists, outside the chains")
    clocks = [port[3] for port in module.ports if port[3] in ("clk", "ring_clk")]
    open(args.output, "w").write(testbench(module, chains, clocks))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan: FAIL: {error}")
        sys.exit(2)
