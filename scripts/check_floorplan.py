#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of a placed layout
# ----------------------------------------------------------------------
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

Checks the outline and utilisation, macro halos, keep-outs and the cells
in the channels, pin sides, order and layers, macro orientation and row,
the scan chains and the routing layers. Prints one line per check and
exits 1 if any fails; a section of the DEF that cannot be read is a
failure too.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
PIN_LAYERS = {"M5", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
SCAN_CELL = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
LOCKUP_CELL = re.compile(r"^DLL")
AND_CELL = re.compile(r"^AND2")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FIRST_STAGE = re.compile(r"_sync\.stage1")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def read_settings(path):
    """Variables of a make include, with $(NAME) expanded."""
    text = open(path).read().replace("\\\n", " ")
    values = {}

    def expand(value):
        return re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), os.environ.get(m.group(1), "")), value)

    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*(#.*)?$", line)
        if match:
            values[match.group(1)] = expand(match.group(2))
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    """The parts of a DEF that the checks need."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(self.find(r"UNITS DISTANCE MICRONS (\d+)", text, "UNITS"))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not box:
            raise ValueError("DEF: no DIEAREA")
        self.die = [int(v) / self.dbu for v in box.groups()]
        self.components = self.read_components(self.section(text, "COMPONENTS"))
        self.pins = self.read_pins(self.section(text, "PINS"))
        self.nets, self.net_layers = self.read_nets(self.section(text, "NETS"))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", self.section(text, "SPECIALNETS")))
        blockages = self.section(text, "BLOCKAGES", optional=True)
        self.soft_blockages = [
            tuple(int(v) / self.dbu for v in m.groups())
            for m in re.finditer(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)]

    @staticmethod
    def find(pattern, text, what):
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"DEF: no {what}")
        return match.group(1)

    @staticmethod
    def section(text, name, optional=False):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if optional:
                return ""
            raise ValueError(f"DEF: no {name} section")
        return match.group(2)

    def read_components(self, body):
        components = {}
        for record in body.split(";"):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", record, re.S)
            if not match:
                continue
            name, cell, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            components[unescape(name)] = {
                "cell": cell,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        return components

    def read_pins(self, body):
        pins = {}
        for record in body.split(";"):
            match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", record, re.S)
            if not match or "USE POWER" in record or "USE GROUND" in record:
                continue
            name, _, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
            if not layer or not place:
                pins[unescape(name)] = None
                continue
            x, y = int(place.group(2)), int(place.group(3))
            dx0, dy0, dx1, dy1 = (int(v) for v in layer.groups()[1:])
            pins[unescape(name)] = {
                "layer": layer.group(1),
                "box": ((x + dx0) / self.dbu, (y + dy0) / self.dbu, (x + dx1) / self.dbu, (y + dy1) / self.dbu),
                "direction": re.search(r"DIRECTION (\w+)", rest).group(1) if "DIRECTION" in rest else "",
            }
        return pins

    @staticmethod
    def read_nets(body):
        nets = {}
        layers = {}
        for record in body.split(";"):
            match = re.match(r"\s*- (\S+)(.*)", record, re.S)
            if not match:
                continue
            name, rest = match.groups()
            name = unescape(name)
            nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
            layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
        return nets, layers


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.run = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        self.run += 1
        if not ok:
            self.failed += 1


def check_outline(report, layout, floorplan, settings, sizes):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    ratio = float(settings["DIE_ASPECT_RATIO"])
    report.check("outline", width > height and abs(height / width - ratio) < 0.002
                 and abs(width - floorplan["die"][0]) < 0.01 and abs(height - floorplan["die"][1]) < 0.01,
                 f"die {width:.3f} x {height:.3f} um, height/width {height / width:.4f} (target {ratio})")

    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[c["cell"]][0] * sizes[c["cell"]][1]
                     for c in layout.components.values() if c["cell"] in MACROS)
    cells = [c for c in layout.components.values() if c["cell"] not in MACROS]
    cell_area = sum(sizes[c["cell"]][0] * sizes[c["cell"]][1] for c in cells)
    target = float(settings["CORE_UTILIZATION"])
    start = 100 * (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / core_area
    report.check("utilisation", abs(macro_area - floorplan["macro_area_um2"]) < 0.5
                 and target - 1.0 <= start <= target,
                 f"sized at {start:.1f}% (target {target:.0f}%), placed {100 * (cell_area + macro_area) / core_area:.1f}%"
                 f" of {core_area:.0f} um2 with {len(cells)} cells and taps")
    unplaced = [n for n, c in layout.components.items() if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced components" + (f", first {unplaced[0]}" if unplaced else ""))


def check_macros(report, layout, floorplan, sizes, settings):
    macros = {n: c for n, c in layout.components.items() if c["cell"] in MACROS}
    bad = [n for n, c in macros.items() if c["orient"] not in ("N", "FN") or c["status"] not in ("FIXED", "FIRM")]
    report.check("macro orientation", len(macros) > 0 and not bad,
                 f"{len(macros)} macros, R0 or MY and fixed" + (f"; wrong: {bad[0]}" if bad else ""))

    # A macro stands on the core's south edge, or on top of a macro of its
    # column, with at most the pin-access gap of the floorplan between them.
    core_y0 = floorplan["core"][1]
    stack_gap = 2 * float(settings["MACRO_STACK_CLEARANCE"])

    def stacked(name):
        macro = macros[name]
        for other, below in macros.items():
            gap = macro["y"] - (below["y"] + sizes[below["cell"]][1])
            if other != name and abs(below["x"] - macro["x"]) < 0.001 and -0.001 <= gap <= stack_gap:
                return True
        return False

    row = [n for n, c in macros.items() if abs(c["y"] - core_y0) > 0.001 and not stacked(n)]
    tops = {round(macros[n]["y"] + sizes[macros[n]["cell"]][1], 3) for n in macros}
    report.check("macro row", not row and max(tops) <= floorplan["macro_top"] + 0.001,
                 f"all on the south edge, top at {max(tops):.2f} um" + (f"; off the row: {row[0]}" if row else ""))

    def centre(name):
        return macros[name]["x"] + sizes[macros[name]["cell"]][0] / 2

    bank0 = [centre(n) for n in macros if "bank0" in n]
    bank1 = [centre(n) for n in macros if "bank1" in n]
    middle = [centre(n) for n in macros if "bank" not in n]
    tags = {b: centre(n) for n in macros for b in ("bank0", "bank1") if b in n and "tag_ram" in n}
    ordered = (bank0 and bank1 and middle and max(bank0) < min(middle) and max(middle) < min(bank1)
               and tags.get("bank0") == max(bank0) and tags.get("bank1") == min(bank1))
    report.check("macro order", bool(ordered),
                 f"bank 0 ({len(bank0)}) west, middle ({len(middle)}), bank 1 ({len(bank1)}) east, tag copies inward")

    halo_x, halo_y = floorplan["halo"]
    intruders = []
    boxes = [(c["x"] - halo_x, c["y"] - halo_y, c["x"] + sizes[c["cell"]][0] + halo_x,
              c["y"] + sizes[c["cell"]][1] + halo_y) for c in macros.values()]
    for name, c in layout.components.items():
        if c["cell"] in MACROS or c["x"] is None:
            continue
        w, h = sizes[c["cell"]]
        for bx0, by0, bx1, by1 in boxes:
            if c["x"] < bx1 - 1e-6 and c["x"] + w > bx0 + 1e-6 and c["y"] < by1 - 1e-6 and c["y"] + h > by0 + 1e-6:
                intruders.append(name)
                break
    report.check("macro halos", not intruders,
                 f"no cell within {halo_x} x {halo_y} um of a macro" + (f"; first {intruders[0]}" if intruders else ""))


def check_keepouts(report, layout, floorplan, settings, sizes):
    channels = [k["box"] for k in floorplan["keepouts"] if k["kind"] == "channel"]
    missing = [box for box in channels
               if not any(all(abs(a - b) < 0.002 for a, b in zip(box, soft)) for soft in layout.soft_blockages)]
    report.check("channel blockages", channels and not missing,
                 f"{len(channels)} channels with soft blockages to their mouths" + (f"; missing {missing[0]}" if missing else ""))

    limit = float(settings["MACRO_SPARE_DENSITY"])
    worst = 0.0
    spares = [k["box"] for k in floorplan["keepouts"] if k["kind"] == "spare"]
    for x0, y0, x1, y1 in spares:
        used = 0.0
        for c in layout.components.values():
            if c["cell"] in MACROS or c["x"] is None or c["cell"].startswith(("TAPCELL", "FILLER")):
                continue
            w, h = sizes[c["cell"]]
            ox = max(0.0, min(x1, c["x"] + w) - max(x0, c["x"]))
            oy = max(0.0, min(y1, c["y"] + h) - max(y0, c["y"]))
            used += ox * oy
        free = (x1 - x0) * (y1 - y0)
        for c in layout.components.values():
            if c["cell"] in MACROS:
                w, h = sizes[c["cell"]]
                ox = max(0.0, min(x1, c["x"] + w) - max(x0, c["x"]))
                oy = max(0.0, min(y1, c["y"] + h) - max(y0, c["y"]))
                free -= ox * oy
        worst = max(worst, 100 * used / free if free > 0 else 100.0)
    report.check("sparse rows", len(spares) == 2 and worst <= limit + 10,
                 f"{len(spares)} regions beside the tag copies, densest {worst:.1f}% (target {limit:.0f}%)")


def in_channels(layout, floorplan, sizes):
    """Logic cells that overlap a channel box, split at the macro row's top."""
    top = floorplan["macro_top"]
    channels = [k["box"] for k in floorplan["keepouts"] if k["kind"] == "channel"]
    if not channels:
        raise ValueError("floorplan record: no keep-out of kind channel")
    proper, mouth = [], []
    for name, c in layout.components.items():
        if c["cell"] in MACROS or c["x"] is None or c["cell"].startswith(PHYSICAL):
            continue
        w, h = sizes[c["cell"]]
        for x0, y0, x1, y1 in channels:
            if c["x"] < x1 and c["x"] + w > x0:
                if c["y"] < min(y1, top) and c["y"] + h > y0:
                    proper.append(name)
                    break
                if c["y"] < y1 and c["y"] + h > max(y0, top):
                    mouth.append(name)
                    break
    return proper, mouth


def check_channel_cells(report, layout, floorplan, sizes, frozen):
    # The frozen design keeps repair buffers and macro pin drivers in the
    # channels, because the soft blockages guide only global placement, so
    # only a build on that design is held to adding none there.
    proper, mouth = in_channels(layout, floorplan, sizes)
    if frozen is None:
        report.check("channel cells", True,
                     f"{len(proper)} cells in the channels below the macro row's top, {len(mouth)} in their mouths;"
                     f" no limit without a frozen DEF")
        return
    new_proper = [name for name in proper if name not in frozen]
    new_mouth = [name for name in mouth if name not in frozen]
    first = (new_proper + new_mouth)[:3]
    report.check("channel cells", not new_proper and not new_mouth,
                 f"{len(new_proper)} cells beyond the frozen DEF's in the channels below the macro row's top,"
                 f" {len(new_mouth)} in their mouths ({len(proper) - len(new_proper)} and"
                 f" {len(mouth) - len(new_mouth)} frozen cells)" + (f"; first {', '.join(first)}" if first else ""))


def frozen_cells(path):
    """Instance names of a frozen DEF."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    names = {unescape(name) for name in re.findall(r"^\s*- (\S+) ", match.group(2), re.M)}
    if len(names) != int(match.group(1)):
        raise ValueError(f"{path}: {len(names)} components read, the section gives {match.group(1)}")
    return names


def check_pins(report, layout, pin_order):
    x0, y0, x1, y1 = layout.die
    sides = {}
    for name, pin in layout.pins.items():
        if pin is None:
            sides[name] = "none"
            continue
        bx0, by0, bx1, by1 = pin["box"]
        if abs(by1 - y1) < 0.001:
            sides[name] = "north"
        elif abs(bx0 - x0) < 0.001:
            sides[name] = "west"
        elif abs(by0 - y0) < 0.001:
            sides[name] = "south"
        elif abs(bx1 - x1) < 0.001:
            sides[name] = "east"
        else:
            sides[name] = "inside"

    wrong = [f"{pin} on {sides.get(pin, 'no pin')}, not {edge}" for edge, pin in pin_order if sides.get(pin) != edge]
    unlisted = sorted(set(layout.pins) - {pin for _, pin in pin_order})
    report.check("pin sides", not wrong and not unlisted,
                 f"{len(pin_order)} pins on their edges" + (f"; {wrong[0]}" if wrong else "")
                 + (f"; not in the order: {unlisted[0]}" if unlisted else ""))

    def centre(pin, axis):
        box = layout.pins[pin]["box"] if layout.pins.get(pin) else (0, 0, 0, 0)
        return (box[axis] + box[axis + 2]) / 2

    north = [pin for edge, pin in pin_order if edge == "north"]
    west = [pin for edge, pin in pin_order if edge == "west"]
    north_ok = all(centre(a, 0) < centre(b, 0) for a, b in zip(north, north[1:]))
    west_ok = all(centre(a, 1) > centre(b, 1) for a, b in zip(west, west[1:]))
    report.check("pin order", north_ok and west_ok,
                 f"north west to east ({len(north)}), west north to south ({len(west)})")

    layers = defaultdict(set)
    off = []
    for name, pin in layout.pins.items():
        if pin is None:
            continue
        layers[sides[name]].add(pin["layer"])
        if pin["layer"] not in PIN_LAYERS:
            off.append(name)
    both = all(layers[edge] == PIN_LAYERS for edge in ("north", "west"))
    report.check("pin layers", not off and both,
                 ", ".join(f"{edge} {'/'.join(sorted(layers[edge]))}" for edge in ("north", "west"))
                 + (f"; off M5/M7: {off[0]}" if off else ""))


def chain_readers(net, readers, cells, output_net, gates, depth=64):
    """The chain elements that a net reaches, through buffers and inverters."""
    found = []
    nets = [net]
    for _ in range(depth):
        following = []
        for current in nets:
            for inst, pin in readers[current]:
                if ((pin == "SI" and SCAN_CELL.match(cells[inst])) or (pin == "D" and LOCKUP_CELL.match(cells[inst]))
                        or inst in gates):
                    found.append((inst, pin))
                elif pin == "A" and PASS_CELL.match(cells[inst]) and inst in output_net:
                    following.append(output_net[inst])
        if found:
            return found
        nets = following
    return found


def back_through_buffers(net, driver, cells, nets):
    """The net ahead of any buffers that drive this one."""
    for _ in range(64):
        inst = driver.get(net)
        if inst is None or not PASS_CELL.match(cells[inst]):
            return net
        net = next((n for n, members in nets.items() if (inst, "A") in members), None)
    return net


def clock_of(inst, pins_of, driver, cells):
    """The clock port behind a register, through buffers and clock gates."""
    net = pins_of[inst].get("CLK")
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return net
        if cells[source].startswith("ICG"):
            net = pins_of[source].get("CLK")
        elif PASS_CELL.match(cells[source]):
            net = pins_of[source].get("A")
        else:
            return None
    return None


def check_scan(report, layout, settings):
    cells = {n: c["cell"] for n, c in layout.components.items()}
    readers = defaultdict(list)
    port_net = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net
            else:
                readers[net].append((inst, pin))
    output_net = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            if inst != "PIN" and pin in ("QN", "Q", "Y", "GCLK"):
                output_net[inst] = net

    driver = {net: inst for inst, net in output_net.items()}
    pins_of = defaultdict(dict)
    for net, members in layout.nets.items():
        for inst, pin in members:
            pins_of[inst][pin] = net
    chains = int(settings["SCAN_CHAINS"])

    # The gate of each chain is the first cell ahead of scan_out that is no buffer
    gates = {}
    for index in range(chains):
        gate = driver.get(port_net.get(f"scan_out[{index}]"))
        for _ in range(64):
            if gate is None or not PASS_CELL.match(cells[gate]):
                break
            gate = driver.get(next((n for n, members in layout.nets.items() if (gate, "A") in members), None))
        if gate is not None:
            gates[gate] = index
    lengths = []
    problems = []
    on_chain = set()
    for index in range(chains):
        net = port_net.get(f"scan_in[{index}]")
        flops = []
        latches = 0
        latch_at = None
        end_gate = None
        for _ in range(len(cells) + 1):
            if net is None:
                problems.append(f"chain {index} is broken")
                break
            nexts = chain_readers(net, readers, cells, output_net, gates)
            if len(nexts) != 1:
                problems.append(f"chain {index} forks or stops after {len(flops)} flops")
                break
            inst, pin = nexts[0]
            if inst in gates:
                end_gate = inst
                break
            if SCAN_CELL.match(cells[inst]):
                if inst in on_chain:
                    problems.append(f"{inst} is on two chains")
                    break
                on_chain.add(inst)
                flops.append(inst)
            elif LOCKUP_CELL.match(cells[inst]):
                latches += 1
                latch_at = len(flops)
                if index != chains - 1:
                    problems.append(f"chain {index} has a lockup latch")
            net = output_net.get(inst)
        if end_gate is None:
            lengths.append(len(flops))
            continue
        gate_inputs = {p: n for n, members in layout.nets.items() for i, p in members if i == end_gate}
        other = [n for p, n in gate_inputs.items() if p != pin and p not in ("Y", "VDD", "VSS")]
        modes = {back_through_buffers(n, driver, cells, layout.nets) for n in other}
        if gates.get(end_gate) != index or not AND_CELL.match(cells[end_gate]) or modes != {port_net.get("scan_mode")}:
            problems.append(f"scan_out[{index}] is not the end of chain {index} gated by scan_mode")
        if flops and FIRST_STAGE.search(flops[-1]):
            problems.append(f"chain {index} ends on the first stage {flops[-1]}")
        if index == chains - 1 and latches != 1:
            problems.append(f"the last chain has {latches} lockup latches")
        cut = latch_at if index == chains - 1 and latch_at is not None else len(flops)
        domains = [clock_of(f, pins_of, driver, cells) for f in flops]
        if any(d != "core_clk" for d in domains[:cut]) or any(d != "ring_clk" for d in domains[cut:]):
            problems.append(f"chain {index} mixes clocks other than core flops, then ring flops behind the latch")
        lengths.append(len(flops))

    scan_cells = [n for n, c in cells.items() if SCAN_CELL.match(c)]
    plain = [n for n, c in cells.items() if PLAIN_FLOP.match(c)]
    left_out = sorted(set(scan_cells) - on_chain)
    report.check("scan chains", len(lengths) == chains and max(lengths) - min(lengths) <= 1 and not problems
                 and not left_out and not plain,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(on_chain)} of {len(scan_cells)}"
                 f" scan flops, {len(plain)} plain flops left"
                 + (f"; {problems[0]}" if problems else "") + (f"; off every chain: {left_out[0]}" if left_out else ""))


def check_layers(report, layout, settings):
    top = settings["MAX_ROUTING_LAYER"]
    top_level = int(top[1:])
    high = sorted({layer for layers in layout.net_layers.values() for layer in layers if int(layer[1:]) > top_level})
    pins_high = [n for n, p in layout.pins.items() if p and int(p["layer"][1:]) > top_level]
    report.check("routing layers", top == "M7" and not high and not pins_high
                 and layout.special_layers & SUPPLY_LAYERS == SUPPLY_LAYERS,
                 f"signals up to {top}, supply straps on {'/'.join(sorted(layout.special_layers & SUPPLY_LAYERS))}"
                 + (f"; signal wires on {high}" if high else ""))


def check_threshold(report, layout):
    cells = [c["cell"] for c in layout.components.values()
             if c["cell"] not in MACROS and not c["cell"].startswith("TAPCELL")]
    slvt = sum(1 for c in cells if c.endswith("_SL"))
    share = 100 * slvt / len(cells) if cells else 100.0
    report.check("SLVT share", share <= 32.0, f"{slvt} of {len(cells)} cells, {share:.1f}% (at most 32%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="record written by the floorplan stage")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--settings", required=True, help="flow settings (make include)")
    parser.add_argument("--frozen", help="frozen final DEF, whose cells may stand in the channels")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes([settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
        floorplan = json.load(open(args.floorplan))
        layout = Def(args.def_file)
        frozen = frozen_cells(args.frozen) if args.frozen else None
        pin_order = [tuple(line.split()[:2]) for line in open(args.pin_order)
                     if line.strip() and not line.startswith("#")]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  inputs                 {error}")
        return 1

    report = Report()
    try:
        check_outline(report, layout, floorplan, settings, sizes)
        check_macros(report, layout, floorplan, sizes, settings)
        check_keepouts(report, layout, floorplan, settings, sizes)
        check_channel_cells(report, layout, floorplan, sizes, frozen)
        check_pins(report, layout, pin_order)
        check_scan(report, layout, settings)
        check_layers(report, layout, settings)
        check_threshold(report, layout)
    except (KeyError, ValueError, TypeError) as error:
        print(f"FAIL  unreadable input     {type(error).__name__}: {error}")
        return 1
    print(f"floorplan check: {report.failed} of {report.run} checks failed" if report.failed
          else f"floorplan check: {report.run} checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
