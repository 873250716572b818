#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_picture.py  Picture of the spare cells by kind
# ----------------------------------------------------------------------
import argparse
import importlib.util
import json
import re
import sys
from pathlib import Path

spec = importlib.util.spec_from_file_location("clock_tree_picture",
                                              Path(__file__).with_name("clock_tree_picture.py"))
picture = importlib.util.module_from_spec(spec)
spec.loader.exec_module(picture)

SPARE_NAME = re.compile(r"spare_\d+_\d+|spare_tie_\d+")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
PLACEMENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
# Drive strength (x1, xp67, x1p5, x12f) and threshold suffix of a master
SUFFIX = re.compile(r"x(?:p?\d+)(?:p\d+)?[a-z]*(?:_ASAP7_\w+)?$|_ASAP7_\w+$")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")

OTHER_CELL = (205, 205, 205)
CHANNEL = (0, 120, 120)
HELD = (110, 0, 150)

# Flops and ties keep their colours. The other kinds take the palette in
# legend order, so their colours change with the plan's mix.
FIXED = {"SDFH core_clk": (0, 0, 0), "SDFH ring_clk": (255, 200, 0),
         "TIEHI": (250, 160, 190), "TIELO": (128, 0, 0)}
PALETTE = ((230, 25, 75), (60, 180, 75), (0, 110, 210), (245, 130, 48), (145, 30, 180),
           (40, 200, 220), (240, 50, 230), (128, 128, 0), (0, 0, 128), (170, 110, 40),
           (0, 128, 128), (150, 210, 40), (120, 120, 255), (200, 80, 120), (90, 90, 90),
           (0, 170, 130), (180, 130, 230), (70, 40, 10), (255, 90, 0), (100, 230, 140))
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")

LEGEND_SCALE = 2
LEGEND_SWATCH = 15
LEGEND_GAP = 6
LEGEND_ROW = 24


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def read_lef(paths):
    """Size, class and output pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                    masters[macro] = {"size": None, "block": False, "outputs": set()}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["block"] = words[1].rstrip(";") == "BLOCK"
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    masters[macro]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].rstrip(";") == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    if not any(m["size"] for m in masters.values()):
        raise ValueError("no macro SIZE in the LEF files")
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    die = [float(value) / units for value in match.groups()]

    # Components
    expected, body = section(text, "COMPONENTS", path)
    components = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = PLACEMENT.match(entry)
        if not match:
            raise ValueError(f"{path}: component not placed or not read: {entry[:120]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    if len(components) != expected:
        raise ValueError(f"{path}: {len(components)} components read, the section gives {expected}")

    # Connections of each net, ahead of its wiring
    _, body = section(text, "NETS", path)
    nets = {}
    for entry in body.split(";"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
            nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return die, components, nets


def read_keepouts(path):
    with open(path) as handle:
        record = json.load(handle)
    keepouts = {"channel": [], "spare": []}
    for keepout in record.get("keepouts", []):
        if keepout.get("kind") in keepouts:
            keepouts[keepout["kind"]].append(tuple(keepout["box"]))
    if not keepouts["channel"] or not keepouts["spare"]:
        raise ValueError(f"{path}: keep-outs of kind channel and spare expected")
    if "macro_top" not in record:
        raise ValueError(f"{path}: no macro_top")
    return keepouts, record["macro_top"]


# ----------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------
def clock_domain(name, components, pins_of, driver_of):
    """Port behind a flop's CLK pin, through clock buffers and gates."""
    net = pins_of[name].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        source = driver_of.get(net)
        if source is None:
            return net
        inst, pin = source
        if inst == "PIN":
            return pin
        master = components[inst][0]
        if not CLOCK_PASS.match(master):
            return net
        net = pins_of[inst].get("CLK" if master.startswith("ICG") else "A")
    return net


def kind_of(master):
    return SUFFIX.sub("", master) or master


