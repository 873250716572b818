#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_breakdown.py  Cells added by the ECO, by cause and module
# ----------------------------------------------------------------------
import argparse
import glob
import hashlib
import importlib.util
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

spec = importlib.util.spec_from_file_location("eco_cones", Path(__file__).with_name("eco_cones.py"))
eco_cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_cones)

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

CAUSES = ("new function", "rebuilt copy", "stage buffer", "repair, hold")

# Patch runs split the cone cells by the kind that the cone file gives them
PATCH_CAUSES = ("new function", "for frozen endpoints", "gate copy", "patch gate", "inverter", "stage buffer",
                "repair, hold")
KIND_CAUSE = {"copy": "gate copy", "patch": "patch gate", "inverter": "inverter"}
PATCH_KINDS = ("built",) + tuple(KIND_CAUSE)
CELL_LINE = re.compile(r"cell (\S+) (\S+) \{([^}]*)\}(?: (\S+))?")

# Names that flow/eco.tcl gives the cells it makes
CONE_CELL = re.compile(r"eco_\d+")
STAGE_CELLS = (
    ("leaf clock buffers", re.compile(r"eco_clkbuf_\d+")),
    ("branch clock buffers", re.compile(r"eco_clkbranch_\d+")),
    ("gate clock taps", re.compile(r"eco_clktap_\d+")),
    ("clock load cells", re.compile(r"eco_clkload_\d+")),
    ("scan-enable buffers", re.compile(r"eco_sebuf_\d+")),
    ("constant ties", re.compile(r"eco_tie_\d+")),
)
ROUTED_HOLD_CELL = re.compile(r"eco_hold_\d+")

# Names that the repair commands give their cells
REPAIR_CELLS = (
    ("repair buffers", re.compile(r"(rebuffer|load_slew)\d+")),
    ("repair rebuilt logic", re.compile(r"remap\d+")),
    ("repair hold buffers", re.compile(r"hold\d+")),
)

GROUP_CAUSE = {"new registers": CAUSES[0], "hold cells on routed wires": CAUSES[3]}
GROUP_CAUSE.update((label, CAUSES[2]) for label, _ in STAGE_CELLS)
GROUP_CAUSE.update((label, CAUSES[3]) for label, _ in REPAIR_CELLS)

RANDOM_BITS = 1024
MASK = (1 << RANDOM_BITS) - 1
EXHAUSTIVE_LIMIT = 20
CANDIDATE_LIMIT = 16


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def default_liberty():
    library = os.environ.get("LIB_DIR")
    if not library:
        raise BreakdownError("give --liberty, or set LIB_DIR to the platform's NLDM folder")
    files = []
    for threshold in ("LVT", "SLVT"):
        files += sorted(glob.glob(f"{library}/asap7sc7p5t_*_{threshold}_SS_nldm_2*.lib*"))
    files += sorted(glob.glob(f"{library}/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*"))
    files += sorted(glob.glob(f"{library}/fakeram*.lib"))
    if not files:
        raise BreakdownError(f"no Liberty file in {library}")
    return files


def braced(text):
    return re.findall(r"\{([^}]*)\}", text)


