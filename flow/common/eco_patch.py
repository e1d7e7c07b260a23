#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import shutil
import subprocess
import sys

# NETLIST READER

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:=]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class PatchError(Exception):
    pass


def database_name(token):
    """Name as the database holds it: an escaped identifier keeps its brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}                 # bit name -> INPUT or OUTPUT
        self.buses = {}                 # declared name -> (msb, lsb)
        self.cells = {}                 # name -> master
        self.pins = {}                  # name -> {pin: net}
        with open(path) as stream:
            text = COMMENT.sub(" ", stream.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        self.index()

    def fail(self, message):
        raise PatchError(f"{self.path}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, value):
        token = self.next()
        if token != value:
            self.fail(f"expected '{value}', found '{token}'")

    def parse(self):
        modules = 0
        while self.peek() is not None:
            token = self.next()
            if token != "module":
                self.fail(f"expected 'module', found '{token}'")
            modules += 1
            if modules > 1:
                self.fail("more than one module: the netlist must be flat")
            self.name = self.next()
            while self.next() != ";":
                pass
            self.parse_body()

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def bits(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_body(self):
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.parse_range()
                while True:
                    name = database_name(self.next())
                    if span is not None:
                        self.buses[name] = span
                    if token in ("input", "output"):
                        for bit in self.bits(name, span):
                            self.ports[bit] = token.upper()
                    elif token == "inout":
                        self.fail(f"inout port {name} is not supported")
                    separator = self.next()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail(f"unexpected '{separator}' in a declaration")
            elif token == "assign":
                self.fail("assign statements are not supported")
            else:
                self.parse_cell(token)

    def parse_expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                separator = self.next()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail(f"unexpected '{separator}' in a concatenation")
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return ["$const" + digit for digit in digits]
        name = database_name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                return self.bits(name, (high, low))
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.buses:
            return self.bits(name, self.buses[name])
        return [name]

    def parse_cell(self, master):
        name = database_name(self.next())
        if master not in self.masters:
            self.fail(f"cell {name}: unknown master {master}")
        self.expect("(")
        pins = {}
        if self.peek() == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = self.next()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.parse_expression()
                self.expect(")")
                if len(bits) == 1 and pin in self.masters[master]:
                    pins[pin] = bits[0]
                elif bits:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                separator = self.next()
                if separator == ")":
                    break
                if separator != ",":
                    self.fail(f"unexpected '{separator}' in cell {name}")
        self.expect(";")
        for pin in pins:
            if pin not in self.masters[master]:
                self.fail(f"cell {name}: {master} has no pin {pin}")
        if name in self.cells:
            self.fail(f"cell {name} appears twice")
        self.cells[name] = master
        self.pins[name] = pins

    def index(self):
        self.driver = {}                # net -> (cell, pin) or (None, port)
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "INPUT":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, pins in self.pins.items():
            directions = self.masters[self.cells[name]]
            for pin, net in pins.items():
                if net.startswith("$const"):
                    continue
                if directions[pin][0] == "OUTPUT":
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif directions[pin][0] == "INPUT":
                    self.loads[net].append((name, pin))


# CELL CLASSES

def base_master(master):
    return re.sub(r"_\d+$", "", master)


def is_register(master):
    return re.match(r"sg13g2_s?dfrbpq?_\d+$", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp_\d+$", master) is not None


def is_macro(master):
    return not master.startswith("sg13g2_")


def is_tie(master):
    return master in ("sg13g2_tiehi", "sg13g2_tielo")


def is_buffer(master):
    return re.match(r"sg13g2_buf_\d+$", master) is not None


def is_inverter(master):
    return re.match(r"sg13g2_inv_\d+$", master) is not None


def is_physical(master):
    return re.match(r"sg13g2_(antennanp|fill_\d+|decap_\d+|filler.*|tap.*)$", master) is not None


REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# CELL FUNCTIONS

def read_functions(path):
    """Output pin functions of the combinational cells in a Liberty file."""
    functions = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!*+^()'&|])")


def parse_function(text):
    """A Liberty function as nested tuples: ('var', pin), ('not', x), ('and'|'or'|'xor', [x, ...])."""
    tokens = EXPRESSION.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise PatchError(f"function {text}: unbalanced parentheses")
            node = value
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position[0] != len(tokens):
        raise PatchError(f"function {text}: unparsed tail")
    return tree


# AND-INVERTER GRAPH
# Nets of both netlists become literals of one graph (node * 2 + complement), so that logic
# that synthesis built the same way, up to pin order, buffers and inverter pairs, is the same
# literal in both.

class Graph:
    def __init__(self, functions):
        self.functions = functions
        self.trees = {}
        self.nodes = [None]             # node 0 is constant 0
        self.table = {}
        self.leaves = {}
        self.width = 1024
        self.mask = (1 << self.width) - 1
        self.values = [0]               # random simulation, one bit a pattern

    def leaf(self, name):
        if name not in self.leaves:
            self.nodes.append(("leaf", name))
            digest = hashlib.sha512(name.encode()).digest()
            self.values.append(int.from_bytes(digest * (self.width // 512), "little") & self.mask)
            self.leaves[name] = 2 * (len(self.nodes) - 1)
        return self.leaves[name]

    def conjoin(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        key = (first, second)
        if key not in self.table:
            self.nodes.append(("and", first, second))
            self.values.append(self.value(first) & self.value(second))
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def value(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def conjoin_all(self, literals):
        literals = sorted(set(literals))
        while len(literals) > 1:
            paired = [self.conjoin(literals[index], literals[index + 1])
                      for index in range(0, len(literals) - 1, 2)]
            if len(literals) % 2:
                paired.append(literals[-1])
            literals = sorted(set(paired))
        return literals[0] if literals else 1

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            if tree[1] not in inputs:
                raise PatchError(f"function pin {tree[1]} is not an input")
            return inputs[tree[1]]
        if kind == "not":
            return self.evaluate(tree[1], inputs) ^ 1
        values = [self.evaluate(term, inputs) for term in tree[1]]
        if kind == "and":
            return self.conjoin_all(values)
        if kind == "or":
            return self.conjoin_all([value ^ 1 for value in values]) ^ 1
        result = values[0]
        for value in values[1:]:
            result = self.conjoin(self.conjoin(result, value ^ 1) ^ 1, self.conjoin(result ^ 1, value) ^ 1) ^ 1
        return result

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise PatchError(f"cell {master} has no function for pin {pin}")
            self.trees[key] = parse_function(text)
        return self.trees[key]


class Hasher:
    """Literal of each net of one netlist in the shared graph."""

    def __init__(self, netlist, graph):
        self.netlist = netlist
        self.graph = graph
        self.memo = {}

    def inputs(self, cell):
        master = self.netlist.cells[cell]
        directions = self.netlist.masters[master]
        pins = self.netlist.pins[cell]
        return [(pin, pins.get(pin)) for pin in sorted(directions)
                if directions[pin][0] == "INPUT" and directions[pin][1] in ("SIGNAL", "CLOCK")]

    def leaf(self, net):
        """The name of a net that the graph takes as an input, else None."""
        if net is None:
            return "OPEN"
        if net.startswith("$const"):
            return "C" + net[-1]
        if net not in self.netlist.driver:
            return "UNDRIVEN:" + net
        cell, pin = self.netlist.driver[net]
        if cell is None:
            return "P:" + pin
        master = self.netlist.cells[cell]
        if is_register(master):
            return f"R:{register_key(cell)}:{pin}"
        if is_clock_gate(master):
            return f"G:{cell}:{pin}"
        if is_macro(master):
            return f"M:{cell}:{pin}"
        if master == "sg13g2_tiehi":
            return "C1"
        if master == "sg13g2_tielo":
            return "C0"
        return None

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            name = self.leaf(current)
            if name is not None:
                self.memo[current] = {"C0": 0, "C1": 1}.get(name) if name in ("C0", "C1") \
                    else self.graph.leaf(name)
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.inputs(cell)
            if not expanded:
                if current in active:
                    raise PatchError(f"{self.netlist.path}: combinational loop through {cell}")
                active.add(current)
                stack.append((current, True))
                stack.extend((input_net, False) for _, input_net in inputs if input_net not in self.memo)
                continue
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs}
            self.memo[current] = self.graph.evaluate(self.graph.tree(self.netlist.cells[cell], pin), values)
            active.discard(current)
        return self.memo[net]


# PROOF
# Endpoints whose literals differ but whose simulation values agree are handed to an SMT
# solver, since a resynthesis restructures logic well away from the change.

class Prover:
    """One solver session; the graph's nodes are defined once and each question is pushed."""

    def __init__(self, graph, solver, timeout):
        self.graph = graph
        self.defined = {0}
        self.calls = 0
        if solver is None:
            raise PatchError("no SMT solver found for the proofs")
        self.process = subprocess.Popen([solver, "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True)
        self.send(f"(set-option :timeout {timeout * 1000})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    @staticmethod
    def term(literal):
        text = "false" if literal >> 1 == 0 else f"n{literal >> 1}"
        return f"(not {text})" if literal & 1 else text

    def define(self, literal):
        stack = [(literal >> 1, False)]
        while stack:
            node, expanded = stack.pop()
            if node in self.defined:
                continue
            entry = self.graph.nodes[node]
            if entry[0] == "leaf":
                self.send(f"(declare-const n{node} Bool)")
                self.defined.add(node)
            elif expanded:
                self.send(f"(define-fun n{node} () Bool (and {self.term(entry[1])} {self.term(entry[2])}))")
                self.defined.add(node)
            else:
                stack.append((node, True))
                stack.extend(((entry[1] >> 1, False), (entry[2] >> 1, False)))

    def equal(self, first, second):
        if first == second:
            return True
        if self.graph.value(first) != self.graph.value(second):
            return False
        self.define(first)
        self.define(second)
        self.send(f"(push 1)(assert (distinct {self.term(first)} {self.term(second)}))(check-sat)(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        self.calls += 1
        if answer not in ("sat", "unsat", "unknown"):
            raise PatchError(f"the SMT solver answered '{answer}'")
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# ENDPOINTS

def endpoints(netlist):
    """(kind, owner, pin) -> net for every register, clock gate, macro input and output port."""
    result = {}
    for cell, master in netlist.cells.items():
        directions = netlist.masters[master]
        pins = netlist.pins[cell]
        if is_register(master):
            for pin in ("D", "RESET_B", "CLK"):
                result[("R", register_key(cell), pin)] = pins.get(pin)
        elif is_clock_gate(master):
            for pin in ("GATE", "CLK"):
                result[("G", cell, pin)] = pins.get(pin)
        elif is_macro(master):
            for pin, (direction, _use) in directions.items():
                if direction == "INPUT":
                    result[("M", cell, pin)] = pins.get(pin)
    for port, direction in netlist.ports.items():
        if direction == "OUTPUT":
            result[("O", None, port)] = port
    return result


def is_clock_pin(netlist, kind, owner, pin):
    if kind == "O":
        return False
    if kind in ("R", "G"):
        return pin == "CLK"
    master = netlist.cells[owner]
    return netlist.masters[master][pin][1] == "CLOCK" or pin == "clk"


def endpoint_text(endpoint):
    kind, owner, pin = endpoint
    return pin if kind == "O" else f"{owner}/{pin}"


# DATABASE MODEL

class Database:
    """The loaded database's netlist, with the edits applied as they are made."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.masters = netlist.masters
        self.cells = dict(netlist.cells)
        self.pins = {name: dict(pins) for name, pins in netlist.pins.items()}
        self.registers = {}
        for cell, master in self.cells.items():
            if is_register(master):
                key = register_key(cell)
                if key in self.registers:
                    raise PatchError(f"database: registers {self.registers[key]} and {cell} share the name {key}")
                self.registers[key] = cell
        self.driver = {}
        self.loads = collections.defaultdict(set)
        self.diodes = collections.defaultdict(set)
        for port, direction in netlist.ports.items():
            if direction == "INPUT":
                self.driver[port] = (None, port)
            else:
                self.loads[port].add((None, port))
        for cell, pins in self.pins.items():
            for pin, net in pins.items():
                self.attach(cell, pin, net)
        self.names = set(self.cells) | set(self.driver) | set(self.loads)
        self.edits = []
        self.added = []
        self.removed = []
        self.touched = set()
        self.counter = 0
        self.clock_nets = self.trace_clock_nets()

    def direction(self, cell, pin):
        return self.masters[self.cells[cell]][pin][0]

    def attach(self, cell, pin, net):
        if net.startswith("$const"):
            raise PatchError(f"database: {cell}/{pin} is tied to a constant without a tie cell")
        if is_physical(self.cells[cell]):
            self.diodes[net].add(cell)
        elif self.direction(cell, pin) == "OUTPUT":
            if net in self.driver:
                raise PatchError(f"database: net {net} has two drivers")
            self.driver[net] = (cell, pin)
        elif self.direction(cell, pin) == "INPUT":
            self.loads[net].add((cell, pin))

    def detach(self, cell, pin, net):
        if is_physical(self.cells[cell]):
            self.diodes[net].discard(cell)
        elif self.direction(cell, pin) == "OUTPUT":
            self.driver.pop(net, None)
        else:
            self.loads[net].discard((cell, pin))

    def fresh(self, prefix):
        while True:
            self.counter += 1
            name = f"{prefix}{self.counter}"
            if name not in self.names:
                self.names.add(name)
                return name

    def trace_clock_nets(self):
        nets = set()
        queue = []
        for cell, master in self.cells.items():
            directions = self.masters[master]
            for pin, net in self.pins[cell].items():
                if directions[pin][1] == "CLOCK" or (is_register(master) and pin == "CLK"):
                    queue.append(net)
        while queue:
            net = queue.pop()
            if net in nets or net is None:
                continue
            nets.add(net)
            cell, _pin = self.driver.get(net, (None, None))
            if cell is None:
                continue
            master = self.cells[cell]
            if is_buffer(master) or is_inverter(master) or master.startswith("sg13g2_dlygate"):
                queue.append(self.pins[cell].get("A"))
            elif is_clock_gate(master):
                queue.append(self.pins[cell].get("CLK"))
        return nets

    def create_net(self):
        net = self.fresh("patch_net")
        self.touched.add(net)
        self.edits.append(("net", net))
        return net

    def output_net(self, cell, pin):
        net = self.pins[cell].get(pin)
        if net is None:
            net = self.create_net()
            self.connect(cell, pin, net)
        return net

    def create_cell(self, master, name=None):
        if name is None:
            name = self.fresh("patch_cell")
        elif name in self.cells:
            raise PatchError(f"database: a cell {name} exists already")
        self.names.add(name)
        self.cells[name] = master
        self.pins[name] = {}
        self.added.append(name)
        self.edits.append(("cell", name, master))
        return name

    def connect(self, cell, pin, net):
        old = self.pins[cell].get(pin)
        if old == net:
            return
        if old is not None:
            self.detach(cell, pin, old)
            self.touched.add(old)
        self.attach(cell, pin, net)
        self.touched.add(net)
        self.pins[cell][pin] = net
        self.edits.append(("connect", cell, pin, net))

    def connect_port(self, port, net):
        for old, loads in self.loads.items():
            if (None, port) in loads:
                loads.discard((None, port))
                self.touched.add(old)
                break
        self.loads[net].add((None, port))
        self.touched.add(net)
        self.edits.append(("port", port, net))

    def remove(self, cell):
        for pin, net in self.pins[cell].items():
            self.detach(cell, pin, net)
            self.touched.add(net)
        del self.cells[cell]
        del self.pins[cell]
        if cell in self.added:
            self.added.remove(cell)
        else:
            self.removed.append(cell)
        self.edits.append(("remove", cell))

    def sweepable(self, cell):
        master = self.cells[cell]
        if is_register(master) or is_clock_gate(master) or is_macro(master) or is_tie(master) \
                or is_physical(master):
            return False
        return not any(net in self.clock_nets for net in self.pins[cell].values())

    def sweep(self):
        """Removes the gates that the patch left driving nothing, and then nets left empty."""
        queue = list(self.touched)
        while queue:
            net = queue.pop()
            if self.loads[net] or net not in self.driver:
                continue
            cell, _pin = self.driver[net]
            if cell is None or not self.sweepable(cell):
                continue
            outputs = [pin_net for pin, pin_net in self.pins[cell].items() if self.direction(cell, pin) == "OUTPUT"]
            if any(self.loads[output] for output in outputs):
                continue
            inputs = [pin_net for pin, pin_net in self.pins[cell].items() if self.direction(cell, pin) == "INPUT"]
            self.remove(cell)
            queue.extend(inputs)
        self.dropped = []
        for net in sorted(self.touched):
            if net in self.driver or self.loads[net]:
                continue
            for diode in sorted(self.diodes[net]):
                self.remove(diode)
            self.dropped.append(net)
            self.edits.append(("drop", net))

    def check(self):
        for net in self.touched:
            if self.loads[net] and net not in self.driver:
                raise PatchError(f"after the patch, net {net} has loads and no driver")


# PATCH

class Patch:
    def __init__(self, old, new, database, graph, solver, timeout):
        self.old = old
        self.new = new
        self.database = database
        self.graph = graph
        self.solver = solver
        self.timeout = timeout
        self.old_hash = Hasher(old, graph)
        self.new_hash = Hasher(new, graph)
        self.available = {}
        self.built = {}
        self.new_registers = {}
        self.clock_groups = collections.defaultdict(list)
        self.proved = 0
        self.reused = 0
        self.prover = Prover(graph, solver, timeout)
        self.classes = {}
        self.map_database()

    def map_database(self):
        """Literals of the old netlist that a database net still carries."""
        database = self.database
        for net, (cell, pin) in self.old.driver.items():
            if cell is None or cell not in database.cells:
                continue
            old_master = self.old.cells[cell]
            if is_register(old_master) or is_clock_gate(old_master) or is_macro(old_master) or is_tie(old_master):
                continue
            if base_master(database.cells[cell]) != base_master(old_master):
                continue
            db_net = database.pins[cell].get(pin)
            if db_net is not None:
                literal = self.old_hash(net)
                self.available.setdefault(literal, db_net)
                self.classes.setdefault(self.signature(literal), literal)
        old_clock = {}
        for cell, master in self.old.cells.items():
            if is_register(master):
                old_clock[register_key(cell)] = self.old_hash(self.old.pins[cell].get("CLK"))
        for key, cell in database.registers.items():
            if key in old_clock:
                self.clock_groups[old_clock[key]].append(cell)

    def leaf_net(self, value, new_net):
        database = self.database
        kind = value.split(":")[0]
        if kind == "P":
            port = value[2:]
            if port not in database.driver:
                raise PatchError(f"leaf {value}: the database has no input port {port}")
            # A port keeps its input buffer as its only load, so new logic reads the buffer.
            buffers = [(cell, pin) for cell, pin in database.loads[port]
                       if cell is not None and database.cells[cell].startswith("sg13g2_buf_")]
            if len(buffers) == 1 and len(database.loads[port]) == 1:
                return database.output_net(buffers[0][0], "X")
            return port
        if kind == "R":
            _, key, pin = value.split(":")
            if key in self.new_registers:
                return database.output_net(self.new_registers[key], pin)
            if key not in database.registers:
                raise PatchError(f"leaf {value}: register {key} is in neither the database nor the new netlist")
            return database.output_net(database.registers[key], pin)
        if kind == "M":
            _, cell, pin = value.split(":", 2)
            if cell not in database.cells:
                raise PatchError(f"leaf {value}: macro {cell} is not in the database")
            return database.output_net(cell, pin)
        if kind in ("C0", "C1"):
            tie = database.create_cell("sg13g2_tiehi" if kind == "C1" else "sg13g2_tielo")
            net = database.create_net()
            database.connect(tie, "L_HI" if kind == "C1" else "L_LO", net)
            return net
        raise PatchError(f"leaf {value} of {new_net} cannot be mapped to the database")

    def signature(self, literal):
        value = self.graph.value(literal)
        return min(value, value ^ self.graph.mask)

    def equivalent(self, literal):
        """A known literal that a proof shows equal to this one or to its complement."""
        candidate = self.classes.get(self.signature(literal))
        if candidate is None:
            return None
        if self.graph.value(candidate) != self.graph.value(literal):
            candidate ^= 1
        if self.prover.equal(candidate, literal):
            self.reused += 1
            return candidate
        return None

    def known(self, literal):
        return literal in self.built or literal in self.available

    def lookup(self, literal):
        if literal in self.built:
            return self.built[literal]
        return self.available[literal]

    def build(self, net):
        """The database net that carries the new netlist's net, adding gates where needed."""
        database = self.database
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            literal = self.new_hash(current)
            if self.known(literal):
                continue
            leaf = self.new_hash.leaf(current)
            if leaf is None and not expanded:
                equal = self.equivalent(literal)
                if equal is not None and self.known(equal):
                    self.built[literal] = self.lookup(equal)
                    continue
                if equal is not None and self.known(equal ^ 1):
                    literal_source = equal ^ 1
                else:
                    literal_source = literal ^ 1 if self.known(literal ^ 1) else None
                if literal_source is not None:
                    inverter = database.create_cell("sg13g2_inv_1")
                    output = database.create_net()
                    database.connect(inverter, "Y", output)
                    database.connect(inverter, "A", self.lookup(literal_source))
                    self.built[literal] = output
                    continue
            if leaf is not None:
                if leaf == "OPEN" or leaf.startswith("UNDRIVEN"):
                    raise PatchError(f"new netlist: net {current} has no driver")
                self.built[literal] = self.leaf_net(leaf, current)
                continue
            cell, pin = self.new.driver[current]
            inputs = self.new_hash.inputs(cell)
            if is_buffer(self.new.cells[cell]):
                if expanded:
                    self.built[literal] = self.lookup(self.new_hash(inputs[0][1]))
                else:
                    stack.extend([(current, True), (inputs[0][1], False)])
                continue
            if not expanded:
                stack.append((current, True))
                for _, input_net in inputs:
                    if input_net is None:
                        raise PatchError(f"new netlist: cell {cell} has an open input")
                    stack.append((input_net, False))
                continue
            created = database.create_cell(self.new.cells[cell])
            output = database.create_net()
            database.connect(created, pin, output)
            for input_pin, input_net in inputs:
                database.connect(created, input_pin, self.lookup(self.new_hash(input_net)))
            self.built[literal] = output
            self.classes.setdefault(self.signature(literal), literal)
        return self.lookup(self.new_hash(net))

    def compare(self, old_points, new_points):
        """Endpoints whose function differs, or could not be shown equal."""
        differing = []
        for endpoint in sorted(new_points, key=lambda point: (point[0], point[1] or "", point[2])):
            kind, owner, _pin = endpoint
            if kind == "R" and owner in self.new_registers:
                differing.append(endpoint)
            elif endpoint not in old_points:
                differing.append(endpoint)
            elif self.old_hash(old_points[endpoint]) != self.new_hash(new_points[endpoint]):
                differing.append(endpoint)
        changed = []
        for endpoint in differing:
            if endpoint not in old_points or (endpoint[0] == "R" and endpoint[1] in self.new_registers):
                changed.append(endpoint)
            elif self.prover.equal(self.old_hash(old_points[endpoint]), self.new_hash(new_points[endpoint])):
                self.proved += 1
            else:
                changed.append(endpoint)
        self.restructured = len(differing)
        return sorted(changed, key=lambda point: (point[0], point[1] or "", point[2]))

    def run(self):
        old_points = endpoints(self.old)
        new_points = endpoints(self.new)
        database = self.database

        # New and removed registers
        old_keys = {register_key(cell) for cell, master in self.old.cells.items() if is_register(master)}
        new_keys = {register_key(cell): cell for cell, master in self.new.cells.items() if is_register(master)}
        for key in old_keys:
            if key not in database.registers:
                raise PatchError(f"register {key} of the old netlist is missing from the database")
        self.removed_registers = sorted(old_keys - set(new_keys))
        for key in sorted(set(new_keys) - set(database.registers)):
            cell = new_keys[key]
            clock = self.new_hash(self.new.pins[cell].get("CLK"))
            if not self.clock_groups.get(clock):
                raise PatchError(f"new register {cell}: no database register has its clock")
            created = database.create_cell(self.new.cells[cell], cell)
            self.new_registers[key] = created
            database.edits.append(("clock", created, clock))

        # Changed endpoints
        self.changed = []
        for endpoint in self.compare(old_points, new_points):
            kind, owner, pin = endpoint
            if is_clock_pin(self.new, kind, owner, pin):
                if kind == "R" and owner in self.new_registers:
                    continue
                raise PatchError(f"the clock of {endpoint_text(endpoint)} changed: a clock change is not patched")
            if kind in ("G", "M") and owner not in database.cells:
                raise PatchError(f"{owner} is not in the database")
            if new_points[endpoint] is None:
                raise PatchError(f"{endpoint_text(endpoint)} is open in the new netlist")
            self.changed.append(endpoint)

        for endpoint in self.changed:
            kind, owner, pin = endpoint
            net = self.build(new_points[endpoint])
            if kind == "R":
                database.connect(self.new_registers.get(owner) or database.registers[owner], pin, net)
            elif kind in ("G", "M"):
                database.connect(owner, pin, net)
            else:
                database.connect_port(pin, net)
        database.sweep()
        database.check()
        self.prover.close()


# TCL OUTPUT

def tcl_word(text):
    return "{" + text + "}"


def write_edits(path, patch):
    database = patch.database
    with open(path, "w") as stream:
        stream.write(f"# {len(patch.changed)} endpoints changed\n")
        for edit in database.edits:
            kind = edit[0]
            if kind == "net":
                stream.write(f"patch_net {tcl_word(edit[1])}\n")
            elif kind == "cell":
                stream.write(f"patch_cell {tcl_word(edit[1])} {edit[2]}\n")
            elif kind == "connect":
                stream.write(f"patch_connect {tcl_word(edit[1])} {tcl_word(edit[2])} {tcl_word(edit[3])}\n")
            elif kind == "port":
                stream.write(f"patch_port {tcl_word(edit[1])} {tcl_word(edit[2])}\n")
            elif kind == "remove":
                stream.write(f"patch_remove {tcl_word(edit[1])}\n")
            elif kind == "drop":
                stream.write(f"patch_drop {tcl_word(edit[1])}\n")
            elif kind == "clock":
                group = " ".join(tcl_word(cell) for cell in sorted(patch.clock_groups[edit[2]]))
                stream.write(f"patch_clock {tcl_word(edit[1])} [list {group}]\n")


def summary(patch):
    database = patch.database
    added = collections.Counter(database.cells[cell] for cell in database.added if cell in database.cells)
    removed = collections.Counter(patch.database.netlist.cells[cell] for cell in database.removed
                                  if cell in patch.database.netlist.cells)
    lines = [
        f"endpoints restructured: {patch.restructured}, of which {patch.proved} proved equal",
        f"endpoints changed: {len(patch.changed)}",
        f"gates taken from the database by proof: {patch.reused}",
        f"solver calls: {patch.prover.calls}",
        f"cells added: {sum(added.values())}",
        f"cells removed: {sum(removed.values())}",
        f"nets touched: {len(database.touched)}",
        f"nets dropped: {len(database.dropped)}",
        f"new registers: {len(patch.new_registers)}",
        f"registers no longer in the netlist: {len(patch.removed_registers)}",
    ]
    for endpoint in patch.changed:
        lines.append(f"  changed {endpoint_text(endpoint)}")
    for master, count in sorted(added.items()):
        lines.append(f"  added {count} {master}")
    for master, count in sorted(removed.items()):
        lines.append(f"  removed {count} {master}")
    for cell in sorted(patch.new_registers.values()):
        lines.append(f"  new register {cell}")
    for key in patch.removed_registers:
        lines.append(f"  register left in place without a function: {key}")
    return "\n".join(lines) + "\n"


def read_masters(path):
    masters = collections.defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4:
                raise PatchError(f"{path}:{number}: expected master, pin, direction and use")
            master, pin, direction, use = fields
            masters[master][pin] = (direction, use)
    return masters


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a routed database")
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the loaded database")
    parser.add_argument("--masters", required=True, help="master, pin, direction and use, one a line")
    parser.add_argument("--liberty", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--solver", default=shutil.which("z3"), help="SMT solver run as SOLVER -in -smt2")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for one proof")
    parser.add_argument("--edits", required=True, help="Tcl file of database edits to write")
    parser.add_argument("--summary", help="file for the summary as well")
    arguments = parser.parse_args()
    try:
        masters = read_masters(arguments.masters)
        old = Netlist(arguments.old, masters)
        new = Netlist(arguments.new, masters)
        database = Database(Netlist(arguments.database, masters))
        if old.name != new.name or old.name != database.netlist.name:
            raise PatchError(f"modules differ: {old.name}, {new.name}, {database.netlist.name}")
        if set(old.ports) != set(new.ports):
            raise PatchError("the new netlist's ports differ from the old one's")
        graph = Graph(read_functions(arguments.liberty))
        patch = Patch(old, new, database, graph, arguments.solver, arguments.timeout)
        patch.run()
    except PatchError as error:
        print(f"eco_patch: FAIL: {error}", file=sys.stderr)
        return 1
    write_edits(arguments.edits, patch)
    text = summary(patch)
    sys.stdout.write(text)
    if arguments.summary:
        with open(arguments.summary, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
