#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

PASS_THROUGH = {"A": ("X", "Y")}  # buffers, delay cells and inverters
SCAN_INPUT = "SCD"
SCAN_OUTPUT = "Q"
GATES = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")
TEST_ENABLE = "SCE"  # a clock gate without it stays closed in shift
OUTPUTS = ("Q", "Q_N")
CONDITIONS = ("any", "unloaded")  # unloaded: the flop's outputs drive nothing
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


def sequential_cells(path):
    """{cell: flop, latch or gate} for the cells of a Liberty file that hold state."""
    text = open(path).read()
    heads = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    if not heads:
        raise NetlistError(f"{path}: no cell")
    kinds = {}
    for number, (start, name) in enumerate(heads):
        body = text[start:heads[number + 1][0] if number + 1 < len(heads) else len(text)]
        if re.search(r"clock_gating_integrated_cell", body):
            kinds[name] = "gate"
        elif re.search(r"\n\s*(ff|ff_bank)\s*\(", body):
            kinds[name] = "flop"
        elif re.search(r"\n\s*(latch|latch_bank)\s*\(", body):
            kinds[name] = "latch"
    if not any(kind == "flop" for kind in kinds.values()):
        raise NetlistError(f"{path}: no flip-flop cell")
    return kinds


def outside_list(path):
    """[(pattern, condition, reason)] of the flops that may stay outside the chains."""
    if not os.path.isfile(path):
        raise NetlistError(f"missing list {path}")
    entries = []
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 2)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or words[1] not in CONDITIONS:
            raise NetlistError(f"{path}:{number}: not 'PATTERN {'|'.join(CONDITIONS)} REASON'")
        entries.append((words[0], words[1], words[2].strip()))
    return entries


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
    """Register paths and inversion of chain INDEX from scan_in[index] to scan_out[index] of module TOP."""
    key = (top, index)
    if key in cache:
        return cache[key]
    module = modules.get(top)
    if module is None:
        raise NetlistError(f"no module {top} in the netlists")
    loads = loads_by_net(module)
    end = module.net(f"scan_out[{index}]")
    net, registers, inverted, steps = module.net(f"scan_in[{index}]"), [], 0, 0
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
                elif pin == SCAN_INPUT:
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
            registers.append(name)
            net = module.net(pins[SCAN_OUTPUT])
        else:
            cell, name, inner, pins = item
            inner_registers, inner_inverted = trace(modules, cell, inner, cache)
            registers.extend(f"{name}/{path}" for path in inner_registers)
            inverted ^= inner_inverted
            net = module.net(pins[f"scan_out[{inner}]"])
    cache[key] = (registers, inverted)
    return cache[key]


# EVERY FLOP
def unloaded(module, loads, name, pins):
    """True when no output of instance NAME drives a pin or a port."""
    ports = {port[3] for port in module.ports if port[0] != "input"}
    for pin in OUTPUTS:
        if pin not in pins:
            continue
        net = module.net(pins[pin])
        if net.split("[")[0] in ports or any(load[1] != name for load in loads.get(net, [])):
            return False
        if any(module.net(alias) == net and alias.split("[")[0] in ports for alias in module.alias):
            return False
    return True


def census(modules, top, kinds, prefix=""):
    """(path, cell, kind, has a test enable, unloaded) of every flop, latch and clock gate below TOP."""
    module = modules[top]
    loads = loads_by_net(module)
    found = []
    for cell, name, pins in module.instances:
        if cell in modules:
            found.extend(census(modules, cell, kinds, f"{prefix}{name}/"))
        elif cell in kinds:
            found.append((prefix + name, cell, kinds[cell], TEST_ENABLE in pins, unloaded(module, loads, name, pins)))
        elif SCAN_INPUT in pins and cell.startswith("sg13g2_"):
            raise NetlistError(f"{prefix}{name}: {cell} has a {SCAN_INPUT} pin but is no flop of the Liberty")
    return found


def judge(top, found, chained, entries, named):
    """Prints the counts, writes every flop and latch outside the chains to NAMED, and returns the failures."""
    flops = [item for item in found if item[2] == "flop"]
    latches = [item for item in found if item[2] == "latch"]
    gates = [item for item in found if item[2] == "gate"]
    unknown = chained - {item[0] for item in flops}
    if unknown:
        raise NetlistError(f"{len(unknown)} chain registers are no flops of the Liberty, such as {sorted(unknown)[0]}")
    outside = [item for item in flops if item[0] not in chained]
    print(f"{top}: {len(flops)} flops, {len(flops) - len(outside)} in the chains and {len(outside)} outside; "
          f"{len(latches)} latches; {len(gates)} clock gates")

    # A latch cannot shift, so it is judged like a flop outside the chains. A clock gate's latch
    # holds only its enable, which the test enable forces open in shift, so gates are not counted.
    failures = []
    for path, cell, _, tested, _ in gates:
        if not tested:
            failures.append(f"{top}: clock gate {path} ({cell}) has no test enable")
    used = {pattern: 0 for pattern, _, _ in entries}
    unlisted = 0
    with open(named, "w") as stream:
        for path, cell, kind, _, idle in sorted(outside + latches):
            pattern = next((pattern for pattern, condition, _ in entries if fnmatch.fnmatchcase(path, pattern)
                            and (condition == "any" or idle)), None)
            stream.write(f"{path} {cell} {kind} {'unloaded' if idle else 'loaded'} {pattern or 'NOT-LISTED'}\n")
            if pattern:
                used[pattern] += 1
            else:
                unlisted += 1
                failures.append(f"{top}: {path} ({cell}{', output unloaded' if idle else ''}) is outside the "
                                "chains and not listed")
    for pattern, condition, reason in entries:
        print(f"listed outside the chains: {used[pattern]:4d} {pattern} ({condition}): {reason}")
    print(f"not listed: {unlisted}; every flop and latch outside the chains is named in {named}")
    return failures


# TESTBENCH
def testbench(module, chains, clocks):
    count = len(chains)
    bits = max(len(registers) for registers, _ in chains) + EXTRA
    lines = ["module scan_tb;", ""]
    inputs = [port for port in module.ports if port[0] == "input"]
    outputs = [port for port in module.ports if port[0] != "input"]
    for direction, msb, lsb, name in module.ports:
        kind = "logic"
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {kind} {width}{name};")
    lines.append(f"  int unsigned length [{count}] = '{{{', '.join(str(len(registers)) for registers, _ in chains)}}};")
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
    bench.add_argument("--liberty", required=True, help="the cell library, whose flops and latches are counted")
    bench.add_argument("--outside", required=True, help="patterns and reasons of the flops outside the chains")
    bench.add_argument("--named", required=True, help="file that gets every flop outside the chains")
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
    for index, (registers, inverted) in enumerate(chains):
        print(f"chain {index}: {len(registers)} registers{', inverted' if inverted else ''}")
        if not registers:
            raise NetlistError(f"chain {index} holds no register")
    chained = [path for registers, _ in chains for path in registers]
    if len(set(chained)) != len(chained):
        raise NetlistError("a register lies on two chains or twice on one")
    entries = outside_list(args.outside)
    found = census(modules, args.top, sequential_cells(args.liberty))
    failures = judge(args.top, found, set(chained), entries, args.named)
    clocks = [port[3] for port in module.ports if port[3] in ("clk", "ring_clk")]
    open(args.output, "w").write(testbench(module, chains, clocks))
    for failure in failures:
        print(f"scan: FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan: FAIL: {error}")
        sys.exit(2)
