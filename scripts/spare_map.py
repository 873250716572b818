#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_map.py  Patch cells onto the free spare cells of a layout
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
# A logic cell's function: its name without drive and threshold. A patch
# cell may take a spare of the same function at any drive or threshold.
FUNCTION = re.compile(r"^([A-Z0-9]+?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_(L|SL|R)$")
TIEHI = re.compile(r"^TIEHI")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
PIN_PLACE = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       re.M | re.S)
FLOP_PINS = {"CLK", "SE", "SI", "QN"}
SCAN_FLOP = "DFFHQNx1_ASAP7_75t_L"
SCAN_TWIN = "SDFHx1_ASAP7_75t_L"
ROUNDS = 8


class MapError(Exception):
    pass


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def unescape(name):
    return name.replace("\\", "")


def strip(value):
    return value[1:-1] if value.startswith("{") and value.endswith("}") else value


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def read_cones(path):
    cells = {}
    origins = {}
    registers = {}
    pins = defaultdict(list)
    boundaries = {}
    endpoints = []
    clocks = {}
    with open(path) as handle:
        for line in handle:
            fields = re.findall(r"\{[^}]*\}|\S+", line)
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "cell":
                cells[fields[1]] = fields[2]
                origins[fields[1]] = strip(fields[3]) if len(fields) > 3 else ""
            elif kind == "register_added":
                registers[strip(fields[1])] = fields[2]
            elif kind == "connect":
                pins[fields[3]].append((fields[1], strip(fields[2])))
            elif kind == "boundary":
                boundaries[fields[1]] = [strip(field) for field in fields[2:]]
            elif kind == "endpoint":
                if fields[1] == "inst":
                    endpoints.append(("inst", strip(fields[2]), strip(fields[3]), fields[4]))
                else:
                    endpoints.append(("port", strip(fields[2]), None, fields[3]))
            elif kind == "clock":
                clocks[strip(fields[1])] = fields[3:]
    for name, master in registers.items():
        if master != SCAN_FLOP:
            raise MapError(f"added register {name} is a {master}; a spare flop takes only {SCAN_FLOP}")
    return cells, registers, pins, boundaries, endpoints, clocks, origins


