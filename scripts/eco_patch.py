#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py  Functional patch of the routed netlist
# ----------------------------------------------------------------------
import argparse
import itertools
import os
import re
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402
from eco_cones import EcoError, quote  # noqa: E402

# More patterns than the cone comparison takes, because the patch is
# planned on the patterns where a net is observed, a fraction of the whole
cones.RANDOM_BITS = 6144
MASK = (1 << cones.RANDOM_BITS) - 1
WORDS = cones.RANDOM_BITS // 64

# A target known on fewer patterns than this is not matched to a net
MIN_CARE = 96

# Nodes that the planner may open for one endpoint
NODE_BUDGET = 3000

# New versions tried for each frozen input, and input combinations for
# each gate
VERSIONS = 3
COMBINATIONS = 64

# Nets of the added registers alone that a two-input source may combine
SIGNALS = 300

# Counterexamples taken in a round, spread over the refuted endpoints
EXAMPLES_PER_ROUND = 256

PATCH_CELLS = {
    "and": "AND2x2_ASAP7_75t_L",
    "or": "OR2x2_ASAP7_75t_L",
    "nand": "NAND2x1_ASAP7_75t_L",
    "nor": "NOR2x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
    "xnor": "XNOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
}

COPY_NAME = re.compile(r"^(.+)_col[0-9]+s?$")
SPARE_NAME = re.compile(r"^spare_")

# Names of the patch's cells and nets; a later patch of the same layout
# takes another prefix
PREFIX = "eco"

# Registers of the frozen netlist that the new netlist no longer holds
REMOVED_REGISTERS = []

DRIVE_SUFFIX = re.compile(r"(x\d+p?\d*f?|xp\d+)_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)")


def ones(value):
    return bin(value).count("1")


def row(value):
    return numpy.frombuffer(value.to_bytes(WORDS * 8, "little"), dtype=numpy.uint64)


# ----------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------
def changed_endpoints(old, new, cells, arguments):
    if set(old.netlist.ports) != set(new.netlist.ports):
        changed = sorted(set(old.netlist.ports) ^ set(new.netlist.ports))
        raise EcoError(f"ports differ between the netlists ({', '.join(changed)}); the pins are frozen")
    pairs, added, removed = cones.match_instances(old, new)
    for name in added:
        if cells[new.netlist.instances[name][0]].name.startswith("fakeram"):
            raise EcoError(f"macro {name} is new; the macro placement is frozen")
    # A register that the new netlist no longer holds is taken out by the
    # layout stage (flow/eco.tcl), once the patch has moved its loads.
    REMOVED_REGISTERS[:] = removed

    frozen_name = dict(pairs)
    for name in added:
        frozen_name[name] = name
    old_signer = cones.Signer(old, lambda name: name)
    new_signer = cones.Signer(new, lambda name: frozen_name[name])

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
    prover = cones.Prover(old, new, old_signer, new_signer, arguments, "endpoints")
    equal = prover.prove([(old_net, new_points[point]) for point, old_net in differing])
    for (point, _), same in zip(differing, equal):
        if not same:
            changed.append(point)
    print(f"Endpoints: {len(differing)} differ in structure, {prover.exhaustive} proved equal over every "
          f"input pattern, {prover.solved} of {prover.asked} wider ones proved equal by the solver")
    return set(changed), added, frozen_name, new_signer, new_points


def label_of(point):
    kind, name, pin = point
    return f"{name}/{pin}" if kind == "inst" else name