class Cones:
    def __init__(self, path, cells):
        self.added = {}
        self.cells = {}
        self.origin = {}
        self.kind = {}
        self.pins = defaultdict(list)
        self.endpoints = []
        self.summary = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                kind = fields[0]
                if kind == "summary":
                    self.summary = dict(zip(fields[1::2], map(int, fields[2::2])))
                elif kind == "register_added":
                    self.added[braced(line)[0]] = fields[-1]
                elif kind == "cell":
                    found = CELL_LINE.fullmatch(line.strip())
                    if not found:
                        raise BreakdownError(f"{path}:{number}: cannot read the line {line.strip()!r}")
                    name, master, origin, cell_kind = found.groups()
                    if master not in cells:
                        raise BreakdownError(f"{path}:{number}: {name} is a {master}, "
                                             "which no Liberty file defines")
                    if cell_kind is not None and cell_kind not in PATCH_KINDS:
                        raise BreakdownError(f"{path}:{number}: {name} is of the kind {cell_kind!r}, which is "
                                             f"none of {', '.join(PATCH_KINDS)}")
                    self.cells[name] = master
                    self.origin[name] = origin
                    self.kind[name] = cell_kind
                elif kind == "connect":
                    self.pins[fields[1]].append((braced(line)[0], fields[-1]))
                elif kind == "endpoint":
                    names = braced(line)
                    if fields[1] == "inst":
                        self.endpoints.append((names[0], names[1], fields[-1]))
                    else:
                        self.endpoints.append((None, names[0], fields[-1]))
                elif kind == "clock":
                    if fields[-2] == "net":
                        names = braced(line)
                        self.endpoints.append((names[0], names[1], fields[-1]))
                elif kind not in ("register_removed", "register_changed", "boundary", "clock_peers"):
                    raise BreakdownError(f"{path}:{number}: cannot read the line {line.strip()!r}")
        if self.summary is None:
            raise BreakdownError(f"{path}: no summary line")

        # A patch cone file gives every cell its kind, an older one none
        untyped = [name for name, cell_kind in self.kind.items() if cell_kind is None]
        self.patch = len(untyped) < len(self.kind)
        if self.patch and untyped:
            raise BreakdownError(f"{path}: {untyped[0]} and {len(untyped) - 1} more cells have no kind, "
                                 f"the other {len(self.kind) - len(untyped)} have one")
        for name in self.pins:
            if name not in self.cells:
                raise BreakdownError(f"{path}: {name} has connections but no cell line")
        if len(self.cells) != self.summary["cells"] or len(self.added) != self.summary["added"]:
            raise BreakdownError(f"{path}: {len(self.cells)} cells and {len(self.added)} registers against the "
                                 f"summary's {self.summary['cells']} and {self.summary['added']}")

        # Drivers of the cone nets, from the outputs of each cell
        self.driver = {}
        self.inputs = defaultdict(list)
        for name, pins in self.pins.items():
            cell = cells[self.cells[name]]
            for pin, net in pins:
                if pin.split("[")[0] in cell.outputs:
                    self.driver[net] = name
                else:
                    self.inputs[name].append(net)

    def served(self):
        """Endpoints, by index, whose cones each cell serves."""
        served = defaultdict(set)
        for index, (_, _, net) in enumerate(self.endpoints):
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen or current not in self.driver:
                    continue
                seen.add(current)
                cell = self.driver[current]
                served[cell].add(index)
                stack.extend(self.inputs[cell])
        for name in self.cells:
            if name not in served:
                raise BreakdownError(f"cone cell {name} serves no endpoint of the cone file")
        return served

    def modules(self, served, endpoint_modules):
        return {cell: set().union(*(endpoint_modules[index] for index in indices))
                for cell, indices in served.items()}


def read_log(path):
    with open(path) as handle:
        text = handle.read()

    def number(pattern, required=True):
        found = re.findall(pattern, text, re.M)
        if not found:
            if required:
                raise BreakdownError(f"{path}: no line matches {pattern!r}")
            return 0
        return sum(int(value) for value in found)

    return {
        "added": number(r"^ECO cells added: (\d+)$"),
        "removed": number(r"^ECO cells removed: (\d+)$"),
        "cone cells": number(r"^ECO cones: endpoints \d+ cells (\d+) "),
        "new registers": number(r"^ECO cones: endpoints \d+ cells \d+ added (\d+) "),
        "leaf clock buffers": number(r"^ECO leaf buffers for new flops: (\d+)$"),
        "branch clock buffers": number(r"^ECO branch buffers for the leaf buffers: (\d+)$"),
        "gate clock taps": len(re.findall(r"^ECO gate tap ", text, re.M)),
        "scan-enable buffers": number(r"^ECO scan-enable buffers for new flops: (\d+) on"),
        "hold cells on routed wires": len(re.findall(r"^ECO hold cell ", text, re.M)),
        "design buffers": number(r"RSZ-0038\] Inserted (\d+) buffers", False),
        "setup buffers": number(r"RSZ-0040\] Inserted (\d+) buffers", False),
        "buffers taken out": number(r"RSZ-0059\] Removed (\d+) buffers", False),
        "repair hold buffers": number(r"RSZ-0032\] Inserted (\d+) hold buffers", False),
        "rebuilt cones": number(r"RSZ-9903\] Rebuilt (\d+) cones", False),
    }


def read_patch_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BreakdownError(f"cannot read the patch report: {error}")
    added = re.search(r"^cells of the added registers' cones (\d+)$", text, re.M)
    made = re.search(r"^new cells (\d+): (.*)$", text, re.M)
    if not added or not made:
        raise BreakdownError(f"{path}: no line of the added registers' cones or of the new cells")
    kinds = {}
    for item in made.group(2).split(", "):
        found = re.fullmatch(r"(\w+) (\d+)", item)
        if not found:
            raise BreakdownError(f"{path}: cannot read {item!r} of the new cells")
        kinds[found.group(1)] = int(found.group(2))
    if sum(kinds.values()) != int(made.group(1)):
        raise BreakdownError(f"{path}: the new cells by kind add up to {sum(kinds.values())}, not {made.group(1)}")
    return int(added.group(1)), kinds


def module_of(name):
    """Top-level instance path, two levels inside the fill engine."""
    if not name.startswith("u_"):
        return "top"
    parts = name.split(".")
    if parts[0] == "u_fill_engine" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def is_physical(master):
    return master.startswith(PHYSICAL)


