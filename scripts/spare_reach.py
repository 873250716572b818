#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_reach.py  Spare cells of a layout, their reach and their state
# ----------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
FUNCTION = re.compile(r"^([A-Z0-9]+?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_(L|SL|R)$")
TIE = re.compile(r"^spare_tie_(\d+)$")
SKIP = re.compile(r"^(TAPCELL|FILLER|fakeram|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
FLOP_PINS = {"CLK", "SE", "SI"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = defaultdict(dict)
    ports = {}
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
                ports[net] = unescape(pin)
            else:
                pins[unescape(inst)][pin] = net
    return cells, pins, ports


def clock_port(name, cells, pins, drivers, ports):
    """Clock port behind a flop, through buffers and clock gates."""
    net = pins[name].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        if net in ports:
            return ports[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        master = cells[driver][0]
        net = pins[driver].get("CLK") if master.startswith("ICG") else pins[driver].get("A")
    return None


def read_plan(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if fields:
                rows.append((fields[0], int(fields[1]), fields[2]))
    if not rows:
        raise ValueError(f"{path} lists no spare")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout: counts against the plan, reach of "
                                                 "each kind and whether each is still unused")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="spare plan that the layout was built from")
    parser.add_argument("--max-reach-um", type=float, required=True,
                        help="largest distance from a logic cell to the nearest spare of each kind")
    parser.add_argument("--ring-reach-um", type=float, required=True,
                        help="the same for ring-domain flops, from the ring node's registers")
    parser.add_argument("--floorplan", required=True,
                        help="floorplan record: logic cells in its channel and held-row boxes, where no spare "
                             "may stand, are left out of the reach")
    parser.add_argument("--used", action="store_true", help="spares may be in use: list them instead of failing")
    args = parser.parse_args()

    try:
        cells, pins, ports = read_def(args.def_path)
        plan = read_plan(args.plan)
        with open(args.floorplan) as handle:
            keepouts = [item["box"] for item in json.load(handle)["keepouts"]]
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"ERROR spare_reach: {error}")
        return 1
    failures = []

    # Spares by kind; a flop's kind is its clock domain
    spares = {name: cell for name, cell in cells.items() if SPARE.match(name)}
    ties = {name: cell for name, cell in cells.items() if TIE.match(name)}
    if not spares:
        print(f"ERROR spare_reach: {args.def_path} holds no spare cell")
        return 1

    drivers = {}
    for inst, connections in pins.items():
        for pin in ("Y", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = inst
    domains = {}
    for name, (master, _, _) in spares.items():
        if master.startswith("SDFH"):
            domains[name] = clock_port(name, cells, pins, drivers, ports)
            if domains[name] not in ("core_clk", "ring_clk"):
                failures.append(f"{name} is clocked by no clock port")

    def kind_of(name):
        return (spares[name][0], domains.get(name, "-"))

    # Reach is judged by function, since a patch cell may take a spare of
    # its function at any drive or threshold
    def function_of(name):
        master = spares[name][0]
        match = FUNCTION.match(master)
        return (match.group(1) if match and not master.startswith("SDFH") else master, domains.get(name, "-"))

    found = Counter(kind_of(name) for name in spares)
    wanted = Counter()
    for master, count, domain in plan:
        wanted[(master, domain)] += count
    for key in sorted(set(found) | set(wanted)):
        if found[key] != wanted[key]:
            failures.append(f"{key[0]} {key[1]}: {found[key]} in the layout, {wanted[key]} in the plan")

    # State: a spare is unused while its inputs are on its cluster's tie
    # (a flop keeps clock, scan enable and scan input) and its outputs are
    # open (a flop's output is its chain's next hop)
    used = []
    for name in sorted(spares):
        cluster = SPARE.match(name).group(1)
        master = spares[name][0]
        changed = []
        for pin, net in sorted(pins[name].items()):
            if master.startswith("SDFH") and pin in FLOP_PINS | {"QN"}:
                continue
            if pin in ("VDD", "VSS"):
                continue
            if net != f"spare_low_{cluster}":
                changed.append(f"{pin} on {net}")
        if changed:
            used.append((name, master, changed))
    if used and not args.used:
        failures.append(f"{len(used)} spares are in use, first {used[0][0]} ({', '.join(used[0][2][:3])})")

    # Reach over the logic cells
    def kept_out(x, y):
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in keepouts)

    logic = numpy.array([(x, y) for name, (master, x, y) in cells.items()
                         if name not in spares and name not in ties and not SKIP.match(master)
                         and not kept_out(x, y)])
    inside = [name for name in spares if kept_out(*cells[name][1:])]
    if inside:
        failures.append(f"{len(inside)} spares stand in a channel or held row, first {inside[0]}")
    ring = numpy.array([(x, y) for name, (master, x, y) in cells.items() if name.startswith("u_ring_node.")])
    print(f"spare_reach: {args.def_path}, {len(spares)} spares and {len(ties)} ties, {len(logic)} logic cells outside the keep-outs")
    print(f"{'cell':<24} {'clock':<9} {'spares':>6} {'used':>5} {'reach um':>9} {'95% um':>7}  from")
    used_names = {name for name, _, _ in used}
    functions = Counter(function_of(name) for name in spares)
    for key in sorted(functions):
        master, domain = key
        free = numpy.array([cells[name][1:] for name in spares if function_of(name) == key])
        cells_from, limit, origin = (ring, args.ring_reach_um, "ring node") if domain == "ring_clk" \
            else (logic, args.max_reach_um, "logic")
        distance = numpy.full(len(cells_from), numpy.inf)
        for x, y in free:
            distance = numpy.minimum(distance, numpy.abs(cells_from[:, 0] - x) + numpy.abs(cells_from[:, 1] - y))
        reach = float(distance.max())
        share = float(numpy.percentile(distance, 95))
        count_used = sum(1 for name in used_names if function_of(name) == key)
        print(f"{master:<24} {domain:<9} {functions[key]:>6} {count_used:>5} {reach:>9.1f} {share:>7.1f}  {origin}")
        if reach > limit:
            failures.append(f"{master} {domain} reaches {reach:.1f} um, more than {limit:.1f} um")
    if args.used:
        for name, master, changed in used:
            print(f"used  {name:<16} {master:<24} {cells[name][1]:8.2f} {cells[name][2]:8.2f}  {', '.join(changed)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"spare_reach: {'FAIL' if failures else 'PASS'}, {len(used)} of {len(spares)} spares in use")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