# ----------------------------------------------------------------------
# Planner
# ----------------------------------------------------------------------
class Planner:
    """Finds where the frozen cone of a changed endpoint must change.

    A target is a pattern vector with a care mask. A frozen net whose value
    meets its target stays. Otherwise the net is driven anew by a net that
    meets the target, or is patched by a two-input gate of itself and a new
    net, or its frozen gate is kept and one input takes the target that
    makes the gate meet its own. Plans are tuples:

      ("keep", net)
      ("frozen", net, inverted)              a frozen net read instead
      ("build", net, inverted)               a net of the new netlist built
      ("patch", net, gate, source)           gate of the frozen net and source
      ("descend", net, inst, ((pin, below), ...))
                                             frozen gate kept, pins on below"""

    def __init__(self, placed, new, prover, protected, reusable, idle_vector, added, allowed=None):
        self.added = set(added)
        self.allowed = allowed
        self.pure_memo = {}
        self.signal_pools = {}
        self.placed = placed
        self.new = new
        self.prover = prover
        self.protected = protected
        self.reusable = reusable
        self.idle_vector = idle_vector
        self.idle_memo = {}
        self.versions = {}
        self.indexed = set()
        self.memo = {}
        self.build_memo = {}
        self.paid_nets = set()
        self.paid_nodes = set()
        self.opened = 0

    def pay(self, plan):
        """Marks what a chosen plan builds, so that the endpoints planned
        after it read that at no cost."""
        stack = [plan]
        while stack:
            node = stack.pop()
            self.paid_nodes.add(id(node))
            if node[0] == "descend":
                stack.extend(below for _, below in node[3])
            elif node[0] == "patch":
                stack.append(node[3])
            elif node[0] in ("build", "pair"):
                nets = [node[1]] if node[0] == "build" else [node[2], node[3]]
                while nets:
                    net = nets.pop()
                    if net in self.paid_nets or self.prover.new.signer.boundary(net) is not None \
                            or self.value(net) in self.reusable:
                        continue
                    self.paid_nets.add(net)
                    nets.extend(self.new.inputs[self.new.driver[net][1]].values())
        self.build_memo = {}

    def index(self, nets):
        """New versions of frozen functions: nets of the new netlist that
        compute a frozen net's function while the added registers hold 0,
        and another function otherwise."""
        for net in nets:
            if net in self.indexed:
                continue
            self.indexed.add(net)
            idle = self.prover.new.value(net, self.idle_vector, MASK, self.idle_memo)
            if idle != self.value(net):
                self.versions.setdefault(idle, []).append(net)

    def candidates(self, net):
        """Values that a frozen net may take in the new design."""
        current = self.old(net)
        found = [(current, None)]
        for inverted, key in ((False, current), (True, MASK ^ current)):
            for version in self.versions.get(key, [])[:VERSIONS]:
                found.append((self.value(version) ^ (MASK if inverted else 0), version))
        return found

    def old(self, net):
        return self.prover.old_value(net)

    def value(self, net):
        return self.prover.new_value(net)

    def build_cost(self, net):
        """Cells that building a net of the new netlist takes, where nets
        equal to frozen ones are read from the layout."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.build_memo:
                continue
            if self.prover.new.signer.boundary(current) is not None or self.value(current) in self.reusable \
                    or current in self.paid_nets:
                self.build_memo[current] = 0
                continue
            _, name, _ = self.new.driver[current]
            inputs = set(self.new.inputs[name].values())
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in self.build_memo)
                continue
            self.build_memo[current] = min(10 ** 6, 1 + sum(self.build_memo[source] for source in inputs))
        return self.build_memo[net]

    def find(self, target, care, pool):
        """Cheapest net, or complement of a net, that meets the target."""
        best = None
        if care == MASK:
            for inverted, wanted in ((False, target), (True, MASK ^ target)):
                if wanted in self.reusable:
                    cost = 1 if inverted else 0
                    if best is None or cost < best[0]:
                        best = (cost, ("frozen", self.reusable[wanted], inverted))
        if ones(care) < MIN_CARE:
            return best
        nets, matrix = pool
        target_row = row(target)
        difference = matrix ^ target_row
        care_row = row(care)
        same = ~(difference & care_row).any(axis=1)
        opposite = ~((~difference) & care_row).any(axis=1)
        for inverted, hits in ((False, same), (True, opposite)):
            for index in numpy.nonzero(hits)[0]:
                net = nets[index]
                cost = self.build_cost(net) + (1 if inverted else 0)
                if best is None or cost < best[0]:
                    best = (cost, ("build", net, inverted))
        if best is not None and best[0] <= 1:
            return best

        # A gate of two nets that depend on the added registers alone, such
        # as the OR of two new busy flags
        signals, signal_matrix = self.signals(pool)
        for gate, wanted in (("and", target_row), ("nand", ~target_row), ("or", target_row),
                             ("nor", ~target_row)):
            if not self.takes(gate):
                continue
            if gate in ("and", "nand"):
                firsts = ~((~signal_matrix) & wanted & care_row).any(axis=1)
            else:
                firsts = ~(signal_matrix & ~wanted & care_row).any(axis=1)
            for first in numpy.nonzero(firsts)[0]:
                where = signal_matrix[first] if gate in ("and", "nand") else ~signal_matrix[first]
                seconds = ~((signal_matrix ^ wanted) & care_row & where).any(axis=1)
                for second in numpy.nonzero(seconds)[0]:
                    if second == first:
                        continue
                    cost = 1 + self.build_cost(signals[first]) + self.build_cost(signals[second])
                    if best is None or cost < best[0]:
                        best = (cost, ("pair", gate, signals[first], signals[second]))
        return best

    def pure(self, net):
        """Whether a net of the new netlist reads the added registers alone."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.pure_memo:
                continue
            edge = self.prover.new.signer.boundary(current)
            if edge is not None:
                self.pure_memo[current] = edge.startswith("const ") or (
                    edge.startswith("register ") and edge.split(" ")[1] in self.added)
                continue
            _, name, _ = self.new.driver[current]
            inputs = set(self.new.inputs[name].values())
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in self.pure_memo)
                continue
            self.pure_memo[current] = all(self.pure_memo[source] for source in inputs)
        return self.pure_memo[net]

    def signals(self, pool):
        key = id(pool)
        if key not in self.signal_pools:
            nets = [net for net in pool[0] if self.pure(net)]
            nets = sorted(nets, key=self.build_cost)[:SIGNALS]
            matrix = numpy.vstack([row(self.value(net)) for net in nets]) if nets else \
                numpy.zeros((0, WORDS), dtype=numpy.uint64)
            self.signal_pools[key] = (nets, matrix)
        return self.signal_pools[key]

    def descendable(self, name):
        """A frozen gate that the plan may keep with new inputs. Where the
        patch may use given cells alone, the gate must be one of them,
        since whether it is copied is known only once every plan stands."""
        cell = self.placed.master(name)
        return not self.placed.is_boundary(name) and len(cell.outputs) == 1 and bool(self.placed.inputs[name]) \
            and not SPARE_NAME.match(name) and (self.allowed is None or cell.name in self.allowed
                                                 or BUFFER.match(cell.name) is not None)

    def takes(self, gate):
        """Whether a patch gate, or an inverter, may be added."""
        return self.allowed is None or PATCH_CELLS[gate] in self.allowed

    def solve(self, net, target, care, pool):
        current = self.old(net)
        if ((current ^ target) & care) == 0:
            return (0, ("keep", net))
        key = (net, target & care, care)
        if key in self.memo:
            found = self.memo[key]
            if found is not None and id(found[1]) in self.paid_nodes:
                return (0, found[1])
            return found
        self.memo[key] = None
        self.opened += 1
        best = self.find(target, care, pool)

        # Gate of the frozen net and a new net: AND-type gates where the
        # frozen net (or its complement) is 0 only where the target allows
        if best is None or best[0] > 1:
            for out_inverted in (False, True):
                wanted = target ^ (MASK if out_inverted else 0)
                for frozen_inverted in (False, True):
                    frozen = current ^ (MASK if frozen_inverted else 0)
                    if care & ~frozen & wanted & MASK:
                        continue
                    found = self.find(wanted ^ (MASK if frozen_inverted else 0), care & frozen, pool)
                    if found is None:
                        continue
                    gate = {(False, False): "and", (True, False): "nand",
                            (False, True): "nor", (True, True): "or"}[(out_inverted, frozen_inverted)]
                    if not self.takes(gate):
                        continue
                    # With the frozen net inverted the source is found
                    # inverted too: AND(!n, y) is NOR(n, !y), and
                    # NAND(!n, y) is OR(n, !y)
                    cost, source = found
                    if best is None or 1 + cost < best[0]:
                        best = (1 + cost, ("patch", net, gate, source))
            found = self.find(target ^ current, care, pool) if self.takes("xor") else None
            if found is not None and (best is None or 1 + found[0] < best[0]):
                best = (1 + found[0], ("patch", net, "xor", found[1]))

        # The frozen gate kept: some inputs on new versions of their frozen
        # functions, and at most one more on the target that the gate then
        # needs from it
        source = self.placed.driver.get(net)
        if (best is None or best[0] > 0) and self.opened < NODE_BUDGET and source is not None \
                and source[0] == "inst" and self.descendable(source[1]):
            _, name, pin = source
            cell = self.placed.master(name)
            function = cones.cell_function(cell, pin)
            inputs = self.placed.inputs[name]
            values = {bit: self.old(input_net) for bit, input_net in inputs.items()}
            copy = 1 if net in self.protected and not BUFFER.match(cell.name) else 0
            # A copy must be of a cell that the patch may add
            varying = None if copy and self.allowed is not None and cell.name not in self.allowed else []
            if varying is not None:
                varying = [(bit, options) for bit, options in
                           ((bit, self.candidates(input_net)) for bit, input_net in sorted(inputs.items()))
                           if len(options) > 1]
            combinations = [] if varying is None else [()]
            if varying:
                combinations = itertools.islice(itertools.product(*[options for _, options in varying]),
                                                COMBINATIONS)
            for combination in combinations:
                if best is not None and best[0] <= copy:
                    break
                chosen = dict(values)
                versions = []
                for (bit, _), (value, version) in zip(varying, combination):
                    if version is not None:
                        chosen[bit] = value
                        versions.append((bit, value, MASK))
                options = []
                if versions and not ((cones.evaluate(function, chosen, MASK) ^ target) & care):
                    options.append(versions)
                else:
                    for bit in sorted(inputs):
                        if bit in {item[0] for item in versions}:
                            continue
                        forced = dict(chosen)
                        forced[bit] = 0
                        low = cones.evaluate(function, forced, MASK)
                        forced[bit] = MASK
                        high = cones.evaluate(function, forced, MASK)
                        fits_low = MASK ^ (low ^ target)
                        fits_high = MASK ^ (high ^ target)
                        if care & ~fits_low & ~fits_high & MASK:
                            continue
                        input_care = care & (fits_low ^ fits_high)
                        options.append(versions + [(bit, fits_high & input_care, input_care)])
                for option in options:
                    belows = []
                    cost = copy
                    for bit, value, input_care in option:
                        below = self.solve(inputs[bit], value, input_care, pool)
                        if below is None or below[1][0] == "keep" or (best is not None and cost + below[0] >= best[0]):
                            break
                        belows.append((bit, below[1]))
                        cost += below[0]
                    else:
                        if best is None or cost < best[0]:
                            best = (cost, ("descend", net, name, tuple(belows)))
        self.memo[key] = best
        return best


def new_cone(new, signer, start):
    """Nets of a cone of the new netlist, its boundary nets included."""
    seen = set()
    nets = []
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.append(net)
        if signer.boundary(net) is not None:
            continue
        _, name, _ = new.driver[net]
        stack.extend(new.inputs[name].values())
    return nets


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
KEYS = {}


def node_key(node):
    """Plans that are equal node for node compute the same, and are built
    once."""
    if node[0] in ("keep", "frozen", "build", "pair"):
        return node
    if id(node) not in KEYS:
        if node[0] == "patch":
            key = ("patch", node[1], node[2], node_key(node[3]))
        else:
            key = ("descend", node[1], node[2], tuple((bit, node_key(below)) for bit, below in node[3]))
        KEYS[id(node)] = (key, node)
    return KEYS[id(node)][0]


def children_first(plan, out):
    stack = [(plan, False)]
    while stack:
        node, expanded = stack.pop()
        if not expanded:
            stack.append((node, True))
            if node[0] == "descend":
                stack.extend((below, False) for _, below in node[3])
            elif node[0] == "patch":
                stack.append((node[3], False))
            continue
        out.append(node)