def read_plan_at(path):
    """Masters and modules of the plan's at: rows: the stronger spares
    planned for the cells of those modules."""
    rows = []
    with open(path) as handle:
        for line in handle:
            text, _, comment = line.partition("#")
            fields = text.split()
            if len(fields) >= 4 and fields[3].startswith("at:"):
                module = comment.split(",")[-1].strip()
                rows.append((fields[0], module))
    return rows


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    places = {}
    for match in COMPONENT.finditer(text, start, end):
        places[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                           int(match.group(4)) / units)
    ports = {}
    if "\nPINS " in text:
        start = text.index("\nPINS ")
        end = text.index("END PINS", start)
        for match in PIN_PLACE.finditer(text, start, end):
            ports[unescape(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = defaultdict(dict)
    drivers = {}
    port_of = {}
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    for block in text[start:end].split(";"):
        header = re.match(r"\s*-\s+(\S+)", block)
        if not header:
            continue
        net = unescape(header.group(1))
        body = block.split("+ ROUTED")[0].split("+ USE")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if inst == "PIN":
                port_of[net] = unescape(pin)
                continue
            nets[unescape(inst)][pin] = net
            if pin in ("Y", "GCLK", "QN", "Q", "H", "L"):
                drivers[net] = unescape(inst)
    return places, ports, nets, drivers, port_of


def clock_port(name, places, nets, drivers, port_of):
    net = nets[name].get("CLK", nets[name].get("clk"))
    for _ in range(64):
        if net is None:
            return None
        if net in port_of:
            return port_of[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        net = nets[driver].get("CLK") if places[driver][0].startswith("ICG") else nets[driver].get("A")
    return None


# ----------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------
def assign(costs):
    """Least-cost assignment of rows to distinct columns (rows <= columns)."""
    rows = len(costs)
    columns = len(costs[0]) if rows else 0
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = match[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                if current < least[column]:
                    least[column] = current
                    way[column] = column0
                if least[column] < delta:
                    delta = least[column]
                    column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while True:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
            if column0 == 0:
                break
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Maps each cell and register of a patch to a free spare of its "
                                                 "kind, for the least new wire and the shortest worst new path")
    parser.add_argument("--cones", required=True, help="patch of the spare kinds (scripts/eco_patch.py)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the spare cells")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--path-weight", type=float, default=4.0,
                        help="weight of the longest new path against the total new wire")
    parser.add_argument("--plan", help="spare plan: the stronger spares of its at: rows serve the cells of the "
                                       "modules that they were planned for, and those cells take them first")
    parser.add_argument("--plant-fault", action="store_true",
                        help="leave one input of a mapped spare on its tie, which the proof must refute")
    args = parser.parse_args()

    try:
        cells, registers, pins, boundaries, endpoints, clocks, origins = read_cones(args.cones)
        at_rows = read_plan_at(args.plan) if args.plan else []
        places, ports, nets, drivers, port_of = read_def(args.def_path)
    except (OSError, ValueError, AttributeError, IndexError, MapError) as error:
        print(f"ERROR spare_map: {error}")
        return 1

    # Free spares by kind: inputs on the cluster's tie, outputs open
    free = defaultdict(list)
    for name, (master, x, y) in sorted(places.items()):
        match = SPARE.match(name)
        if not match:
            continue
        tie = f"spare_low_{match.group(1)}"
        busy = [pin for pin, net in nets[name].items()
                if pin not in ("VDD", "VSS") and not (master.startswith("SDFH") and pin in FLOP_PINS)
                and net != tie]
        if busy:
            continue
        key = function_of(master)
        if master.startswith("SDFH"):
            key = (master, clock_port(name, places, nets, drivers, port_of))
        free[key].append(name)
    if not free:
        print(f"ERROR spare_map: {args.def_path} has no free spare cell")
        return 1

    # The stronger spares of the plan's at: rows form kinds of their own,
    # for the cells of the modules they were planned for
    at_masters = {master for master, _ in at_rows}
    at_modules = tuple(f"{module}." for _, module in at_rows)
    for key in list(free):
        if isinstance(key, str):
            stronger = [name for name in free[key] if places[name][0] in at_masters]
            if stronger:
                free[(key, "at")] = stronger
                free[key] = [name for name in free[key] if name not in stronger]

    # Items to map and their kinds; an added register goes to a spare flop
    # of the clock domain of its peers
    items = {}
    for name, master in cells.items():
        items[name] = function_of(master)
        if at_modules and origins.get(name, "").startswith(at_modules):
            items[name] = (function_of(master), "at")
    for name in registers:
        peers = clocks.get(name, [])
        domain = None
        if peers and peers[0] == "group":
            group = peers[1]
            with open(args.cones) as handle:
                for line in handle:
                    if line.startswith(f"clock_peers {group} "):
                        peer = strip(re.findall(r"\{[^}]*\}|\S+", line)[2])
                        if peer in places:
                            domain = clock_port(peer, places, nets, drivers, port_of)
                        break
        if domain is None:
            print(f"ERROR spare_map: the clock domain of the added register {name} is not known")
            return 1
        items[name] = (SCAN_TWIN, domain)

    # Nets of the patch: fixed points and the items on each
    boundary_place = {}
    for identifier, edge in boundaries.items():
        if edge[0] in ("cell", "register", "macro") and edge[1] in places:
            boundary_place[identifier] = places[edge[1]][1:]
        elif edge[0] == "port" and edge[1] in ports:
            boundary_place[identifier] = ports[edge[1]]
    fixed = defaultdict(list)
    members = defaultdict(list)
    for identifier, connections in pins.items():
        for item, pin in connections:
            members[identifier].append((item, pin))
        if identifier in boundary_place:
            fixed[identifier].append(boundary_place[identifier])
    for kind, name, pin, identifier in endpoints:
        if name in items:
            members[identifier].append((name, pin))
        elif kind == "inst" and name in places:
            fixed[identifier].append(places[name][1:])
        elif kind == "port" and name in ports:
            fixed[identifier].append(ports[name])
    item_nets = defaultdict(set)
    for identifier, connections in members.items():
        for item, _ in connections:
            item_nets[item].add(identifier)

    by_kind = defaultdict(list)
    for name, kind in items.items():
        by_kind[kind].append(name)
    for kind, names in sorted(by_kind.items(), key=lambda entry: str(entry[0])):
        if len(names) > len(free.get(kind, [])):
            name = sorted(names)[len(free.get(kind, []))]
            print(f"ERROR spare_map: patch cell {name} ({kind}) has no free spare of its kind "
                  f"({len(names)} needed, {len(free.get(kind, []))} free)")
            return 1

    # Placement rounds: each item goes towards the mean of what its nets
    # reach, then each kind is assigned to its spares at least distance
    centre = (sum(p[1] for p in places.values()) / len(places), sum(p[2] for p in places.values()) / len(places))
    position = {}
    for name in items:
        points = [point for identifier in sorted(item_nets[name]) for point in fixed[identifier]]
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else centre

    def wire(mapping):
        placed = {name: places[spare][1:] for name, spare in mapping.items()}
        total = 0.0
        for identifier, connections in members.items():
            points = fixed[identifier] + [placed[item] for item, _ in connections]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        # Longest wire path from a fixed source through the patch to a sink
        driver_of = {}
        for identifier, connections in members.items():
            for item, pin in connections:
                if pin in ("Y", "QN", "H", "L"):
                    driver_of[identifier] = item
        arrival = {}

        def reach(item, depth=0):
            if item in arrival:
                return arrival[item]
            arrival[item] = 0.0
            best = 0.0
            for identifier in sorted(item_nets[item]):
                source = driver_of.get(identifier)
                if source == item:
                    continue
                if source is None:
                    start = max((distance(point, placed[item]) for point in fixed[identifier]), default=0.0)
                    best = max(best, start)
                elif depth < 200:
                    best = max(best, reach(source, depth + 1) + distance(placed[source], placed[item]))
            arrival[item] = best
            return best

        longest = 0.0
        for identifier, source in driver_of.items():
            for point in fixed[identifier]:
                longest = max(longest, reach(source) + distance(placed[source], point))
        return total, longest

    best = None
    for round_index in range(ROUNDS):
        mapping = {}
        for kind, names in by_kind.items():
            spares = free[kind]
            costs = [[distance(position[name], places[spare][1:]) for spare in spares] for name in names]
            for name, column in zip(names, assign(costs)):
                mapping[name] = spares[column]
        total, longest = wire(mapping)
        score = total + args.path_weight * longest
        if best is None or score < best[0]:
            best = (score, total, longest, dict(mapping), round_index)
        placed = {name: places[spare][1:] for name, spare in mapping.items()}
        for name in items:
            points = []
            for identifier in sorted(item_nets[name]):
                points.extend(fixed[identifier])
                points.extend(placed[item] for item, _ in members[identifier] if item != name)
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    _, total, longest, mapping, round_index = best

    # First-free mapping, for the record
    naive = {}
    for kind, names in by_kind.items():
        for name, spare in zip(sorted(names), free[kind]):
            naive[name] = spare
    naive_total, naive_longest = wire(naive)

    fault = None
    if args.plant_fault:
        for name in sorted(cells):
            inputs = [pin for identifier in sorted(item_nets[name]) for item, pin in members[identifier]
                      if item == name and pin not in ("Y",)]
            if inputs:
                fault = (name, sorted(inputs)[0])
                break
        if fault is None:
            print("ERROR spare_map: no mapped input to plant the fault on")
            return 1
        print(f"Planted fault: {fault[0]} on {mapping[fault[0]]} keeps pin {fault[1]} on its tie")

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/spare_map.py from {args.cones} and {args.def_path}\n")
        for name in sorted(items):
            out.write(f"map {{{name}}} {mapping[name]} {places[mapping[name]][0]}\n")
        if fault:
            out.write(f"keep_tie {fault[0]} {fault[1]}\n")

    with open(args.report, "w") as report:
        report.write(f"# generated by scripts/spare_map.py\n")
        report.write(f"items {len(items)}: {len(cells)} cells and {len(registers)} registers\n")
        report.write(f"new wire, half perimeter: {total:.1f} um (first free spares: {naive_total:.1f} um)\n")
        report.write(f"longest new path, wire only: {longest:.1f} um (first free spares: {naive_longest:.1f} um)\n")
        report.write(f"round chosen: {round_index + 1} of {ROUNDS}\n")
        report.write(f"{'item':<48} {'kind':<24} {'spare':<14} {'x':>8} {'y':>8} {'to ideal':>8}\n")
        for name in sorted(items):
            kind = items[name] if isinstance(items[name], str) else f"{items[name][0]}/{items[name][1]}"
            spare = mapping[name]
            x, y = places[spare][1:]
            report.write(f"{name:<48} {kind:<24} {spare:<14} {x:8.2f} {y:8.2f} "
                         f"{distance(position[name], (x, y)):8.1f}\n")
        for kind in sorted(free, key=str):
            used = len(by_kind.get(kind, []))
            report.write(f"free {kind!s:<40} {len(free[kind]):>4} free, {used:>3} used\n")
    print(f"spare_map: {len(items)} items ({len(cells)} cells, {len(registers)} registers) on spares, new wire "
          f"{total:.1f} um against {naive_total:.1f} um on the first free spares, longest new path "
          f"{longest:.1f} um against {naive_longest:.1f} um, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