def classify(components, masters, nets):
    pins_of = {}
    driver_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                driver_of.setdefault(net, (inst, pin))
                continue
            pins_of.setdefault(inst, {})[pin] = net
            master = components.get(inst, ("",))[0]
            if pin in masters.get(master, {}).get("outputs", ()):
                driver_of[net] = (inst, pin)

    spares = {}
    for name, (master, x, y, _) in components.items():
        if not SPARE_NAME.fullmatch(name):
            continue
        kind = kind_of(master)
        if "CLK" in pins_of.get(name, {}):
            domain = clock_domain(name, components, pins_of, driver_of)
            kind = f"{kind} {domain or 'unclocked'}"
        spares[name] = (kind, master)
    return spares


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Picture of the spare cells by kind over the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--floorplan", required=True, help="floorplan record with the keep-outs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        die, components, nets = read_def(args.def_file)
        keepouts, macro_top = read_keepouts(args.floorplan)
        unknown = sorted({master for master, *_ in components.values() if masters.get(master, {}).get("size") is None})
        if unknown:
            raise ValueError(f"{len(unknown)} masters without a LEF size, first {unknown[0]}")
        spares = classify(components, masters, nets)
        if not spares:
            raise ValueError(f"{args.def_file}: no spare cells (spare_<cluster>_<n>, spare_tie_<cluster>)")
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR spare_picture: {error}")
        return 1

    # Kinds, colours and counts
    def group(kind):
        if kind.startswith("TIE"):
            return 3
        if " " in kind:
            return 2
        return 1 if BUFFERS.match(kind) else 0

    kinds = sorted({kind for kind, _ in spares.values()}, key=lambda kind: (group(kind), kind))
    colours = dict(FIXED)
    free = list(PALETTE)
    for kind in kinds:
        if kind not in colours:
            colours[kind] = free.pop(0) if free else PALETTE[-1]
    if len([kind for kind in kinds if kind not in FIXED]) > len(PALETTE):
        print(f"spare_picture: {len(kinds)} kinds for {len(PALETTE)} colours, the last kinds share one")

    channel = [(x0, y0, x1, min(y1, macro_top)) for x0, y0, x1, y1 in keepouts["channel"]]
    mouth = [(x0, macro_top, x1, y1) for x0, y0, x1, y1 in keepouts["channel"] if y1 > macro_top]
    counts = {kind: {"cells": 0, "channel": 0, "mouth": 0, "held": 0, "masters": set()} for kind in kinds}
    centres = {}
    for name, (kind, master) in spares.items():
        _, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cx, cy = x + width / 2, y + height / 2
        centres[name] = (cx, cy)
        count = counts[kind]
        count["cells"] += 1
        count["masters"].add(master)
        count["channel"] += inside(channel, cx, cy) and not inside(mouth, cx, cy)
        count["mouth"] += inside(mouth, cx, cy)
        count["held"] += inside(keepouts["spare"], cx, cy)

    # Legend rows, wrapped to the width
    margin = 10
    entries = [(f"{kind} ({counts[kind]['cells']:,})", colours[kind], "square") for kind in kinds]
    others = sum(1 for name, (master, *_) in components.items()
                 if name not in spares and not masters[master]["block"] and not master.startswith(PHYSICAL))
    entries += [(f"other cells ({others:,})", OTHER_CELL, "square"),
                (f"channels ({len(channel)})", CHANNEL, "dashed"),
                (f"held rows ({len(keepouts['spare'])})", HELD, "dashed")]
    places = []
    left, row = margin, 0
    for text, colour, style in entries:
        span = LEGEND_SWATCH + LEGEND_GAP + picture.font.text_width(text, LEGEND_SCALE)
        if left > margin and left + span > args.width - margin:
            left, row = margin, row + 1
        places.append((left, row, text, colour, style))
        left += span + 3 * LEGEND_GAP
    title = f"spare cells ({len(spares):,})"
    legend_top = picture.font.HEIGHT * LEGEND_SCALE + 10

    # Canvas
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    die_height = int((die[3] - die[1]) * scale)
    height = die_height + 2 * margin + 12 + legend_top + (row + 1) * LEGEND_ROW

    def point(x, y):
        return int(margin + (x - die[0]) * scale), int(margin + die_height - (y - die[1]) * scale)

    canvas = picture.Canvas(args.width, height)
    macros = 0
    for name, (master, x, y, orient) in components.items():
        if not masters[master]["block"]:
            continue
        width, size_y = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, size_y = size_y, width
        (px0, py0), (px1, py1) = point(x, y), point(x + width, y + size_y)
        canvas.box(px0, py1, px1, py0, picture.MACRO)
        canvas.frame(px0, py1, px1, py0, picture.MACRO_EDGE)
        macros += 1
    (px0, py0), (px1, py1) = point(die[0], die[1]), point(die[2], die[3])
    canvas.frame(px0, py1, px1, py0, picture.OUTLINE)

    for name, (master, x, y, _) in components.items():
        if name not in spares and not masters[master]["block"] and not master.startswith(PHYSICAL):
            width, size_y = masters[master]["size"]
            canvas.dot(*point(x + width / 2, y + size_y / 2), OTHER_CELL)
    for x0, y0, x1, y1 in keepouts["channel"]:
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        canvas.dashed(px0, py1, px1, py0, CHANNEL)
    for x0, y0, x1, y1 in keepouts["spare"]:
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        canvas.dashed(px0, py1, px1, py0, HELD)

    # Spares, the rare kinds last so that they stay on top
    size = 2
    for kind in sorted(kinds, key=lambda kind: -counts[kind]["cells"]):
        for name, (spare_kind, _) in spares.items():
            if spare_kind == kind:
                px, py = point(*centres[name])
                canvas.box(px - size, py - size, px + size, py + size, colours[kind])

    # Legend
    top = margin + die_height + 12
    canvas.text(margin, top, title, picture.OUTLINE, LEGEND_SCALE)
    for left, row, text, colour, style in places:
        swatch_top = top + legend_top + row * LEGEND_ROW
        side = LEGEND_SWATCH - 1
        if style == "dashed":
            canvas.dashed(left, swatch_top, left + side, swatch_top + side, colour)
        else:
            canvas.box(left, swatch_top, left + side, swatch_top + side, colour)
            canvas.frame(left, swatch_top, left + side, swatch_top + side, picture.MACRO_EDGE)
        text_top = swatch_top + (LEGEND_SWATCH - picture.font.HEIGHT * LEGEND_SCALE) // 2
        canvas.text(left + LEGEND_SWATCH + LEGEND_GAP, text_top, text, picture.OUTLINE, LEGEND_SCALE)
    canvas.png(args.output)

    # Table
    print(f"spare_picture: {args.def_file}")
    print(f"{'kind':<16} {'cells':>6} {'channel':>8} {'mouth':>6} {'held':>6}  masters")
    total = {"cells": 0, "channel": 0, "mouth": 0, "held": 0}
    for kind in kinds:
        count = counts[kind]
        print(f"{kind:<16} {count['cells']:>6} {count['channel']:>8} {count['mouth']:>6} {count['held']:>6}  "
              + ", ".join(sorted(count["masters"])))
        for key in total:
            total[key] += count[key]
    print(f"{'spare cells':<16} {total['cells']:>6} {total['channel']:>8} {total['mouth']:>6} {total['held']:>6}")
    print(f"spare_picture: channel is a channel box below macro_top ({macro_top} um), mouth above it, "
          f"held a sparse row box; a cell counts by its centre")
    print(f"spare_picture: {macros} macros, {others} other cells, {args.width} x {height} pixels, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