class Patch:
    """A plan as new cells, their connections and moved pins of the
    routed netlist."""

    def __init__(self, placed, new, cells, frozen_name, new_signer, reuse_prover, reusable, bindings=None,
                 kept=()):
        self.bindings = bindings or {}
        self.kept = tuple(f"{module}." for module in kept)
        self.placed = placed
        self.new = new
        self.cells = cells
        self.frozen_name = frozen_name
        self.new_signer = new_signer
        self.reuse_prover = reuse_prover
        self.reusable = reusable
        self.new_cells = []
        self.connections = []
        self.moves = []
        self.boundaries = {}
        self.frozen_ids = {}
        self.new_ids = {}
        self.built = {}
        self.tentative = {}
        self.refused = set()
        self.visited = set()
        self.counter = 0
        self.frozen_reads = set()
        self.reused = 0
        self.settled = {}

    def fresh(self):
        self.counter += 1
        return f"{PREFIX}_net_{self.counter}"

    def add_cell(self, master, origin, kind):
        name = f"{PREFIX}_{len(self.new_cells)}"
        self.new_cells.append((name, master, origin, kind))
        return name

    def frozen(self, net, modified=False):
        """Identifier of a frozen net."""
        if not modified:
            self.frozen_reads.add(net)
        if net not in self.frozen_ids:
            if net.startswith("1'b"):
                edge = f"const {net[-1]}"
            else:
                kind, name, pin = self.placed.driver[net]
                edge = f"port {quote(name)}" if kind == "port" else f"cell {quote(name)} {quote(pin)}"
            identifier = self.fresh()
            self.boundaries[identifier] = edge
            self.frozen_ids[net] = identifier
        return self.frozen_ids[net]

    def new_id(self, net):
        if net not in self.new_ids:
            self.new_ids[net] = self.fresh()
        return self.new_ids[net]

    def build(self, start):
        """Identifier of a net of the new netlist, its cone built where no
        frozen net computes the same."""
        stack = [start]
        while stack:
            net = stack.pop()
            if net in self.visited:
                continue
            self.visited.add(net)
            # A bound input reads its frozen net, also where a register
            # drives it in the new netlist
            if net in self.bindings:
                self.new_ids[net] = self.frozen(self.bindings[net])
                continue
            edge = self.new_signer.boundary(net)
            if edge == "undriven":
                raise EcoError(f"net {net} of the new netlist has no driver")
            if edge is not None:
                if edge.startswith("register "):
                    _, name, pin = self.new.driver[net]
                    edge = f"register {quote(self.frozen_name[name])} {quote(pin)}"
                elif edge.startswith("port "):
                    edge = f"port {quote(edge[5:])}"
                self.boundaries[self.new_id(net)] = edge
                continue
            # A kept module is built whole: a frozen net of equal function
            # inside it may lie behind the nets whose loads it takes
            inside = self.kept and self.new.driver[net][0] == "inst" and self.new.driver[net][1].startswith(self.kept)
            if net not in self.refused and not inside:
                candidate = self.reusable.get(self.reuse_prover.new_value(net))
                if candidate is not None:
                    self.tentative[net] = candidate
                    self.new_id(net)
                    continue
            self.new_id(net)
            _, name, _ = self.new.driver[net]
            if name not in self.built:
                self.built[name] = self.add_cell(self.new.netlist.instances[name][0], name, "built")
                stack.extend(self.new.inputs[name].values())
        return self.new_ids[start]

    def settle(self):
        """Proves each frozen net that a built cone reads; a refused one is
        built from the new netlist instead."""
        settled = {}
        while True:
            pending = [(candidate, net) for net, candidate in self.tentative.items()
                       if net not in settled and net not in self.settled]
            if not pending:
                break
            for (candidate, net), same in zip(pending, self.reuse_prover.prove(pending)):
                if same:
                    settled[net] = candidate
                    continue
                del self.tentative[net]
                self.refused.add(net)
                self.visited.discard(net)
                self.build(net)
        for net, candidate in settled.items():
            _, name, pin = self.placed.driver[candidate]
            self.boundaries[self.new_ids[net]] = f"cell {quote(name)} {quote(pin)}"
            self.frozen_reads.add(candidate)
        self.reused += len(settled)
        self.settled.update(settled)

    def connect_built(self):
        outputs = {}
        for net, (kind, name, bit) in self.new.driver.items():
            if kind == "inst" and name in self.built:
                outputs.setdefault(name, {})[bit] = net
        for name, cell in self.built.items():
            pins = sorted(self.new.inputs[name].items()) + sorted(outputs.get(name, {}).items())
            for bit, net in pins:
                if net in self.new_ids:
                    self.connections.append((cell, bit, self.new_ids[net]))

    def gate(self, kind, inputs, origin):
        cell = self.add_cell(PATCH_CELLS[kind], origin, "patch" if kind != "inv" else "inverter")
        output = self.fresh()
        for pin, identifier in zip(("A", "B"), inputs):
            self.connections.append((cell, pin, identifier))
        self.connections.append((cell, "Y", output))
        return output

    def source(self, found):
        if found[0] == "pair":
            _, gate, first, second = found
            return self.gate(gate, [self.build(first), self.build(second)], "pair")
        kind, net, inverted = found
        identifier = self.frozen(net) if kind == "frozen" else self.build(net)
        return self.gate("inv", [identifier], net) if inverted else identifier