# ----------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------
class Fanout:
    """Modules of the registers, macros and ports that a cell's outputs
    reach through combinational cells."""

    def __init__(self, graph, known=None):
        self.graph = graph
        self.known = known or {}
        self.loads = defaultdict(list)
        for name, pins in graph.inputs.items():
            for net in pins.values():
                self.loads[net].append(name)
        self.outputs = defaultdict(list)
        for net, (kind, name, _) in graph.driver.items():
            if kind == "inst":
                self.outputs[name].append(net)
        self.ports = set()
        for port, direction in graph.netlist.ports.items():
            if direction == "output":
                self.ports.update(graph.resolve(bit) for bit in graph.netlist.bits(port))
        self.memo = {}

    def net_modules(self, start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            loads = self.loads.get(net, [])
            through = [load for load in loads if load not in self.known and not self.graph.is_boundary(load)]
            if not expanded:
                stack.append((net, True))
                stack.extend((output, False) for load in through for output in self.outputs[load]
                             if output not in self.memo)
                continue
            modules = {"top"} if net in self.ports else set()
            for load in loads:
                if load in self.known:
                    modules |= self.known[load]
                elif self.graph.is_boundary(load):
                    modules.add(module_of(load))
                else:
                    for output in self.outputs[load]:
                        modules |= self.memo.get(output, set())
            self.memo[net] = modules
        return self.memo[start]

    def cell_modules(self, name):
        modules = set()
        for net in self.outputs[name]:
            modules |= self.net_modules(net)
        if not modules:
            raise BreakdownError(f"{name} reaches no register, macro or port")
        return modules


def place(modules):
    """A cell that serves several modules is counted as shared."""
    return next(iter(modules)) if len(modules) == 1 else "shared"


# ----------------------------------------------------------------------
# Rebuilt copies
# ----------------------------------------------------------------------
# A cone cell is a rebuilt copy when each of its outputs, with the state
# of every new register held at 0, computes the same function of the
# shared registers, macro outputs and ports as some non-constant net of
# the frozen netlists. Registers take one random state each, shared by
# both netlists, and QN is its inverse. Candidates are the frozen nets
# with the same values on 1,024 random patterns, and every match is
# proved, over every input pattern up to 20 inputs and else by the
# solver. An output that is constant with the new registers at 0 is new
# function. Outputs that are constant or nearly so on the patterns are
# only compared with frozen nets that read the same inputs, because the
# patterns cannot tell such functions apart.
def state_vector(edge):
    kind, _, rest = edge.partition(" ")
    if kind == "register":
        name, _, pin = rest.rpartition(" ")
        if pin in ("Q", "QN"):
            seed = int.from_bytes(hashlib.sha256(f"state {name}".encode()).digest()[:8], "little")
            state = random.Random(seed).getrandbits(RANDOM_BITS)
            return state if pin == "Q" else MASK ^ state
    seed = int.from_bytes(hashlib.sha256(edge.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(RANDOM_BITS)


def informative(value):
    ones = bin(value).count("1")
    return eco_cones.INFORMATIVE_ONES <= ones <= RANDOM_BITS - eco_cones.INFORMATIVE_ONES


class Netside:
    """One netlist's simulator, values and inputs of each net."""

    def __init__(self, graph, label):
        self.graph = graph
        self.label = label
        self.signer = eco_cones.Signer(graph, eco_cones.register_key)
        self.simulator = eco_cones.Simulator(graph, self.signer)
        self.values = {}
        self.supports = {}
        self.outputs = defaultdict(list)
        for net, (kind, name, _) in graph.driver.items():
            if kind == "inst":
                self.outputs[name].append(net)
        self.loaded = {net for pins in graph.inputs.values() for net in pins.values()}
        for port, direction in graph.netlist.ports.items():
            if direction == "output":
                self.loaded.update(graph.resolve(bit) for bit in graph.netlist.bits(port))

    def simulate(self):
        for net, (kind, name, _) in self.graph.driver.items():
            if kind == "inst" and not self.graph.is_boundary(name):
                self.simulator.value(net, state_vector, MASK, self.values)

    def value(self, net):
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        return self.simulator.value(net, state_vector, MASK, self.values)

    def index(self):
        nets = defaultdict(list)
        for net, value in self.values.items():
            if value not in (0, MASK):
                nets[value].append(net)
        return nets

    def support(self, start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.supports:
                continue
            edge = self.signer.boundary(net)
            if edge is not None:
                self.supports[net] = frozenset() if edge.startswith("const") else frozenset([edge])
                continue
            sources = list(self.graph.inputs[self.graph.driver[net][1]].values())
            if not expanded:
                stack.append((net, True))
                stack.extend((source, False) for source in sources if source not in self.supports)
                continue
            self.supports[net] = frozenset().union(*(self.supports[source] for source in sources))
        return self.supports[start]


def decide(pairs, new, scratch, solver, timeout_ms):
    """Each pair (frozen side, frozen net, new net) as 'equal', 'differ' or
    'unknown'."""
    answers = [None] * len(pairs)
    wide = []
    for index, (old, old_net, new_net) in enumerate(pairs):
        if old.value(old_net) != new.value(new_net):
            answers[index] = "differ"
            continue
        old_inputs, _ = old.simulator.cone(old_net)
        new_inputs, _ = new.simulator.cone(new_net)
        names = (old_inputs | new_inputs) - {"const 0", "const 1"}
        if len(names) > EXHAUSTIVE_LIMIT:
            wide.append(index)
            continue
        vectors, full = eco_cones.exhaustive_vectors(names)
        same = (old.simulator.value(old_net, vectors.get, full, {})
                == new.simulator.value(new_net, vectors.get, full, {}))
        answers[index] = "equal" if same else "differ"
    if wide:
        sys.setrecursionlimit(100000)
        path = os.path.join(scratch, f"copies_{len(os.listdir(scratch))}.smt2")
        with open(path, "w") as out:
            out.write("(set-logic QF_UF)\n")
            out.write(f"(set-option :timeout {timeout_ms})\n")
            writer = eco_cones.SmtWriter(out)
            for index in wide:
                old, old_net, new_net = pairs[index]
                old_name = writer.net(old.simulator, old.label, old_net)
                new_name = writer.net(new.simulator, new.label, new_net)
                out.write(f"(push 1)\n(assert (distinct {old_name} {new_name}))\n(check-sat)\n(pop 1)\n")
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
        words = result.stdout.split()
        if len(words) != len(wide) or any(word not in ("sat", "unsat", "unknown") for word in words):
            raise BreakdownError(f"the solver gave {len(words)} answers for {len(wide)} queries "
                                 f"(exit {result.returncode}): {result.stderr[-200:]}")
        for index, word in zip(wide, words):
            answers[index] = {"unsat": "equal", "sat": "differ", "unknown": "unknown"}[word]
    return answers


def copy_test(cone_names, new, frozen_sides, scratch, solver, timeout_ms):
    """Verdict of each cone cell: 'copy', 'constant', 'new' or 'unknown'."""
    indexes = [(side, side.index()) for side in frozen_sides]
    verdicts = {}
    output_state = {}
    queues = {}

    # Constant outputs are proved constant or else compared like the rest.
    constant_pairs = []
    for name in cone_names:
        for net in new_outputs(new, name):
            value = new.values[net]
            if value in (0, MASK):
                constant_pairs.append((frozen_sides[0], "1'b1" if value else "1'b0", net))
            else:
                output_state[net] = None
    for (_, _, net), answer in zip(constant_pairs, decide(constant_pairs, new, scratch, solver, timeout_ms)):
        output_state[net] = "constant" if answer == "equal" else ("unknown" if answer == "unknown" else None)

    for net, state in output_state.items():
        if state is not None:
            continue
        value = new.values[net]
        candidates = []
        for side, index in indexes:
            found = [(side, old_net) for old_net in index.get(value, [])]
            if not informative(value):
                inputs = new.support(net)
                found = [(side, old_net) for side, old_net in found if side.support(old_net) == inputs]
            candidates += found
        queues[net] = candidates[:CANDIDATE_LIMIT]
        output_state[net] = "new" if not candidates else None

    undecided = Counter()
    while True:
        pending = [(net, queues[net].pop(0)) for net, state in output_state.items()
                   if state is None and queues[net]]
        if not pending:
            break
        pairs = [(side, old_net, net) for net, (side, old_net) in pending]
        for (net, _), answer in zip(pending, decide(pairs, new, scratch, solver, timeout_ms)):
            if answer == "equal":
                output_state[net] = "copy"
            elif answer == "unknown":
                undecided[net] += 1
    for net, state in output_state.items():
        if state is None:
            output_state[net] = "unknown" if undecided[net] else "new"

    for name in cone_names:
        states = {output_state[net] for net in new_outputs(new, name)}
        if "unknown" in states:
            verdicts[name] = "unknown"
        elif states == {"copy"}:
            verdicts[name] = "copy"
        elif states == {"constant"}:
            verdicts[name] = "constant"
        else:
            verdicts[name] = "new"
    return verdicts


# A cone whose endpoint computes its frozen function with the new
# registers at 0 holds no new function by the endpoint's reading, however
# synthesis has split it into nets. This reading is reported beside the
# breakdown, which follows the nets.
def endpoint_test(cones, new, frozen, scratch, solver, timeout_ms):
    pairs = []
    indices = []
    answers = ["changed"] * len(cones.endpoints)
    for index, (name, pin, _) in enumerate(cones.endpoints):
        if name in cones.added:
            continue
        nets = []
        for side in (frozen, new):
            if name is None:
                nets.append(side.graph.resolve(pin))
            elif name in side.graph.inputs and pin in side.graph.inputs[name]:
                nets.append(side.graph.inputs[name][pin])
            else:
                raise BreakdownError(f"endpoint {name}/{pin} of the cone file is not in {side.graph.netlist.path}")
        pairs.append((frozen, nets[0], nets[1]))
        indices.append(index)
    for index, answer in zip(indices, decide(pairs, new, scratch, solver, timeout_ms)):
        answers[index] = answer
    return answers


def new_outputs(side, name):
    """Outputs of a cell that drive a load or a port."""
    nets = side.outputs[name]
    return [net for net in nets if net in side.loaded] or nets


# ----------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def module_order(module):
    return (module in ("top", "shared"), module == "shared", module)


def breakdown(arguments):
    cells = eco_cones.read_liberty(arguments.liberty or default_liberty())
    log = read_log(arguments.log)
    cones = Cones(arguments.cones, cells)

    frozen_netlist = eco_cones.read_netlist(arguments.frozen_netlist)
    eco_netlist = eco_cones.read_netlist(arguments.eco_netlist)
    frozen_graph = eco_cones.Graph(frozen_netlist, cells)
    eco_graph = eco_cones.Graph(eco_netlist, cells)

    # Added and removed cells, without fillers and taps, which the stage's
    # own count leaves out as well
    frozen_masters = {name: master for name, (master, _) in frozen_netlist.instances.items()}
    eco_masters = {name: master for name, (master, _) in eco_netlist.instances.items()}
    for name, master in eco_masters.items():
        if name in frozen_masters and frozen_masters[name] != master and not is_physical(master):
            raise BreakdownError(f"{name} is a {frozen_masters[name]} in the frozen netlist and a {master} in the "
                                 "ECO netlist, but frozen cells are held under dont_touch")
    added = sorted(name for name, master in eco_masters.items()
                   if name not in frozen_masters and not is_physical(master))
    removed = sorted(name for name, master in frozen_masters.items()
                     if name not in eco_masters and not is_physical(master))
    if arguments.removed:
        with open(arguments.removed) as handle:
            listed = sorted(line.strip().replace("\\", "") for line in handle if line.strip())
        if listed != removed:
            extra = sorted(set(listed) ^ set(removed))
            raise BreakdownError(f"{arguments.removed} and the netlists differ in {len(extra)} removed cells, "
                                 f"first {extra[0]}")
    if len(added) != log["added"]:
        raise BreakdownError(f"{len(added)} cells added between the netlists, the log says {log['added']}")
    if len(removed) != log["removed"]:
        raise BreakdownError(f"{len(removed)} cells removed between the netlists, the log says {log['removed']}")
    for name in cones.added:
        if name not in eco_masters or name in frozen_masters:
            raise BreakdownError(f"new register {name} of the cone file is not new in the ECO netlist")

    # Cause and group of each added cell, by name
    group = {}
    for name in added:
        if name in cones.added:
            group[name] = "new registers"
        elif CONE_CELL.fullmatch(name):
            if name not in cones.cells:
                raise BreakdownError(f"cannot classify {name}: it is no cell of the cone file")
            group[name] = "cone cells"
        elif ROUTED_HOLD_CELL.fullmatch(name):
            group[name] = "hold cells on routed wires"
        else:
            for label, pattern in STAGE_CELLS + REPAIR_CELLS:
                if pattern.fullmatch(name):
                    group[name] = label
                    break
            else:
                raise BreakdownError(f"cannot classify {name} ({eco_masters[name]}): no rule of the ECO stage or of "
                                     "repair names it")
    counts = Counter(group.values())

    # Counts against the stage log
    checks = [
        ("new registers", counts["new registers"], log["new registers"]),
        ("leaf clock buffers", counts["leaf clock buffers"], log["leaf clock buffers"]),
        ("branch clock buffers", counts["branch clock buffers"], log["branch clock buffers"]),
        ("gate clock taps", counts["gate clock taps"], log["gate clock taps"]),
        ("hold cells on routed wires", counts["hold cells on routed wires"], log["hold cells on routed wires"]),
        ("repair hold buffers", counts["repair hold buffers"], log["repair hold buffers"]),
    ]
    for label, found, logged in checks:
        if found != logged:
            raise BreakdownError(f"{found} {label} in the ECO netlist, the log says {logged}")

    # Cells that repair may take out again: the cone cells, the scan-enable
    # buffers and its own buffers. The log counts the buffers that repair
    # took out and the cones that it rebuilt but names no cell, so the cells
    # gone are only held to those counts. Cone inverters may be among the
    # buffers taken out: on E17 the log counts more than the buffers gone,
    # and two inverter pairs of the patch went with no rebuilt cell in their
    # place.
    if log["cone cells"] != len(cones.cells):
        raise BreakdownError(f"the log applied {log['cone cells']} cone cells, the cone file holds {len(cones.cells)}")
    cone_buffers = [name for name, master in cones.cells.items() if master.startswith("BUF")]
    gone_cone = [name for name in cones.cells if name not in eco_masters]
    removable = [
        ("cone cells", log["cone cells"], len(cones.cells) - len(gone_cone)),
        ("scan-enable buffers", log["scan-enable buffers"], counts["scan-enable buffers"]),
        ("repair buffers", log["design buffers"] + log["setup buffers"], counts["repair buffers"]),
    ]
    for label, made, found in removable:
        if found > made:
            raise BreakdownError(f"{found} {label} in the ECO netlist, but the log made {made}")
    gone = {label: made - found for label, made, found in removable}
    gone_buffers = (gone["scan-enable buffers"] + gone["repair buffers"]
                    + sum(1 for name in gone_cone if name in cone_buffers))
    gone_inverters = sum(1 for name in gone_cone if cones.cells[name].startswith("INV"))
    taken = log["buffers taken out"]
    rebuilt = log["rebuilt cones"]
    remapped = counts["repair rebuilt logic"]
    if gone_buffers > taken:
        raise BreakdownError(f"{gone_buffers} buffers of the stage, the cones and repair are gone from the ECO "
                             f"netlist, but the log took out {taken}")
    if taken > gone_buffers + gone_inverters:
        raise BreakdownError(f"the log took out {taken} buffers, but only {gone_buffers} buffers and "
                             f"{gone_inverters} cone inverters are gone from the ECO netlist")
    in_rebuilt = sum(gone.values()) - taken
    if not rebuilt and (in_rebuilt or remapped):
        raise BreakdownError(f"{in_rebuilt} cone cells are gone beside the buffers taken out and {remapped} "
                             "rebuilt cells added, but the log rebuilt no cone")
    if rebuilt and (in_rebuilt < rebuilt or remapped < rebuilt):
        raise BreakdownError(f"the log rebuilt {rebuilt} cones, but {in_rebuilt} cone cells are gone beside the "
                             f"buffers taken out and {remapped} rebuilt cells are in the ECO netlist")
    left = (counts["scan-enable buffers"] + counts["repair buffers"]
            + sum(1 for name in cone_buffers if name in eco_masters))

    # Modules. An endpoint on a kept frozen gate goes to the modules that
    # the gate drives.
    endpoint_fanout = Fanout(eco_graph)
    endpoint_modules = []
    for name, pin, _ in cones.endpoints:
        if name is None:
            endpoint_modules.append({"top"})
        elif name not in eco_graph.inputs:
            raise BreakdownError(f"endpoint {name}/{pin} of the cone file is not in {arguments.eco_netlist}")
        elif eco_graph.is_boundary(name):
            endpoint_modules.append({module_of(name)})
        else:
            endpoint_modules.append(endpoint_fanout.cell_modules(name))
    served = cones.served()
    cone_modules = cones.modules(served, endpoint_modules)
    known = {name: cone_modules[name] for name in cones.cells if name in eco_masters}
    eco_fanout = Fanout(eco_graph, known)
    frozen_fanout = Fanout(frozen_graph)
    module = {}
    for name in added:
        if group[name] == "new registers":
            module[name] = module_of(name)
        elif group[name] == "cone cells":
            module[name] = place(cone_modules[name])
        else:
            module[name] = place(eco_fanout.cell_modules(name))
    # A removed cell goes to the modules that it fed in the frozen netlist.
    removed_module = {name: place(frozen_fanout.cell_modules(name)) for name in removed}
    removed_counts = Counter(removed_module.values())
    present = [name for name in added if group[name] == "cone cells"]
    unit = "patch cells" if cones.patch else "cone cells"

    def table(causes, cause, last=None):
        counted = defaultdict(Counter)
        for name in added:
            counted[module[name]][cause[name]] += 1
        header = ["Module"] + [label.capitalize() for label in causes] + ["Added", "Removed"]
        if last:
            header.append(last[0])
        rows = []
        for name in sorted(set(counted) | set(removed_counts), key=module_order):
            row = [counted[name][label] for label in causes]
            rows.append([name] + row + [sum(row), removed_counts[name]] + ([last[1][name]] if last else []))
        totals = [sum(row[1 + index] for row in rows) for index in range(len(causes))]
        rows.append(["total"] + totals + [sum(totals), len(removed)] + ([sum(last[1].values())] if last else []))
        if sum(totals) != len(added) or any(cause[name] not in causes for name in added):
            raise BreakdownError(f"the table holds {sum(totals)} cells of {len(added)} added")
        print(rst_table(header, rows))
        print()

    def stage_rows():
        rows = []
        for label, _ in STAGE_CELLS:
            rows.append([label, CAUSES[2], counts[label], log.get(label, "")])
        return rows + [
            ["repair buffers", CAUSES[3], counts["repair buffers"], log["design buffers"] + log["setup buffers"]],
            ["repair rebuilt logic", CAUSES[3], counts["repair rebuilt logic"], ""],
            ["repair hold buffers", CAUSES[3], counts["repair hold buffers"], log["repair hold buffers"]],
            ["hold cells on routed wires", CAUSES[3], counts["hold cells on routed wires"],
             log["hold cells on routed wires"]],
            ["total", "", len(added), log["added"]],
        ]

    def closing_lines():
        buffers = sum(1 for name in gone_cone if name in cone_buffers)
        print(f"Taken out by repair: {gone['cone cells']} {unit} ({buffers} buffers, {gone_inverters} "
              f"inverters), {gone['scan-enable buffers']} scan-enable buffers and "
              f"{gone['repair buffers']} repair buffers, against {taken} buffers taken out and {rebuilt} cones "
              f"rebuilt by the log, which leaves {in_rebuilt} cells to the rebuilt cones.")
        print(f"Buffers: {log['scan-enable buffers']} scan-enable and {log['design buffers'] + log['setup buffers']} "
              f"repair buffers made, {taken} taken out by repair, {left} left.")

    if cones.patch:
        # The patch builds the cones of the added registers first and lists
        # their cells first, so the built cells that reach an added register
        # must be exactly the first ones that the report counts.
        report = arguments.patch_report or str(Path(arguments.cones).with_name("eco_patch.rpt"))
        reported, reported_kinds = read_patch_report(report)
        kinds = Counter(cones.kind.values())
        if kinds != Counter(reported_kinds):
            raise BreakdownError(f"the cone file has cells of each kind {dict(kinds)}, {report} says "
                                 f"{reported_kinds}")

        added_endpoints = {index for index, (name, _, _) in enumerate(cones.endpoints) if name in cones.added}
        reaching = [name for name in cones.cells if served[name] & added_endpoints]
        odd = [name for name in reaching if cones.kind[name] != "built"]
        if odd:
            raise BreakdownError(f"{odd[0]} ({cones.kind[odd[0]]}) and {len(odd) - 1} more cells that are not built "
                                 "reach an added register")
        built = [name for name in cones.cells if cones.kind[name] == "built"]
        if reaching != built[:len(reaching)] or len(reaching) != reported:
            first = next((name for name, other in zip(reaching, built) if name != other), None)
            raise BreakdownError(f"{len(reaching)} built cells reach an added register, {report} counts {reported}"
                                 + (f", and {first} is out of the cone file's order" if first else ""))
        new_function = set(reaching)

        def patch_cause(name):
            if cones.kind[name] != "built":
                return KIND_CAUSE[cones.kind[name]]
            return PATCH_CAUSES[0] if name in new_function else PATCH_CAUSES[1]

        cause = {name: patch_cause(name) if group[name] == "cone cells" else GROUP_CAUSE[group[name]]
                 for name in added}
        table(PATCH_CAUSES, cause)

        kept = Counter(cause[name] for name in present)
        planned = Counter(patch_cause(name) for name in cones.cells)
        origin = [
            ["new registers", PATCH_CAUSES[0], counts["new registers"], log["new registers"]],
            ["built, added registers' cones", PATCH_CAUSES[0], kept[PATCH_CAUSES[0]], planned[PATCH_CAUSES[0]]],
            ["built, frozen endpoints", PATCH_CAUSES[1], kept[PATCH_CAUSES[1]], planned[PATCH_CAUSES[1]]],
            ["copies of kept frozen gates", PATCH_CAUSES[2], kept[PATCH_CAUSES[2]], planned[PATCH_CAUSES[2]]],
            ["patch gates", PATCH_CAUSES[3], kept[PATCH_CAUSES[3]], planned[PATCH_CAUSES[3]]],
            ["inverters", PATCH_CAUSES[4], kept[PATCH_CAUSES[4]], planned[PATCH_CAUSES[4]]],
            ["patch cells, all", "", len(present), log["cone cells"]],
        ]
        print(rst_table(["Origin", "Cause", "Netlist", "Made"], origin + stage_rows()))
        print()
        print(f"Patch cells: {len(present)} of {len(cones.cells)} left in the ECO netlist; {len(new_function)} built "
              f"cells reach an added register, as {report} counts, and are the first built cells of the cone file.")
        closing_lines()
        shared = sum(1 for name in added if module[name] == "shared")
        print(f"Shared: {shared} added and {removed_counts['shared']} removed cells serve more than one module.")
        return 0

    # New function or rebuilt copy
    new_outputs_of = defaultdict(list)
    for net, (kind, driver, pin) in eco_graph.driver.items():
        if kind == "inst" and driver in cones.added:
            new_outputs_of[driver].append((net, pin))
    tied = {}
    for register, outputs in new_outputs_of.items():
        for net, pin in outputs:
            if pin not in ("Q", "QN") and not pin.startswith("GCLK"):
                raise BreakdownError(f"new register {register} drives {pin}, which has no state to hold")
            if pin in ("Q", "QN"):
                tied[net] = "1'b0" if pin == "Q" else "1'b1"
    for pins in eco_graph.inputs.values():
        for bit, net in pins.items():
            if net in tied:
                pins[bit] = tied[net]

    new_side = Netside(eco_graph, "n")
    new_side.simulate()
    frozen_sides = [Netside(frozen_graph, "f")]
    if arguments.frozen_synth:
        frozen_sides.append(Netside(eco_cones.Graph(eco_cones.read_netlist(arguments.frozen_synth), cells), "s"))
    for side in frozen_sides:
        side.simulate()

    with tempfile.TemporaryDirectory(prefix="eco_breakdown_") as scratch:
        verdicts = copy_test(present, new_side, frozen_sides, scratch, arguments.solver,
                             arguments.solver_timeout_ms)
        endpoint_answers = endpoint_test(cones, new_side, frozen_sides[0], scratch, arguments.solver,
                                         arguments.solver_timeout_ms)
    undecided = sorted(name for name, verdict in verdicts.items() if verdict == "unknown")
    if undecided:
        raise BreakdownError(f"cannot classify {undecided[0]} and {len(undecided) - 1} more cone cells: the "
                             "solver did not decide whether they copy a frozen net")

    cause = {}
    for name in added:
        if group[name] == "cone cells":
            cause[name] = CAUSES[1] if verdicts[name] == "copy" else CAUSES[0]
        else:
            cause[name] = GROUP_CAUSE[group[name]]

    # Tables
    endpoint_counts = Counter(endpoint_answers)
    restructured = [name for name in present if cause[name] == CAUSES[0]
                    and all(endpoint_answers[index] == "equal" for index in served[name])]
    restructured_constant = sum(1 for name in restructured if verdicts[name] == "constant")
    unchanged = Counter(module[name] for name in restructured)
    table(CAUSES, cause, ("Unchanged cones", unchanged))

    cone_total = Counter(cause[name] for name in present)
    constant = sum(1 for verdict in verdicts.values() if verdict == "constant")
    origin = [
        ["new registers", CAUSES[0], counts["new registers"], log["new registers"]],
        ["cone cells, new function", CAUSES[0], cone_total[CAUSES[0]], ""],
        ["cone cells, rebuilt copies", CAUSES[1], cone_total[CAUSES[1]], ""],
        ["cone cells, all", "", len(present), log["cone cells"]],
    ]
    print(rst_table(["Origin", "Cause", "Netlist", "Log"], origin + stage_rows()))
    print()
    print(f"Cone cells: {len(present)} of {len(cones.cells)} left in the ECO netlist, "
          f"{len(cones.cells) - len(present)} taken out when repair rebuilt {log['rebuilt cones']} cones; "
          f"{cone_total[CAUSES[1]]} proved copies of frozen nets, {constant} constant with the new registers at 0.")
    closing_lines()
    print(f"Endpoints: {endpoint_counts['equal']} of {len(cones.endpoints)} compute their frozen function with the "
          f"new registers at 0, {endpoint_counts['differ']} do not, {endpoint_counts['changed']} are new, "
          f"{endpoint_counts['unknown']} undecided. {len(restructured)} cone cells of new function serve only "
          f"endpoints of the first kind, {restructured_constant} of them constant with the new registers at 0.")
    shared = sum(1 for name in added if module[name] == "shared")
    print(f"Shared: {shared} added and {removed_counts['shared']} removed cells serve more than one module.")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cells added by the ECO, by cause and module")
    parser.add_argument("--frozen-netlist", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--eco-netlist", required=True, help="netlist of the ECO's routed database")
    parser.add_argument("--cones", required=True, help="cone file of scripts/eco_cones.py")
    parser.add_argument("--log", required=True, help="log of the ECO stage")
    parser.add_argument("--removed", help="cells that the ECO stage removed, one a line")
    parser.add_argument("--frozen-synth", help="synthesized netlist of the frozen design, for more candidates")
    parser.add_argument("--patch-report", help="report of scripts/eco_patch.py, for a cone file that it wrote "
                        "(eco_patch.rpt beside the cone file unless given)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files of every cell used")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--solver-timeout-ms", type=int, default=20000)
    arguments = parser.parse_args()
    try:
        return breakdown(arguments)
    except (BreakdownError, eco_cones.EcoError) as error:
        print(f"ERROR eco_breakdown: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
