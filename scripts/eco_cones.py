#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py  Changed fan-in cones between two synthesized netlists
# ----------------------------------------------------------------------
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys

# Synthesis appends the register's inferred type to its name, and that
# part changes with the enable or reset of the register.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.X | re.S)


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.functions = {}
        self.compiled = {}
        self.buses = {}

    def pins(self, direction):
        return self.inputs if direction == "input" else self.outputs


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()'&|])")


def parse_function(text):
    """Liberty function to a tree of ('not', x), ('and', x, y), ('or', x, y),
    ('xor', x, y), pin names and constants."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot read the function {text!r}")
        items.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def factor():
        nonlocal index
        item = peek()
        if item == "!":
            index += 1
            node = ("not", factor())
        elif item == "(":
            index += 1
            node = expression()
            if peek() != ")":
                raise EcoError(f"unbalanced function {text!r}")
            index += 1
        elif item is None or item in "*+^)&|'":
            raise EcoError(f"cannot read the function {text!r}")
        else:
            index += 1
            node = item
        while peek() == "'":
            index += 1
            node = ("not", node)
        return node

    def term():
        nonlocal index
        node = factor()
        while True:
            item = peek()
            if item in ("*", "&", "^"):
                index += 1
                node = ("xor" if item == "^" else "and", node, factor())
            elif item is not None and item not in "+|)":
                node = ("and", node, factor())
            else:
                return node

    def expression():
        nonlocal index
        node = term()
        while peek() in ("+", "|"):
            index += 1
            node = ("or", node, term())
        return node

    tree = expression()
    if index != len(items):
        raise EcoError(f"cannot read the function {text!r}")
    return tree


def evaluate(tree, values, mask):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            return mask if tree == "1" else 0
        return values[tree]
    if tree[0] == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if tree[0] == "and":
        return left & right
    if tree[0] == "or":
        return left | right
    return left ^ right


def cell_function(cell, pin):
    if pin not in cell.compiled:
        if pin not in cell.functions:
            raise EcoError(f"{cell.name}/{pin} has no function")
        cell.compiled[pin] = parse_function(cell.functions[pin])
    return cell.compiled[pin]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    statement = re.compile(r"([^{};]*)([{};])")
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        bus_types = {}
        stack = []
        cell = None
        current_type = None
        for match in statement.finditer(text):
            head = match.group(1).strip()
            mark = match.group(2)
            if mark == "{":
                group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", head)
                kind, argument = (group.group(1), group.group(2).strip()) if group else (head, "")
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind == "type" and len(stack) == 2:
                    current_type = argument
                    bus_types[argument] = {}
                elif kind in ("ff", "latch", "statetable", "memory") and cell is not None:
                    cell.sequential = True
                continue
            if mark == "}":
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                if kind == "type" and len(stack) == 1:
                    current_type = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\"]*)\"?\s*$", head)
            if not attribute:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            if current_type is not None and key in ("bit_from", "bit_to"):
                bus_types[current_type][key] = int(value)
                continue
            if cell is None or len(stack) < 3:
                if cell is not None and key == "clock_gating_integrated_cell":
                    cell.sequential = True
                continue
            kind, pin = stack[2]
            if len(stack) != 3 or kind not in ("pin", "bus"):
                continue
            if key == "direction":
                if value == "internal":
                    continue
                if value not in ("input", "output"):
                    raise EcoError(f"{path}: {cell.name}/{pin} is {value}, which the ECO cannot connect")
                cell.pins(value)[pin] = None
            elif key == "bus_type":
                cell.buses[pin] = value
            elif key == "clock" and value == "true":
                cell.clocks.add(pin)
            elif key == "function":
                cell.functions[pin] = value
        # Bus pins are expanded into bits, named as the database names them.
        for cell in cells.values():
            for pin, type_name in cell.buses.items():
                if type_name not in bus_types:
                    continue
                bounds = bus_types[type_name]
                low, high = sorted((bounds["bit_from"], bounds["bit_to"]))
                for pins in (cell.inputs, cell.outputs):
                    if pin in pins:
                        pins[pin] = (high, low)
            cell.buses = {}
    return cells


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise EcoError(f"{path}: cannot read the text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise EcoError(f"{path}: cannot read the text at offset {position}")


def constant_bits(value):
    width, _, digits = value.partition("'")
    base = digits.lstrip("sS")[0].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise EcoError(f"constant {value} holds x or z")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(width) if width else 32
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def read_netlist(path):
    netlist = Netlist(path)
    stream = list(tokens(path))
    index = 0

    def peek():
        return stream[index] if index < len(stream) else (None, None)

    def take(expected=None):
        nonlocal index
        kind, value = peek()
        if kind is None or (expected is not None and value != expected):
            raise EcoError(f"{path}: expected {expected!r}, found {value!r}")
        index += 1
        return value

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            items = []
            while True:
                items.extend(expression())
                if peek()[1] == "}":
                    take("}")
                    return items
                take(",")
        if kind == "constant":
            take()
            return constant_bits(value)
        name = take()
        if peek()[1] == "[":
            take("[")
            high = int(take())
            if peek()[1] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return netlist.bits(name)

    def declaration(kind):
        take(kind)
        width = None
        if peek()[1] == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            width = (high, low)
        names = [take()]
        while peek()[1] == ",":
            take(",")
            names.append(take())
        take(";")
        for name in names:
            if width is not None:
                netlist.widths[name] = width
            if kind in ("input", "output"):
                netlist.ports[name] = kind

    take("module")
    top = take()
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    while True:
        kind, value = peek()
        if value == "endmodule":
            break
        if value in ("input", "output", "wire"):
            declaration(value)
            continue
        if value == "inout":
            raise EcoError(f"{path}: inout port in {top}")
        if value == "assign":
            take("assign")
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        master = take()
        name = take()
        take("(")
        connections = {}
        while peek()[1] != ")":
            take(".")
            pin = take()
            take("(")
            connections[pin] = expression() if peek()[1] != ")" else []
            take(")")
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if name in netlist.instances:
            raise EcoError(f"{path}: instance {name} appears twice")
        netlist.instances[name] = (master, connections)
    return netlist


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------
class Graph:
    """Pins by bit, drivers and loads of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.inputs = {}
        for name, (master, connections) in netlist.instances.items():
            if master not in cells and not connections:
                continue
            if master not in cells:
                raise EcoError(f"{netlist.path}: {name} is a {master}, which no Liberty file given defines")
            cell = cells[master]
            pins = {}
            for pin, nets in connections.items():
                bits = self.pin_bits(cell, pin, name)
                if len(nets) == 0:
                    continue
                if len(nets) != len(bits):
                    raise EcoError(f"{netlist.path}: {name}.{pin} has {len(nets)} bits for {len(bits)}")
                for bit, net in zip(bits, nets):
                    net = self.resolve(net)
                    if pin in cell.outputs:
                        if net in self.driver and not net.startswith("1'b"):
                            raise EcoError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = ("inst", name, bit)
                    else:
                        pins[bit] = net
            self.inputs[name] = pins
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.driver[bit] = ("port", bit, None)

    def pin_bits(self, cell, pin, name):
        for pins in (cell.inputs, cell.outputs):
            if pin in pins:
                if pins[pin] is None:
                    return [pin]
                high, low = pins[pin]
                return [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
        raise EcoError(f"{self.netlist.path}: {name} ({cell.name}) has no pin {pin}")

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise EcoError(f"{self.netlist.path}: assign loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def master(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def is_boundary(self, name):
        cell = self.master(name)
        return cell.sequential or bool(cell.clocks)

    def endpoints(self):
        """Every register, clock gate and macro input that is no clock, and
        every output port, each with the net that feeds it."""
        points = {}
        for name in self.inputs:
            cell = self.master(name)
            if not self.is_boundary(name):
                continue
            for bit, net in self.inputs[name].items():
                if bit.split("[")[0] in cell.clocks:
                    continue
                points[("inst", name, bit)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for bit in self.netlist.bits(port):
                    points[("port", bit, None)] = self.resolve(bit)
        return points


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ----------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------
class Signer:
    """A digest of each net's fan-in cone, which names its boundary by
    register, macro pin, port or constant and its gates by cell and pin."""

    def __init__(self, graph, key_of):
        self.graph = graph
        self.key_of = key_of
        self.memo = {}

    def boundary(self, net):
        if net.startswith("1'b"):
            return f"const {net[-1]}"
        source = self.graph.driver.get(net)
        if source is None:
            return "undriven"
        kind, name, pin = source
        if kind == "port":
            return f"port {name}"
        if self.graph.is_boundary(name):
            return f"register {self.key_of(name)} {pin}"
        return None

    def sign(self, start):
        if start in self.memo:
            return self.memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            edge = self.boundary(net)
            if edge is not None:
                self.memo[net] = hashlib.sha1(edge.encode()).hexdigest()
                continue
            _, name, pin = self.graph.driver[net]
            inputs = sorted(self.graph.inputs[name].items())
            if not expanded:
                if net in active:
                    raise EcoError(f"{self.graph.netlist.path}: combinational loop through {name}")
                active.add(net)
                stack.append((net, True))
                stack.extend((source, False) for _, source in inputs if source not in self.memo)
                continue
            active.discard(net)
            master = self.graph.netlist.instances[name][0]
            text = " ".join([master, pin] + [f"{bit}={self.memo[source]}" for bit, source in inputs])
            self.memo[net] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[start]


# ----------------------------------------------------------------------
# Cone functions
# ----------------------------------------------------------------------
RANDOM_BITS = 1024
EXHAUSTIVE_LIMIT = 20

# A net that is nearly constant on random patterns says little about its
# function, so it is not matched by them.
INFORMATIVE_ONES = 16


class Simulator:
    """Values of nets as bit vectors, one bit a pattern, from values given
    to the cone boundaries by name."""

    def __init__(self, graph, signer):
        self.graph = graph
        self.signer = signer

    def cone(self, start):
        """Boundary names and gate outputs of a net's cone."""
        boundaries = set()
        nets = []
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            edge = self.signer.boundary(net)
            if edge is not None:
                boundaries.add(edge)
                continue
            nets.append(net)
            _, name, _ = self.graph.driver[net]
            stack.extend(self.graph.inputs[name].values())
        return boundaries, nets

    def value(self, start, inputs, mask, memo):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            edge = self.signer.boundary(net)
            if edge is not None:
                if edge.startswith("const "):
                    memo[net] = mask if edge.endswith("1") else 0
                else:
                    memo[net] = inputs(edge)
                continue
            _, name, pin = self.graph.driver[net]
            pins = self.graph.inputs[name]
            if not expanded:
                stack.append((net, True))
                stack.extend((source, False) for source in pins.values() if source not in memo)
                continue
            cell = self.graph.master(name)
            values = {bit: memo[source] for bit, source in pins.items()}
            memo[net] = evaluate(cell_function(cell, pin), values, mask)
        return memo[start]


def random_vector(edge):
    seed = int.from_bytes(hashlib.sha256(edge.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(RANDOM_BITS)


def exhaustive_vectors(names):
    """Every assignment of the named inputs, one a bit position."""
    count = 1 << len(names)
    vectors = {}
    for index, name in enumerate(sorted(names)):
        run = 1 << index
        if run < 8:
            byte = {1: 0xAA, 2: 0xCC, 4: 0xF0}[run]
            data = bytes([byte]) * max(1, count // 8)
        else:
            block = b"\x00" * (run // 8) + b"\xff" * (run // 8)
            data = block * (count // (2 * run))
        vectors[name] = int.from_bytes(data, "little") & ((1 << count) - 1)
    return vectors, (1 << count) - 1


def smt_term(tree, names):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            return "true" if tree == "1" else "false"
        return names[tree]
    if tree[0] == "not":
        return f"(not {smt_term(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[tree[0]]
    return f"({operator} {smt_term(tree[1], names)} {smt_term(tree[2], names)})"


class SmtWriter:
    """Cones as SMT-LIB definitions, one name a net, shared by the queries."""

    def __init__(self, out):
        self.out = out
        self.inputs = {}
        self.defined = set()

    def input(self, edge):
        if edge not in self.inputs:
            self.inputs[edge] = f"b{len(self.inputs)}"
            self.out.write(f"(declare-const {self.inputs[edge]} Bool)\n")
        return self.inputs[edge]

    def net(self, simulator, prefix, start):
        boundaries, nets = simulator.cone(start)
        for net in reversed(nets):
            self.define(simulator, prefix, net)
        return self.name(simulator, prefix, start)

    def name(self, simulator, prefix, net):
        edge = simulator.signer.boundary(net)
        if edge == "const 0":
            return "false"
        if edge == "const 1":
            return "true"
        if edge is not None:
            return self.input(edge)
        return f"|{prefix}{net}|"

    def define(self, simulator, prefix, net):
        key = prefix + net
        if key in self.defined:
            return
        graph = simulator.graph
        _, name, pin = graph.driver[net]
        pins = graph.inputs[name]
        for source in pins.values():
            if simulator.signer.boundary(source) is None:
                self.define(simulator, prefix, source)
        names = {bit: self.name(simulator, prefix, source) for bit, source in pins.items()}
        term = smt_term(cell_function(graph.master(name), pin), names)
        self.out.write(f"(define-fun |{key}| () Bool {term})\n")
        self.defined.add(key)


def prove_with_solver(pairs, old_simulator, new_simulator, path, solver, timeout_ms):
    """Asks the solver for a pattern on which the two cones of each pair
    differ. Returns the pairs that it proved equal."""
    sys.setrecursionlimit(100000)
    with open(path, "w") as out:
        out.write("(set-logic QF_UF)\n")
        out.write(f"(set-option :timeout {timeout_ms})\n")
        writer = SmtWriter(out)
        for old_net, new_net in pairs:
            old_name = writer.net(old_simulator, "o", old_net)
            new_name = writer.net(new_simulator, "n", new_net)
            out.write(f"(push 1)\n(assert (distinct {old_name} {new_name}))\n(check-sat)\n(pop 1)\n")
    result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise EcoError(f"the solver gave {len(answers)} answers for {len(pairs)} queries "
                       f"(exit {result.returncode}): {result.stdout[-200:]} {result.stderr[-200:]}")
    return [answer == "unsat" for answer in answers]


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
class Prover:
    """Decides whether pairs of nets, one in each netlist, compute the same
    function of the boundary."""

    def __init__(self, old, new, old_signer, new_signer, arguments, label):
        self.label = label
        self.old = Simulator(old, old_signer)
        self.new = Simulator(new, new_signer)
        self.mask = (1 << RANDOM_BITS) - 1
        self.old_memo = {}
        self.new_memo = {}
        self.arguments = arguments
        self.rounds = 0
        self.exhaustive = 0
        self.asked = 0
        self.solved = 0

    def old_value(self, net):
        return self.old.value(net, random_vector, self.mask, self.old_memo)

    def new_value(self, net):
        return self.new.value(net, random_vector, self.mask, self.new_memo)

    def prove(self, pairs):
        results = [False] * len(pairs)
        wide = []
        for index, (old_net, new_net) in enumerate(pairs):
            if self.new_value(new_net) != self.old_value(old_net):
                continue
            old_inputs, _ = self.old.cone(old_net)
            new_inputs, _ = self.new.cone(new_net)
            names = (old_inputs | new_inputs) - {"const 0", "const 1"}
            if len(names) > EXHAUSTIVE_LIMIT:
                wide.append(index)
                continue
            vectors, full = exhaustive_vectors(names)
            if self.new.value(new_net, vectors.get, full, {}) == self.old.value(old_net, vectors.get, full, {}):
                results[index] = True
                self.exhaustive += 1
        if wide:
            self.rounds += 1
            answers = prove_with_solver([pairs[index] for index in wide], self.old, self.new,
                                        f"{self.arguments.output}.{self.label}{self.rounds}.smt2",
                                        self.arguments.solver, self.arguments.solver_timeout_ms)
            self.asked += len(wide)
            for index, same in zip(wide, answers):
                results[index] = same
                self.solved += same
        return results


def match_instances(old, new):
    """Pairs instances by name, registers by name without the type suffix."""
    old_keys = {}
    for name in old.netlist.instances:
        if old.is_boundary(name):
            key = register_key(name)
            if key in old_keys:
                raise EcoError(f"{old.netlist.path}: {old_keys[key]} and {name} share the name {key}")
            old_keys[key] = name
    pairs = {}
    added = []
    for name in new.netlist.instances:
        if not new.is_boundary(name):
            continue
        key = register_key(name)
        if key in old_keys:
            old_name = old_keys.pop(key)
            old_master = old.netlist.instances[old_name][0]
            new_master = new.netlist.instances[name][0]
            if old_master != new_master:
                raise EcoError(f"{name} is a {new_master} in the new netlist and a {old_master} in the frozen "
                               "one; the ECO does not change a register's cell")
            pairs[name] = old_name
        else:
            added.append(name)
    removed = sorted(old_keys.values())
    return pairs, sorted(added), removed


def read_database_names(path):
    """Instance names and cells of the routed netlist of the database."""
    names = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        name = match.group(2)
        names[name[1:] if name.startswith("\\") else name] = match.group(1)
    return names


def quote(value):
    return "{" + value + "}"


def compare(arguments):
    cells = read_liberty(arguments.liberty)
    old = Graph(read_netlist(arguments.old), cells)
    new = Graph(read_netlist(arguments.new), cells)

    if set(old.netlist.ports) != set(new.netlist.ports):
        changed = sorted(set(old.netlist.ports) ^ set(new.netlist.ports))
        raise EcoError(f"ports differ between the netlists ({', '.join(changed)}); the pins are frozen")

    pairs, added, removed = match_instances(old, new)
    for name in added:
        if cells[new.netlist.instances[name][0]].name.startswith("fakeram"):
            raise EcoError(f"macro {name} is new; the macro placement is frozen")
    for name in removed:
        if cells[old.netlist.instances[name][0]].name.startswith("fakeram"):
            raise EcoError(f"macro {name} is gone; the macro placement is frozen")

    # Registers are named in both signatures by their frozen name, so that
    # a changed type suffix alone changes no cone.
    frozen_name = dict(pairs)
    for name in added:
        frozen_name[name] = name
    old_signer = Signer(old, lambda name: name)
    new_signer = Signer(new, lambda name: frozen_name[name])

    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    differing = []
    for point, net in sorted(new_points.items(), key=lambda item: (item[0][0], item[0][1], item[0][2] or "")):
        kind, name, pin = point
        if kind == "inst" and name not in pairs:
            changed.append(point)
            continue
        old_point = (kind, pairs[name], pin) if kind == "inst" else point
        if old_point not in old_points:
            raise EcoError(f"{name}.{pin} has no counterpart in the frozen netlist")
        if new_signer.sign(net) != old_signer.sign(old_points[old_point]):
            differing.append((point, old_points[old_point]))

    # Cones that differ in structure are compared by function: first on
    # random patterns, then on every pattern of their inputs where these
    # are few, else by the solver. A cone that is not shown equal is taken
    # as changed.
    prover = Prover(old, new, old_signer, new_signer, arguments, "endpoints")
    equal = prover.prove([(old_net, new_points[point]) for point, old_net in differing])
    for (point, _), same in zip(differing, equal):
        if not same:
            changed.append(point)
    changed.sort(key=lambda point: (point[0], point[1], point[2] or ""))
    print(f"Cones: {len(differing)} endpoints differ in structure, {prover.exhaustive} proved equal over every "
          f"input pattern, {prover.solved} of {prover.asked} wider ones proved equal by the solver")

    # ------------------------------------------------------------------
    # New cones
    # ------------------------------------------------------------------
    # A net of a new cone that computes what a net of the database computes
    # is read from there rather than built again. The functions are taken
    # from the database's own netlist, because repair there has moved
    # inversions between gates that keep their names. Candidates are found
    # on random patterns and proved before they are used.
    database = read_database_names(arguments.database) if arguments.database else {}
    reusable = {}
    if arguments.database:
        placed = Graph(read_netlist(arguments.database), cells)
        placed_signer = Signer(placed, lambda name: name)
        reuse_prover = Prover(placed, new, placed_signer, new_signer, arguments, "reuse")
        for net, (kind, name, _) in placed.driver.items():
            if kind != "inst" or placed.is_boundary(name):
                continue
            value = reuse_prover.old_value(net)
            if INFORMATIVE_ONES <= bin(value).count("1") <= RANDOM_BITS - INFORMATIVE_ONES:
                reusable.setdefault(value, net)
    removed_edges = {f"register {name} {pin}" for name in removed for pin in ("Q", "QN")}

    cone_cells = []
    cone_index = {}
    net_names = {}
    boundaries = []
    visited = set()
    tentative = {}
    refused = set()

    def net_id(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    def walk(start):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            edge = new_signer.boundary(net)
            if edge == "undriven":
                raise EcoError(f"{new.netlist.path}: net {net} in a changed cone has no driver")
            if edge is not None:
                if edge.startswith("register "):
                    _, name, pin = new.driver[net]
                    kind = "macro" if cells[new.netlist.instances[name][0]].name.startswith("fakeram") else "register"
                    edge = f"{kind} {quote(frozen_name[name])} {quote(pin)}"
                elif edge.startswith("port "):
                    edge = f"port {quote(edge[5:])}"
                boundaries.append((net_id(net), edge))
                continue
            if net not in refused and reusable:
                candidate = reusable.get(reuse_prover.new_value(net))
                if candidate is not None and not (removed_edges and reuse_prover.old.cone(candidate)[0] & removed_edges):
                    tentative[net] = candidate
                    continue
            net_id(net)
            _, name, pin = new.driver[net]
            if name not in cone_index:
                cone_index[name] = f"eco_{arguments.prefix}{len(cone_index)}"
                cone_cells.append(name)
                stack.extend(new.inputs[name].values())

    endpoints = []
    for point in changed:
        kind, name, pin = point
        net = new_points[point]
        walk(net)
        if kind == "inst":
            endpoints.append(f"endpoint inst {quote(frozen_name[name])} {quote(pin)} {net_id(net)}")
        else:
            endpoints.append(f"endpoint port {quote(name)} {net_id(net)}")

    reused = {}
    while True:
        pending = [(candidate, net) for net, candidate in tentative.items() if net not in reused]
        if not pending:
            break
        for (candidate, net), same in zip(pending, reuse_prover.prove(pending)):
            if same:
                reused[net] = candidate
                continue
            del tentative[net]
            refused.add(net)
            visited.discard(net)
            walk(net)
    for net, candidate in reused.items():
        _, name, pin = placed.driver[candidate]
        boundaries.append((net_id(net), f"cell {quote(name)} {quote(pin)}"))
    print(f"Cones: {len(reused)} nets of the new cones read from the database, proved equal, "
          f"{len(refused)} candidates refused")

    # Clock pins of added registers and gates: the new netlist's clock net,
    # named by the frozen registers that share it.
    clocks = []
    clock_groups = {}
    for name in added:
        cell = cells[new.netlist.instances[name][0]]
        for pin in sorted(cell.clocks):
            net = new.inputs[name][pin]
            source = new.driver.get(net)
            if source is not None and source[0] == "inst" and source[1] in added:
                walk(net)
                clocks.append(f"clock {quote(name)} {quote(pin)} net {net_id(net)}")
                continue
            if net not in clock_groups:
                clock_groups[net] = f"eco_clock_{len(clock_groups)}"
            clocks.append(f"clock {quote(name)} {quote(pin)} group {clock_groups[net]}")
    peers = {group: [] for group in clock_groups.values()}
    for name, old_name in pairs.items():
        cell = cells[new.netlist.instances[name][0]]
        for pin in sorted(cell.clocks):
            net = new.inputs[name].get(pin)
            if net in clock_groups:
                peers[clock_groups[net]].append(old_name)
    for group, names in peers.items():
        if not names:
            raise EcoError(f"clock group {group} of the added registers has no frozen register to follow")

    # ------------------------------------------------------------------
    # Database check
    # ------------------------------------------------------------------
    if arguments.database:
        twins = dict(pair.split("=", 1) for pair in arguments.twin)
        sizes = {}
        for pair in arguments.resized:
            cell, _, size = pair.partition("=")
            sizes.setdefault(cell, set()).add(size)
        needed = {frozen_name[name] for kind, name, _ in changed if kind == "inst" and name in pairs}
        needed |= set(removed)
        for _, edge in boundaries:
            if edge.startswith(("register ", "macro ", "cell ")):
                needed.add(edge.split(" ", 2)[1][1:-1])
        needed -= set(added)
        for names in peers.values():
            needed.update(names)
        missing = sorted(name for name in needed if name not in database)
        if missing:
            raise EcoError(f"{len(missing)} registers or macros of the changed cones are not in the database "
                           f"netlist {arguments.database}, first {missing[0]}")
        # Gates read from the database are its own, whatever their cell.
        resized = {placed.driver[candidate][1] for candidate in reused.values()}
        for name in sorted(needed - resized):
            master = old.netlist.instances[name][0]
            if database[name] not in {master, twins.get(master)} | sizes.get(master, set()):
                raise EcoError(f"{name} is a {database[name]} in the database and a {master} in the frozen netlist")

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------
    changed_registers = sorted({frozen_name[name] for kind, name, _ in changed
                                if kind == "inst" and name in pairs})
    outputs = {}
    for net, (kind, name, bit) in new.driver.items():
        if kind == "inst" and name in cone_index:
            outputs.setdefault(name, {})[bit] = net
    with open(arguments.output, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
        out.write(f"summary endpoints {len(changed)} cells {len(cone_cells)} added {len(added)} "
                  f"removed {len(removed)} changed {len(changed_registers)}\n")
        for name in added:
            out.write(f"register_added {quote(name)} {new.netlist.instances[name][0]}\n")
        for name in removed:
            out.write(f"register_removed {quote(name)}\n")
        for name in changed_registers:
            out.write(f"register_changed {quote(name)}\n")
        for name in cone_cells:
            out.write(f"cell {cone_index[name]} {new.netlist.instances[name][0]} {quote(name)}\n")
        for name in cone_cells:
            pins = sorted(new.inputs[name].items()) + sorted(outputs.get(name, {}).items())
            for bit, net in pins:
                if net in net_names:
                    out.write(f"connect {cone_index[name]} {quote(bit)} {net_names[net]}\n")
        for net, edge in boundaries:
            out.write(f"boundary {net} {edge}\n")
        for line in endpoints + clocks:
            out.write(line + "\n")
        for group, names in peers.items():
            out.write(f"clock_peers {group} " + " ".join(quote(name) for name in names) + "\n")

    print(f"Cones: {len(changed)} changed endpoints, {len(cone_cells)} cells in their new cones, "
          f"{len(boundaries)} boundary nets")
    print(f"Registers: {len(added)} added, {len(removed)} removed, {len(changed_registers)} with a changed input")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Changed fan-in cones between two synthesized netlists")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell used")
    parser.add_argument("--database", help="netlist written from the routed database")
    parser.add_argument("--twin", nargs="*", default=[], metavar="CELL=SCAN_CELL",
                        help="scan twin that stands in the database for a register cell")
    parser.add_argument("--resized", nargs="*", default=[], metavar="CELL=SIZE",
                        help="another size of a cell that the layout may have given it")
    parser.add_argument("--prefix", default="", help="text after eco_ in the names of new cells")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 on its command line")
    parser.add_argument("--solver-timeout-ms", type=int, default=20000, help="time for each query")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except EcoError as error:
        print(f"ERROR eco_cones: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