def rectify_at(planner, placed, new, modules, targets, new_points):
    """Points at the outputs of the named modules of the new netlist: each
    output whose function changes, and whose function while the added
    registers are idle some frozen nets compute, takes over every load of
    those nets. The modules' inputs read the frozen nets of their idle
    function, so that a module stands on the frozen nets as a buffer would,
    and the outputs take over only nets of those inputs' buffer and
    inverter trees. The changed endpoints behind such nets keep their frozen
    cones, and the proof judges them as any other."""
    prefixes = tuple(f"{module}." for module in modules)
    readers = {}
    for name, pins in new.inputs.items():
        for net in pins.values():
            readers.setdefault(net, set()).add(name)
    nets = sorted(net for net, (kind, name, _) in new.driver.items()
                  if kind == "inst" and name.startswith(prefixes) and not new.is_boundary(name))
    outputs = [net for net in nets if any(not reader.startswith(prefixes) for reader in readers.get(net, ()))]
    if not outputs:
        raise EcoError(f"the new netlist has no outputs of {', '.join(modules)}")
    by_value = {}
    for net, (kind, name, _) in placed.driver.items():
        if kind == "inst" and not placed.is_boundary(name) and not SPARE_NAME.match(name):
            by_value.setdefault(planner.old(net), []).append(net)

    # The modules' inputs from outside them take the frozen nets that
    # compute their function while the added registers are idle: the module
    # stands on those nets as a buffer would, and the logic between them and
    # the frozen nets whose loads it took is the frozen logic. Of equal nets
    # the first on the path is taken, not a buffer's output. The proof of the
    # patch judges each binding with the endpoints behind it.
    # A net that reads an added register other than through the modules'
    # outputs carries the change itself and is built.
    inside = {name for name in new.inputs if name.startswith(prefixes)}

    def reads_added(start):
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = new.driver.get(net)
            if source is None or source[0] != "inst" or source[1] in inside:
                continue
            if new.is_boundary(source[1]):
                if source[1] in planner.added:
                    return True
                continue
            stack.extend(new.inputs[source[1]].values())
        return False

    # An input that a frozen register drives reads a buffer of that
    # register where the layout has one, rather than loading the register's
    # own output with the module's wire.
    def gates_from_register(start):
        frontier = {start}
        seen = set()
        for level in range(64):
            following = set()
            for net in frontier:
                source = placed.driver.get(net)
                if source is None or source[0] != "inst" or placed.is_boundary(source[1]):
                    return level
                seen.add(net)
                following.update(below for below in placed.inputs[source[1]].values() if below not in seen)
            if not following:
                return level
            frontier = following
        return 64

    def drive_of(net):
        master = placed.netlist.instances[placed.driver[net][1]][0]
        match = re.search(r"x(\d+)", master)
        return int(match.group(1)) if match else 0

    bindings = {}
    for name in sorted(inside):
        for net in new.inputs[name].values():
            source = new.driver.get(net)
            if net in bindings or source is None or source[0] != "inst" or source[1] in inside \
                    or (new.is_boundary(source[1]) and source[1] in planner.added) or reads_added(net):
                continue
            idle = planner.prover.new.value(net, planner.idle_vector, MASK, planner.idle_memo)
            if not cones.INFORMATIVE_ONES <= ones(idle) <= cones.RANDOM_BITS - cones.INFORMATIVE_ONES:
                continue
            hits = by_value.get(idle, [])
            if not hits:
                continue
            hit_set = set(hits)
            first = [frozen for frozen in hits
                     if not any(below in hit_set for below in placed.inputs[placed.driver[frozen][1]].values())]
            # Of several such nets (a register's buffers and the inverter
            # pairs behind them) the one fewest gates from a register is
            # taken, then the one of the stronger driver
            bindings[net] = min(first or hits, key=lambda frozen: (gates_from_register(frozen),
                                                                    -drive_of(frozen), frozen))
            print(f"Input {net} of {name} on frozen net {bindings[net]}")

    # The frozen nets that an output may take over are those of the buffer
    # and inverter trees of the bound inputs: elsewhere a frozen net of equal
    # function may serve logic that keeps reading the unchanged value.
    placed_loads = {}
    for name, pins in placed.inputs.items():
        for net in pins.values():
            placed_loads.setdefault(net, []).append(name)
    cell_output = {name: net for net, (kind, name, _) in placed.driver.items() if kind == "inst"}
    trees = set()
    stack = list(bindings.values())
    while stack:
        net = stack.pop()
        if net is None or net in trees:
            continue
        trees.add(net)
        for name in placed_loads.get(net, []):
            master = placed.netlist.instances[name][0]
            if (BUFFER.match(master) or master.startswith("INV")) and len(placed.inputs[name]) == 1:
                stack.append(cell_output.get(name))

    # Each output whose function changes takes over the loads of the frozen
    # nets that compute its function while the added registers are idle.
    # Endpoints whose function stays but whose cones then change are proved
    # with the changed ones.
    points = {}
    changed = unmatched = 0
    for net in outputs:
        full = planner.value(net)
        idle = planner.prover.new.value(net, planner.idle_vector, MASK, planner.idle_memo)
        if full == idle:
            continue
        changed += 1
        hits = [(frozen, False) for frozen in by_value.get(idle, []) if frozen in trees] + \
               [(frozen, True) for frozen in by_value.get(MASK ^ idle, []) if frozen in trees]
        if not hits:
            unmatched += 1
            continue
        for frozen, inverted in hits:
            points.setdefault(frozen, (net, inverted))

    # Every load of a point net moves, but for the buffers and inverters
    # between two point nets, whose outputs move anyway
    placed_readers = {}
    for name, pins in placed.inputs.items():
        for bit, net in pins.items():
            placed_readers.setdefault(net, []).append((name, bit))
    output_of = {name: net for net, (kind, name, _) in placed.driver.items() if kind == "inst"}
    # A changed endpoint on a point net takes the new net as its plan, and
    # an unchanged one stays on the frozen net.
    changed_points = {point for point, _, _ in targets}
    plans = {}
    extra = []
    for frozen, (net, inverted) in sorted(points.items()):
        counterpart = ("rectify", net, inverted)
        new_points[counterpart] = net
        for name, bit in placed_readers.get(frozen, []):
            point = ("inst", name, bit)
            if placed.is_boundary(name):
                if point in changed_points:
                    plans[point] = ("build", net, inverted)
                continue
            if output_of.get(name) in points:
                continue
            extra.append((point, frozen, counterpart))
            plans[point] = ("build", net, inverted)

    # Changed endpoints whose frozen cones hold a point net keep them
    cone_memo = {}

    def reaches(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in points:
                return True
            if current in seen:
                continue
            seen.add(current)
            source = placed.driver.get(current)
            if source is not None and source[0] == "inst" and not placed.is_boundary(source[1]):
                stack.extend(placed.inputs[source[1]].values())
        return False

    kept = 0
    for point, net, _ in targets:
        if point in plans:
            continue
        if reaches(net):
            plans[point] = ("keep", net)
            kept += 1
    print(f"Rectified at {', '.join(modules)}: {len(outputs)} outputs, {changed} of them changed, "
          f"{unmatched} with no frozen net, {len(points)} frozen nets, {len(extra)} loads moved, "
          f"{kept} changed endpoints behind them, {len(bindings)} inputs on frozen nets")
    return extra, plans, bindings


def make_patch(placed, new, cells, frozen_name, new_signer, reuse_prover, reusable, protected,
               plans, targets, new_targets, new_points, bindings, kept):
    patch = Patch(placed, new, cells, frozen_name, new_signer, reuse_prover, reusable, bindings, kept)

    # Every node once, children first
    nodes = []
    seen = set()
    order = []
    for point, _, _ in targets:
        children_first(plans[point], order)
    for node in order:
        key = node_key(node)
        if key not in seen:
            seen.add(key)
            nodes.append(node)

    # New cones first, so that the frozen nets they read are known: those
    # of the added registers, then those of the patch
    refs = {}
    for point in new_targets:
        refs[("register", point)] = patch.build(new_points[point])
    patch.settle()
    added_cells = len(patch.new_cells)
    for node in nodes:
        if node[0] in ("frozen", "build", "pair"):
            refs[node_key(node)] = patch.source(node)
    patch.settle()
    counts = {"added_cones": added_cells, "rewired": 0, "copied": 0, "passed": 0, "patched": 0, "driven": 0}

    # Frozen nets whose function must stay: what unchanged endpoints, the
    # kept gates' other inputs, the patch gates and the new cones read, and
    # everything ahead of them
    seeds = set(patch.frozen_reads)
    for node in nodes:
        if node[0] == "descend":
            _, _, name, belows = node
            moved = {bit for bit, _ in belows}
            seeds.update(source for pin, source in placed.inputs[name].items() if pin not in moved)
        elif node[0] in ("patch", "keep"):
            seeds.add(node[1])
    needed = set(protected)
    stack = list(seeds)
    while stack:
        net = stack.pop()
        if net in needed:
            continue
        needed.add(net)
        source = placed.driver.get(net)
        if source is not None and source[0] == "inst" and not placed.is_boundary(source[1]):
            stack.extend(placed.inputs[source[1]].values())

    def identifier(ref):
        kind, value = ref
        if kind == "id":
            return value
        return patch.frozen(value, modified=(kind == "modified"))

    # Kept gates: rewired in place where nothing needs the frozen function
    # of their output, passed over where they are buffers, else copied
    in_place = set()
    for node in nodes:
        key = node_key(node)
        kind = node[0]
        if kind == "keep":
            refs[key] = ("frozen", node[1])
        elif kind in ("frozen", "build", "pair"):
            refs[key] = ("id", refs[key])
        elif kind == "patch":
            _, net, gate, source = node
            frozen_id = patch.frozen(net)
            source_id = refs[node_key(source)][1]
            refs[key] = ("id", patch.gate(gate, [frozen_id, source_id], net))
            counts["patched"] += 1
        else:
            _, net, name, belows = node
            below_refs = {bit: refs[node_key(below)] for bit, below in belows}
            master = placed.netlist.instances[name][0]
            if net not in needed and name not in in_place:
                in_place.add(name)
                for bit, below_ref in sorted(below_refs.items()):
                    if below_ref[0] != "id" and below_ref[1] == placed.inputs[name][bit]:
                        continue
                    patch.moves.append(("inst", name, bit, identifier(below_ref)))
                refs[key] = ("modified", net)
                counts["rewired"] += 1
            elif BUFFER.match(master):
                refs[key] = below_refs[next(iter(below_refs))]
                counts["passed"] += 1
            else:
                cell = patch.add_cell(master, name, "copy")
                for pin, source in sorted(placed.inputs[name].items()):
                    patch.connections.append((cell, pin, identifier(below_refs[pin]) if pin in below_refs
                                              else patch.frozen(source)))
                output = patch.fresh()
                patch.connections.append((cell, list(cells[master].outputs)[0], output))
                refs[key] = ("id", output)
                counts["copied"] += 1

    patch.connect_built()

    # Endpoints onto their new nets
    for point, net, _ in targets:
        ref = refs[node_key(plans[point])]
        if ref in (("modified", net), ("frozen", net)):
            continue
        kind, name, pin = point
        patch.moves.append((kind, name, pin, identifier(ref)))
        counts["driven"] += 1
    for point in new_targets:
        _, name, pin = point
        patch.moves.append(("inst", name, pin, refs[("register", point)]))
    return patch, counts, nodes


# ----------------------------------------------------------------------
# Proof of the patched netlist
# ----------------------------------------------------------------------
def patched_netlist(placed, cells, patch, added_masters, output_nets):
    """The routed netlist with the patch applied as the layout stage
    applies it."""
    netlist = placed.netlist
    result = cones.Netlist(netlist.path + " with the patch")
    result.ports = dict(netlist.ports)
    result.widths = dict(netlist.widths)
    result.aliases = dict(netlist.aliases)
    result.instances = dict(netlist.instances)

    nets = {}
    for identifier, edge in patch.boundaries.items():
        kind, _, rest = edge.partition(" ")
        if kind == "const":
            nets[identifier] = f"1'b{rest}"
            continue
        parts = re.findall(r"\{([^}]*)\}", rest)
        if kind == "port":
            nets[identifier] = parts[0]
        elif parts[0] in added_masters:
            nets[identifier] = f"eco_register_out {parts[0]} {parts[1]}"
        elif (parts[0], parts[1]) in output_nets:
            nets[identifier] = output_nets[(parts[0], parts[1])]
        else:
            raise EcoError(f"the patch reads {parts[0]}/{parts[1]}, which drives no net of the layout")

    instances = {}
    for name, master, _, _ in patch.new_cells:
        instances[name] = (master, {})
    for name, master in added_masters.items():
        instances[name] = (master, {pin: [f"eco_register_out {name} {pin}"] for pin in cells[master].outputs})
    for name, pin, identifier in patch.connections:
        instances[name][1][pin] = [nets.get(identifier, identifier)]
    result.instances.update(instances)
    for kind, name, pin, identifier in patch.moves:
        if kind == "port":
            _, name, _ = placed.driver[placed.resolve(name)]
            pin = "A"
        master, connections = result.instances[name]
        connections = dict(connections)
        base = pin.split("[")[0]
        if base != pin and name not in instances:
            bits = placed.pin_bits(cells[master], base, name)
            if base not in connections or len(connections[base]) != len(bits):
                raise EcoError(f"the patch moves {name}/{pin}, which the layout does not connect")
            connections[base] = list(connections[base])
            connections[base][bits.index(pin)] = nets.get(identifier, identifier)
        else:
            if pin not in connections and name not in instances:
                raise EcoError(f"the patch moves {name}/{pin}, which the layout does not connect")
            connections[pin] = [nets.get(identifier, identifier)]
        result.instances[name] = (master, connections)
    return result


def counterexamples(pairs, old_simulator, new_simulator, path, solver, timeout_ms):
    """Input patterns on which the two cones of each pair differ, from the
    solver's models, one for each pair that it refutes."""
    with open(path, "w") as out:
        out.write("(set-logic QF_UF)\n")
        out.write(f"(set-option :timeout {timeout_ms})\n")
        out.write("(set-option :produce-models true)\n")
        writer = cones.SmtWriter(out)
        queries = []
        for old_net, new_net in pairs:
            old_name = writer.net(old_simulator, "o", old_net)
            new_name = writer.net(new_simulator, "n", new_net)
            edges = sorted((old_simulator.cone(old_net)[0] | new_simulator.cone(new_net)[0])
                           - {"const 0", "const 1"})
            names = [writer.input(edge) for edge in edges]
            queries.append(dict(zip(names, edges)))
            out.write(f"(push 1)\n(assert (distinct {old_name} {new_name}))\n(check-sat)\n")
            if names:
                out.write(f"(get-value ({' '.join(names)}))\n")
            out.write("(pop 1)\n")
    result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
    examples = []
    answers = re.findall(r"^(sat|unsat|unknown)$", result.stdout, re.M)
    blocks = re.split(r"^(?:sat|unsat|unknown)$", result.stdout, flags=re.M)[1:]
    if len(answers) != len(pairs):
        raise EcoError(f"the solver gave {len(answers)} answers for {len(pairs)} queries "
                       f"(exit {result.returncode}): {result.stderr[-200:]}")
    for answer, block, names in zip(answers, blocks, queries):
        if answer != "sat":
            examples.append(None)
            continue
        values = dict(re.findall(r"\((b\d+) (true|false)\)", block))
        examples.append({edge: values[name] == "true" for name, edge in names.items() if name in values})
    return examples


class Patterns:
    """Random patterns with the solver's counterexamples in the top bit
    positions, so that the planner sees the cases that it missed."""

    def __init__(self, room):
        self.room = room
        self.examples = []
        self.random = cones.random_vector
        self.masks = {}
        self.values = {}

    def add(self, examples):
        taken = 0
        for example in examples:
            if example is None or len(self.examples) >= self.room:
                continue
            position = cones.RANDOM_BITS - 1 - len(self.examples)
            self.examples.append(example)
            for edge, value in example.items():
                self.masks[edge] = self.masks.get(edge, 0) | (1 << position)
                if value:
                    self.values[edge] = self.values.get(edge, 0) | (1 << position)
            taken += 1
        return taken

    def vector(self, edge):
        base = self.random(edge)
        mask = self.masks.get(edge, 0)
        return (base & ~mask & MASK) | self.values.get(edge, 0)


def unchanged_counterpart(point, new_points, frozen_name):
    """The new netlist's endpoint of an endpoint of the layout, if any."""
    kind, name, pin = point
    if kind == "port":
        return point if point in new_points else None
    match = COPY_NAME.match(name)
    base = match.group(1) if match and name not in frozen_name.values() else name
    for new_name, frozen in frozen_name.items():
        if frozen == base and ("inst", new_name, pin) in new_points:
            return ("inst", new_name, pin)
    return None


def prove_patch(placed, new, cells, patch, targets, new_points, added, frozen_name, new_signer,
                output_nets, placed_points, arguments, label):
    """Proves every endpoint whose cone the patch changed against the new
    netlist. Returns the endpoints that are not proved."""
    added_masters = {name: new.netlist.instances[name][0] for name in added}
    graph = cones.Graph(patched_netlist(placed, cells, patch, added_masters, output_nets), cells)
    signer = cones.Signer(graph, lambda name: name)
    placed_signer = cones.Signer(placed, lambda name: name)
    counterparts = {point: counterpart for point, _, counterpart in targets}
    pairs = []
    prove_patch.relaxed = 0
    for point, net in sorted(graph.endpoints().items(), key=lambda item: (item[0][0], item[0][1], item[0][2] or "")):
        if point in counterparts:
            pairs.append((point, net, new_points[counterparts[point]]))
        elif point[0] == "inst" and point[1] in added_masters:
            pairs.append((point, net, new_points[point]))
        elif point not in placed_points:
            raise EcoError(f"the patch adds the endpoint {label_of(point)}, which the new netlist does not have")
        elif signer.sign(net) != placed_signer.sign(placed_points[point]):
            # An endpoint whose function stays may read moved nets; it is
            # then proved against its counterpart as a changed one is
            counterpart = unchanged_counterpart(point, new_points, frozen_name)
            if counterpart is None:
                raise EcoError(f"the patch changes the cone of {label_of(point)}, which is no changed endpoint")
            pairs.append((point, net, new_points[counterpart]))
            prove_patch.relaxed += 1
    prover = cones.Prover(graph, new, signer, new_signer, arguments, label)
    results = prover.prove([(net, new_net) for _, net, new_net in pairs])
    failed = [point for (point, _, _), same in zip(pairs, results) if not same]
    print(f"Proof, {label}: {len(pairs)} endpoints ({prove_patch.relaxed} unchanged ones with changed cones), "
          f"{prover.exhaustive} over every input pattern, {prover.solved} of {prover.asked} by the solver, "
          f"{len(failed)} not proved")
    refuted = [(net, new_net) for (point, net, new_net), same in zip(pairs, results) if not same]
    examples = []
    if refuted and arguments.refine:
        examples = counterexamples(refuted, prover.old, prover.new, f"{arguments.output}.{label}.models.smt2",
                                   arguments.solver, arguments.solver_timeout_ms)
    prove_patch.graph = graph
    return failed, examples


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def spare_cells(path):
    """Cells of the spare plan, each also in the grid's low threshold (the
    stronger spares of the plan's at: rows are of the super-low one, and
    the map gives a patch cell a spare of its function at any threshold),
    and the plain flop whose scan twin the spare flop is."""
    allowed = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if fields:
                allowed.add(fields[0])
                allowed.add(re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_L", fields[0]))
    if not allowed:
        raise EcoError(f"{path} lists no spare cell")
    if "SDFHx1_ASAP7_75t_L" in allowed:
        allowed.add("DFFHQNx1_ASAP7_75t_L")
    return allowed


def load(arguments):
    cells = cones.read_liberty(arguments.liberty)
    if arguments.spare_plan:
        arguments.allowed = spare_cells(arguments.spare_plan)
        for kind, master in list(PATCH_CELLS.items()):
            base = DRIVE_SUFFIX.sub("", master)
            choices = sorted(name for name in arguments.allowed if DRIVE_SUFFIX.sub("", name) == base)
            if choices:
                PATCH_CELLS[kind] = choices[0]
    for master in PATCH_CELLS.values():
        if master not in cells:
            raise EcoError(f"the patch cell {master} is in no Liberty file given")
    old = cones.Graph(cones.read_netlist(arguments.old), cells)
    new = cones.Graph(cones.read_netlist(arguments.new), cells)
    placed = cones.Graph(cones.read_netlist(arguments.database), cells)
    taken = [name for name in placed.netlist.instances if name.startswith(f"{PREFIX}_")]
    if taken:
        raise EcoError(f"the layout already holds {taken[0]}: give the patch another prefix")
    if arguments.changed_from:
        # The endpoints that change are found against a netlist of the full
        # library, and built from the one of the spare kinds
        reference = cones.Graph(cones.read_netlist(arguments.changed_from), cells)
        changed, added, frozen_name, _, _ = changed_endpoints(old, reference, cells, arguments)
        reference_registers = {name for name in reference.netlist.instances if reference.is_boundary(name)}
        new_registers = {name for name in new.netlist.instances if new.is_boundary(name)}
        if reference_registers != new_registers:
            first = sorted(reference_registers ^ new_registers)[0]
            raise EcoError(f"the netlists of the full library and of the spare kinds differ in their registers, "
                           f"first {first}")
        new_points = new.endpoints()
        missing = sorted(point for point in changed if point not in new_points)
        if missing:
            raise EcoError(f"{label_of(missing[0])} changes but has no pin in the netlist of the spare kinds")
    else:
        changed, added, frozen_name, _, new_points = changed_endpoints(old, new, cells, arguments)
    return cells, old, new, placed, changed, added, frozen_name, new_points


def prove_mapped(arguments):
    """Proves a netlist in which the patch stands on spare cells: every
    changed endpoint against the new netlist, every other endpoint of the
    layout by its frozen cone or, where that changed, against its
    counterpart. A spare flop that a register took stands for it."""
    started = time.time()
    cells, old, new, placed, changed, added, frozen_name, new_points = load(arguments)
    register_of = {}
    with open(arguments.map) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "map" and fields[1].strip("{}") in added:
                register_of[fields[2]] = fields[1].strip("{}")
    mapped = cones.Graph(cones.read_netlist(arguments.prove_mapped), cells)
    new_signer = cones.Signer(new, lambda name: frozen_name[name])
    signer = cones.Signer(mapped, lambda name: register_of.get(name, name))
    plain_signer = cones.Signer(mapped, lambda name: name)
    placed_signer = cones.Signer(placed, lambda name: name)
    new_of_frozen = {frozen: name for name, frozen in frozen_name.items()}
    placed_points = placed.endpoints()
    pairs = []
    relaxed = structural = 0
    for point, net in sorted(mapped.endpoints().items(), key=lambda item: (item[0][0], item[0][1], item[0][2] or "")):
        kind, name, pin = point
        counterpart = point if kind == "port" else None
        if kind == "inst":
            base = register_of.get(name, name)
            match = COPY_NAME.match(base)
            if base not in new_of_frozen and base not in added and match and match.group(1) in new_of_frozen:
                base = match.group(1)
            if base in added:
                counterpart = ("inst", base, pin)
            elif base in new_of_frozen:
                counterpart = ("inst", new_of_frozen[base], pin)
        if counterpart in changed:
            pairs.append((point, net, new_points[counterpart]))
            continue
        if point not in placed_points:
            raise EcoError(f"the mapped netlist adds the endpoint {label_of(point)}")
        if plain_signer.sign(net) == placed_signer.sign(placed_points[point]):
            structural += 1
            continue
        if counterpart is None or counterpart not in new_points:
            raise EcoError(f"the mapped netlist changes the cone of {label_of(point)}, which has no counterpart")
        pairs.append((point, net, new_points[counterpart]))
        relaxed += 1
    proved_nets = {new_net for _, _, new_net in pairs}
    missing = sorted(point for point in changed if new_points[point] not in proved_nets)
    prover = cones.Prover(mapped, new, signer, new_signer, arguments, "mapped")
    results = prover.prove([(net, new_net) for _, net, new_net in pairs])
    failed = [point for (point, _, _), same in zip(pairs, results) if not same]
    print(f"Mapped proof: {len(pairs)} endpoints ({relaxed} unchanged ones with changed cones), "
          f"{prover.exhaustive} over every input pattern, {prover.solved} of {prover.asked} by the solver, "
          f"{len(failed)} not proved; {structural} endpoints keep their frozen cones; "
          f"{len(register_of)} registers on spare flops; {time.time() - started:.0f} s")
    if missing:
        raise EcoError(f"{len(missing)} changed endpoints have no pin in the mapped netlist, first {label_of(missing[0])}")
    if failed:
        raise EcoError(f"the mapped netlist is not proved at {len(failed)} endpoints, first {label_of(failed[0])}")
    return 0


def run(arguments, loaded=None):
    started = time.time()
    cells, old, new, placed, changed, added, frozen_name, new_points = loaded or load(arguments)
    new_signer = cones.Signer(new, lambda name: frozen_name[name])
    print(f"Netlists read and compared in {time.time() - started:.0f} s")

    # Layout endpoints and their counterparts; copies of a clock gate
    # follow their gate
    new_of_frozen = {frozen: name for name, frozen in frozen_name.items()}
    placed_points = placed.endpoints()
    targets = []
    unchanged_nets = set()
    for point, net in placed_points.items():
        kind, name, pin = point
        counterpart = point if kind == "port" else None
        if kind == "inst":
            base = name
            match = COPY_NAME.match(name)
            if base not in new_of_frozen and match and match.group(1) in new_of_frozen:
                base = match.group(1)
            if base in new_of_frozen:
                counterpart = ("inst", new_of_frozen[base], pin)
        if counterpart in changed:
            targets.append((point, net, counterpart))
        else:
            unchanged_nets.add(net)
    targets.sort(key=lambda item: (item[0][0], item[0][1], item[0][2] or ""))
    new_targets = sorted(point for point in changed if point[0] == "inst" and point[1] in added)
    missing = sorted(changed - {counterpart for _, _, counterpart in targets} - set(new_targets))
    if missing:
        raise EcoError(f"{len(missing)} changed endpoints have no pin in the layout, first {label_of(missing[0])}")
    print(f"Endpoints: {len(changed)} changed, {len(targets)} frozen pins of the layout, "
          f"{len(new_targets)} pins of added registers")

    # Frozen nets that unchanged endpoints read
    protected = set()
    stack = list(unchanged_nets)
    while stack:
        net = stack.pop()
        if net in protected:
            continue
        protected.add(net)
        source = placed.driver.get(net)
        if source is not None and source[0] == "inst" and not placed.is_boundary(source[1]):
            stack.extend(placed.inputs[source[1]].values())

    # Plan, patch and prove. An endpoint that the solver refutes gives its
    # counterexample to the patterns of the next round; in the last round
    # each endpoint still refuted is rebuilt whole.
    placed_signer = cones.Signer(placed, lambda name: name)
    output_nets = {(name, pin): net for net, (kind, name, pin) in placed.driver.items() if kind == "inst"}
    patterns = Patterns(arguments.pattern_room)
    cones.random_vector = patterns.vector
    rebuilt = set(arguments.rebuild or [])
    plans = {}
    bindings = {}
    failed = []
    for round_index in range(1, arguments.rounds + 1):
        last = round_index == arguments.rounds
        failed_set = set(failed)
        reuse_prover = cones.Prover(placed, new, placed_signer, new_signer, arguments, f"reuse{round_index}")
        reusable = {}
        for net, (kind, name, pin) in placed.driver.items():
            if kind != "inst" or placed.is_boundary(name):
                continue
            value = reuse_prover.old_value(net)
            if cones.INFORMATIVE_ONES <= ones(value) <= cones.RANDOM_BITS - cones.INFORMATIVE_ONES:
                reusable.setdefault(value, net)
        idle = {f"register {name} {pin}": (MASK if pin == "QN" else 0)
                for name in added for pin in cells[new.netlist.instances[name][0]].outputs}
        planner = Planner(placed, new, reuse_prover, protected, reusable,
                          lambda edge: idle[edge] if edge in idle else patterns.vector(edge), added,
                          arguments.allowed)
        if round_index == 1 and arguments.rectify_at:
            extra, first_plans, bindings = rectify_at(planner, placed, new, arguments.rectify_at, targets,
                                                      new_points)
            moved = {point for point, _, _ in extra}
            targets = [item for item in targets if item[0] not in moved] + extra
            plans.update(first_plans)
            for plan in first_plans.values():
                planner.pay(plan)
        pools = {}
        for _, _, counterpart in targets:
            start = new_points[counterpart]
            if start not in pools:
                nets = new_cone(new, new_signer, start)
                pools[start] = (nets, numpy.vstack([row(planner.value(item)) for item in nets]))
                planner.index(nets)
        for point, net, counterpart in targets:
            label = label_of(point)
            start = new_points[counterpart]
            if point in plans and point not in failed_set:
                continue
            plan = None
            if label not in rebuilt:
                planner.opened = 0
                plan = planner.solve(net, planner.value(start), MASK, pools[start])
            if plan is None:
                rebuilt.add(label)
                plan = (planner.build_cost(start), ("build", start, False))
            plans[point] = plan[1]
            planner.pay(plan[1])
        print(f"Round {round_index}: {len(plans)} endpoints planned, {len(failed)} again, "
              f"on {len(patterns.examples)} counterexamples "
              f"in {time.time() - started:.0f} s, {len(rebuilt)} rebuilt whole")
        patch, counts, nodes = make_patch(placed, new, cells, frozen_name, new_signer, reuse_prover, reusable,
                                          protected, plans, targets, new_targets, new_points, bindings,
                                          arguments.rectify_at or [])
        failed, examples = prove_patch(placed, new, cells, patch, targets, new_points, added, frozen_name,
                                       new_signer, output_nets, placed_points, arguments, f"round{round_index}")
        if not failed:
            break
        for point in failed:
            print(f"Refuted in round {round_index}: {label_of(point)}")
            if point[0] == "inst" and point[1] in added:
                raise EcoError(f"the cone of the added register pin {label_of(point)} is not proved")
        if last:
            raise EcoError(f"the patch is not proved after {round_index} rounds, {len(failed)} endpoints "
                           f"refuted, first {label_of(failed[0])}")
        found = [example for example in examples if example is not None]
        taken = patterns.add(found[::max(1, len(found) // EXAMPLES_PER_ROUND)])
        if round_index == arguments.rounds - 1 or taken == 0:
            rebuilt.update(label_of(point) for point in failed)

    # A planted fault must be caught by the proof
    if arguments.plant_fault:
        moved = [move for move in patch.moves if move[0] == "inst" and move[1] in placed.netlist.instances
                 and (move[1], move[2]) not in {(point[1], point[2]) for point, _, _ in targets}]
        if not moved:
            raise EcoError("no rewired frozen gate to plant the fault on")
        fault = moved[0]
        patch.moves.remove(fault)
        print(f"Planted fault: {fault[1]}/{fault[2]} left on its frozen net")
        failed, _ = prove_patch(placed, new, cells, patch, targets, new_points, added, frozen_name, new_signer,
                                output_nets, placed_points, arguments, "fault")
        if failed:
            raise EcoError(f"the patch is not proved at {len(failed)} endpoints, first {label_of(failed[0])}, "
                           f"behind the rewired pin {fault[1]}/{fault[2]}")
        raise EcoError("the planted fault was not caught by the proof")

    write_outputs(arguments, patch, counts, nodes, plans, targets, new_targets, new, cells, added,
                  frozen_name, changed, rebuilt, placed)
    print(f"Done in {time.time() - started:.0f} s")
    return 0


# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------
def clock_lines(new, cells, added, frozen_name, patch):
    """Clock pins of the added registers: an added gate's output, or the
    clock net of the frozen registers that share it."""
    lines = []
    groups = {}
    for name in added:
        cell = cells[new.netlist.instances[name][0]]
        for pin in sorted(cell.clocks):
            net = new.inputs[name][pin]
            source = new.driver.get(net)
            if source is not None and source[0] == "inst" and source[1] in added:
                lines.append(f"clock {quote(name)} {quote(pin)} net {patch.build(net)}")
                continue
            if net not in groups:
                groups[net] = f"eco_clock_{len(groups)}"
            lines.append(f"clock {quote(name)} {quote(pin)} group {groups[net]}")
    peers = {group: [] for group in groups.values()}
    for name, frozen in frozen_name.items():
        if name in added:
            continue
        cell = cells[new.netlist.instances[name][0]]
        for pin in sorted(cell.clocks):
            net = new.inputs[name].get(pin)
            if net in groups:
                peers[groups[net]].append(frozen)
    for group, names in peers.items():
        if not names:
            raise EcoError(f"clock group {group} of the added registers has no frozen register to follow")
        lines.append(f"clock_peers {group} " + " ".join(quote(name) for name in names))
    return lines


def endpoint_group(point, placed):
    kind, name, pin = point
    if kind == "port":
        return ("ports", "output port")
    parts = name.split(".")
    module = ".".join(parts[:2]) if parts[0] == "u_fill_engine" else parts[0]
    master = placed.netlist.instances[name][0]
    if master.startswith("ICG"):
        return (module, "clock gate enable")
    if master.startswith("fakeram"):
        return (module, "macro " + pin.split("[")[0])
    return (module, "register")


def layout_effect(placed, graph):
    """Frozen cells that drive nothing once the patch is in, their nets,
    and the other frozen nets whose pins the patch changes."""
    def loads(netlist_graph):
        found = {}
        for name, pins in netlist_graph.inputs.items():
            for pin, net in pins.items():
                found.setdefault(net, set()).add((name, pin))
        return found

    before = loads(placed)
    after = loads(graph)
    outputs = {}
    for net, (kind, name, _) in graph.driver.items():
        if kind == "inst":
            outputs.setdefault(name, []).append(net)
    ports = {graph.resolve(bit) for port, direction in graph.netlist.ports.items() if direction == "output"
             for bit in graph.netlist.bits(port)}
    removed = set()
    stack = list(placed.inputs)
    while stack:
        name = stack.pop()
        if name in removed or name not in placed.inputs or placed.is_boundary(name) or not placed.inputs[name]:
            continue
        nets = outputs.get(name, [])
        if not nets or any(after.get(net) or net in ports for net in nets):
            continue
        removed.add(name)
        for pin, net in graph.inputs[name].items():
            after[net].discard((name, pin))
            source = graph.driver.get(net)
            if source is not None and source[0] == "inst":
                stack.append(source[1])
    removed_nets = {net for name in removed for net in outputs.get(name, [])}
    changed = {net for net in before if before[net] != after.get(net, set())} - removed_nets
    return removed, removed_nets, changed


def write_outputs(arguments, patch, counts, nodes, plans, targets, new_targets, new, cells, added,
                  frozen_name, changed, rebuilt, placed):
    before = (len(patch.tentative), len(patch.built))
    clocks = clock_lines(new, cells, added, frozen_name, patch)

    # Spare cells stay as they are, and a patch of the spare kinds holds
    # no other cell
    for kind, name, pin, _ in patch.moves:
        if kind == "inst" and SPARE_NAME.match(name):
            raise EcoError(f"the patch moves pin {name}/{pin} of a spare cell")
    for identifier, edge in patch.boundaries.items():
        if edge.startswith("cell ") and SPARE_NAME.match(edge.split(" ")[1].strip("{}")):
            raise EcoError(f"the patch reads {edge}, a spare cell")
    if arguments.allowed is not None:
        for name, master, origin, kind in patch.new_cells:
            if master not in arguments.allowed:
                raise EcoError(f"patch cell {name} ({kind} of {origin}) is a {master}, which is no spare kind")
    if (len(patch.tentative), len(patch.built)) != before:
        raise EcoError("a clock pin of an added register needs cells that the patch did not prove")
    changed_registers = sorted({point[1] for point, _, _ in targets if point[0] == "inst"})
    kinds = {}
    for _, _, _, kind in patch.new_cells:
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(arguments.output, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {arguments.old}, {arguments.new} "
                  f"and {arguments.database}\n")
        out.write(f"summary endpoints {len(changed)} cells {len(patch.new_cells)} added {len(added)} "
                  f"removed {len(REMOVED_REGISTERS)} changed {len(changed_registers)} rewired {counts['rewired']} "
                  f"rebuilt {len(rebuilt)}\n")
        for name in added:
            out.write(f"register_added {quote(name)} {new.netlist.instances[name][0]}\n")
        for name in REMOVED_REGISTERS:
            out.write(f"register_removed {quote(name)}\n")
        for name in changed_registers:
            out.write(f"register_changed {quote(name)}\n")
        for name, master, origin, kind in patch.new_cells:
            out.write(f"cell {name} {master} {quote(origin)} {kind}\n")
        for name, pin, identifier in patch.connections:
            out.write(f"connect {name} {quote(pin)} {identifier}\n")
        for identifier, edge in patch.boundaries.items():
            out.write(f"boundary {identifier} {edge}\n")
        for kind, name, pin, identifier in patch.moves:
            if kind == "port":
                out.write(f"endpoint port {quote(name)} {identifier}\n")
            else:
                out.write(f"endpoint inst {quote(name)} {quote(pin)} {identifier}\n")
        for line in clocks:
            out.write(line + "\n")

    # Report: rectification points and their frozen endpoints
    # Rectification points: the frozen net whose loads on the path take a
    # new driver or a patch gate, with the frozen endpoints behind it
    behind = {}
    for point, net, _ in targets:
        stack = [(plans[point], net)]
        while stack:
            node, frozen_net = stack.pop()
            if node[0] == "descend":
                _, _, name, belows = node
                stack.extend((below, placed.inputs[name][bit]) for bit, below in belows)
            elif node[0] == "patch":
                behind.setdefault((frozen_net, f"patch {node[2]}"), set()).add(point)
            elif node[0] in ("build", "frozen", "pair"):
                kind = {"build": "new net", "frozen": "frozen net", "pair": "new gate"}[node[0]]
                behind.setdefault((frozen_net, kind), set()).add(point)
    with open(arguments.report, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py\n")
        out.write(f"cells of the added registers' cones {counts['added_cones']}\n")
        out.write(f"new cells {len(patch.new_cells)}: " +
                  ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        out.write(f"frozen gates kept: {counts['rewired']} rewired in place, {counts['copied']} copied, "
                  f"{counts['passed']} buffers passed over\n")
        out.write(f"patch gates {counts['patched']}, endpoints driven anew {counts['driven']}, "
                  f"frozen nets read by the new cones {patch.reused}\n")
        removed, removed_nets, changed_nets = layout_effect(placed, prove_patch.graph)
        out.write(f"frozen cells left driving nothing: {len(removed)}, their nets {len(removed_nets)}\n")
        out.write(f"frozen nets whose pins change: {len(changed_nets)}\n")
        out.write(f"endpoints rebuilt whole: {len(rebuilt)}\n")
        for label in sorted(rebuilt):
            out.write(f"rebuilt {label}\n")
        fanout = {}
        for pins in placed.inputs.values():
            for net in pins.values():
                fanout[net] = fanout.get(net, 0) + 1
        out.write("points: frozen net, its fanout, what drives its loads on the path, frozen endpoints behind "
                  "it, first endpoint\n")
        for (net, kind), points in sorted(behind.items(), key=lambda item: (-len(item[1]), item[0])):
            out.write(f"point {net} {fanout.get(net, 0)} {kind.replace(' ', '_')} {len(points)} "
                      f"{label_of(sorted(points)[0])}\n")

        # Changed frozen endpoints by module and pin kind, with the points
        # that serve them
        groups = {}
        for (net, kind), points in behind.items():
            for point in points:
                groups.setdefault(endpoint_group(point, placed), [set(), set()])[1].add((net, kind))
        for point, _, _ in targets:
            groups.setdefault(endpoint_group(point, placed), [set(), set()])[0].add(point)
        out.write("groups: module, endpoint kind, frozen endpoints, rectification points serving them\n")
        for (module, kind), (points, served) in sorted(groups.items()):
            out.write(f"group {module} {kind} {len(points)} {len(served)}\n")
    print(f"Patch: {counts['added_cones']} cells in the cones of the added registers")
    print(f"Patch: {len(removed)} frozen cells left driving nothing, {len(changed_nets)} frozen nets whose "
          f"pins change, {len(behind)} rectification points")
    print(f"Patch: {len(patch.new_cells)} new cells (" +
          ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")")
    print(f"Patch: {counts['rewired']} frozen gates rewired in place, {counts['copied']} copied, "
          f"{counts['patched']} patch gates, {counts['driven']} endpoints driven anew, "
          f"{len(rebuilt)} endpoints rebuilt whole, {patch.reused} frozen nets read by new cones")


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the routed netlist")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell used")
    parser.add_argument("--rebuild", nargs="*", metavar="ENDPOINT", help="endpoints rebuilt whole from the start")
    parser.add_argument("--plant-fault", action="store_true",
                        help="leave one rewired pin on its frozen net and expect the proof to fail")
    parser.add_argument("--rounds", type=int, default=6, help="rounds of planning and proof")
    parser.add_argument("--pattern-room", type=int, default=2048,
                        help="pattern positions that the solver's counterexamples may take")
    parser.add_argument("--no-refine", dest="refine", action="store_false",
                        help="rebuild refuted endpoints whole without asking for counterexamples")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-timeout-ms", type=int, default=20000)
    parser.add_argument("--prefix", default="eco", help="prefix of the names of the patch's cells and nets")
    parser.add_argument("--rectify-at", nargs="+", metavar="INSTANCE",
                        help="make the patch at the outputs of these instances, which the new netlist keeps whole")
    parser.add_argument("--spare-plan", help="build the patch from the cells of this spare plan alone")
    parser.add_argument("--changed-from", help="netlist of the full library that finds the changed endpoints, "
                        "where --new is synthesized from the spare kinds")
    parser.add_argument("--prove-mapped", metavar="NETLIST",
                        help="prove this netlist, the patch on spare cells, instead of making a patch")
    parser.add_argument("--map", help="the spare map that --prove-mapped follows")
    parser.add_argument("--output")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    if not arguments.prove_mapped and not (arguments.output and arguments.report):
        parser.error("--output and --report are needed to make a patch")
    if arguments.prove_mapped and not arguments.output:
        arguments.output = arguments.prove_mapped + ".proof"
    arguments.allowed = None
    global PREFIX
    PREFIX = arguments.prefix
    sys.setrecursionlimit(100000)
    try:
        if arguments.prove_mapped:
            return prove_mapped(arguments)
        return run(arguments)
    except EcoError as error:
        print(f"ERROR eco_patch: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
