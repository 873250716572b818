#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_picture.py  Picture of a metal-only change over its layout
# ----------------------------------------------------------------------
import argparse
import hashlib
import importlib.util
import re
import sys
from pathlib import Path


def load(name):
    spec = importlib.util.spec_from_file_location(name, Path(__file__).with_name(f"{name}.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


picture = load("clock_tree_picture")
spare_picture = load("spare_picture")

MAP_LINE = re.compile(r"^map (\{[^}]*\}|\S+) (\S+) (\S+)$")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ | ;$|;$)")
# x' = a x + b y, y' = c x + d y for each DEF orientation
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}

CELL = spare_picture.OTHER_CELL
FREE_SPARE = (215, 190, 240)
WIRE = (30, 90, 230)
PIN = (0, 0, 0)
BACKGROUND = picture.BACKGROUND
SPARE_EDGE = (60, 60, 60)
# Functions in order of use. The spare picture's colours without its
# blues, greys and black, which the wires and pin marks use, and with gold
# moved up so that the first twelve stay apart.
KIND_COLOURS = ((230, 25, 75), (60, 180, 75), (245, 130, 48), (145, 30, 180), (40, 200, 220),
                (240, 50, 230), (128, 128, 0), (170, 110, 40), (255, 200, 0), (0, 128, 128),
                (150, 210, 40), (70, 40, 10), (200, 80, 120), (0, 170, 130), (180, 130, 230))

LEGEND_SCALE = 2
LEGEND_SWATCH = 15
LEGEND_GAP = 6
LEGEND_ROW = 24
LEGEND = (("used spares", "squares with a dark edge, one colour per function as named in the legend"),
          ("free spares and ties", "faint lavender squares"),
          ("other cells", "light grey dots"),
          ("macros", "grey boxes"),
          ("rerouted nets", "blue wires"),
          ("frozen pins moved", "black crosses with a white edge"))


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def read_pin_centres(paths):
    """Centre of the first port rectangle of every pin, in the cell's own frame."""
    centres = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "RECT" and pin and (macro, pin) not in centres:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    centres[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return centres


def read_map(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = MAP_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line[:120]}'")
            entries.append((number, match.group(2), match.group(3)))
    if not entries:
        raise ValueError(f"{path}: no map lines")
    return entries


def read_layout(path, before=None):
    """Die, cells and nets of a DEF, and with the digests of an earlier
    layout the wiring statements of every net whose routing differs."""
    units = die = None
    cells = {}
    nets = {}
    wiring = {}
    expected = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    match = DIEAREA.match(line)
                    if match:
                        die = [float(value) for value in match.groups()]
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    section, count = line.split()[:2]
                    expected[section] = int(count)
                elif line.startswith("END DESIGN"):
                    break
                continue
            if line.startswith(f"END {section}"):
                found = len(cells) if section == "COMPONENTS" else len(nets)
                if found != expected[section]:
                    raise ValueError(f"{path}: {found} {section.lower()} read, the section gives {expected[section]}")
                section = None
                continue

            entry.append(line.strip())
            if not entry[-1].endswith(";"):
                continue
            text = " ".join(entry)
            entry = []

            # Components
            if section == "COMPONENTS":
                match = spare_picture.PLACEMENT.match(text)
                if not match:
                    raise ValueError(f"{path}: component not placed or not read: {text[:120]}")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
                continue

            # Nets, compared by their sorted wiring statements
            head = text.split(" + ", 1)[0]
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                raise ValueError(f"{path}: net not read: {text[:120]}")
            statements = sorted(statement.strip() for wires in WIRING.findall(text)
                                for statement in wires.split(" NEW "))
            digest = hashlib.blake2b("\n".join(statements).encode(), digest_size=16).digest()
            nets[words[1]] = (CONNECTION.findall(head), digest)
            if before is not None and before.get(words[1], (None, None))[1] != digest:
                wiring[words[1]] = statements
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    if set(expected) != {"COMPONENTS", "NETS"} or section is not None:
        raise ValueError(f"{path}: COMPONENTS or NETS section missing or not ended")
    return units, die, cells, nets, wiring


def segments(statement):
    """Path segments of one wiring statement in DEF units; vias and patches are left out."""
    words = statement.split()
    found = []
    last = None
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("RECT", "VIRTUAL"):
            # A patch is no path point, and a virtual point starts a new path
            index = words.index(")", index) + 1
            last = None
            continue
        if word != "(":
            index += 1
            continue
        close = words.index(")", index)
        x, y = words[index + 1:index + 3]
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        if last is not None and point != last:
            found.append((last, point))
        last = point
        index = close + 1
    return found


def placed(cell, size, local):
    """A point of a cell's own frame placed by its orientation, in DEF units."""
    _, x, y, orient = cell
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), size)]
    px, py = local
    return (x + a * px + b * py - min(corner[0] for corner in corners),
            y + c * px + d * py - min(corner[1] for corner in corners))


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
def cross(canvas, x, y, radius, colour):
    for step in range(-radius, radius + 1):
        for dx in (0, 1):
            canvas.dot(x + step + dx, y + step, colour)
            canvas.dot(x + step + dx, y - step, colour)


def main():
    parser = argparse.ArgumentParser(
        description="Picture of a metal-only change over the layout it was made on",
        epilog="Legend below the die, named and counted in the picture: "
               + "; ".join(f"{label}: {look}" for label, look in LEGEND)
               + ". A net is rerouted when its wiring statements differ between the DEFs or it is new, "
                 "and a frozen pin is moved when its net differs.")
    parser.add_argument("--before", required=True, help="routed DEF before the change")
    parser.add_argument("--after", required=True, help="routed DEF after the change")
    parser.add_argument("--map", required=True, help="spare map of the change")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        masters = spare_picture.read_lef(args.lef)
        pin_centres = read_pin_centres(args.lef)
        entries = read_map(args.map)
        units, die, before_cells, before_nets, _ = read_layout(args.before)
        units_after, die_after, cells, nets, wiring = read_layout(args.after, before_nets)
        if (units_after, die_after) != (units, die):
            raise ValueError("the DEFs differ in units or die area")

        # Same cells in the same places
        added = [name for name in cells if name not in before_cells]
        removed = [name for name in before_cells if name not in cells]
        changed = [name for name in cells if name in before_cells and cells[name] != before_cells[name]]
        if added or removed or changed:
            first = (added + removed + changed)[0]
            raise ValueError(f"the cells differ between the DEFs ({len(added)} added, {len(removed)} removed, "
                             f"{len(changed)} moved or of another master), first {first}")
        unknown = sorted({master for master, *_ in cells.values() if masters.get(master, {}).get("size") is None})
        if unknown:
            raise ValueError(f"{len(unknown)} masters without a LEF size, first {unknown[0]}")

        # Map against the new layout
        used = {}
        for number, spare, master in entries:
            if not spare_picture.SPARE_NAME.fullmatch(spare) or spare not in cells:
                raise ValueError(f"{args.map}:{number}: spare {spare} is not in {args.after}")
            if cells[spare][0] != master:
                raise ValueError(f"{args.map}:{number}: spare {spare} is {cells[spare][0]} in {args.after}, "
                                 f"the map gives {master}")
            if spare in used:
                raise ValueError(f"{args.map}:{number}: spare {spare} is mapped twice")
            used[spare] = spare_picture.kind_of(master)
        if not wiring:
            raise ValueError(f"no net's routing differs between {args.before} and {args.after}")
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR metal_picture: {error}")
        return 1

    # Frozen pins on another net
    def pins(layout_nets):
        return {(inst, pin): net for net, (connections, _) in layout_nets.items()
                for inst, pin in connections if inst != "PIN"}

    old_pins, new_pins = pins(before_nets), pins(nets)
    moved = sorted(key for key in set(old_pins) | set(new_pins)
                   if old_pins.get(key) != new_pins.get(key) and not spare_picture.SPARE_NAME.fullmatch(key[0]))
    only_after = sum(1 for name in wiring if name not in before_nets)
    gone = sum(1 for name in before_nets if name not in nets)

    # Cells by role
    def centre(name):
        size = tuple(side * units for side in masters[cells[name][0]]["size"])
        return placed(cells[name], size, (size[0] / 2, size[1] / 2))

    free, others, macros = [], [], []
    for name, cell in cells.items():
        master = cell[0]
        if masters[master]["block"]:
            size = tuple(side * units for side in masters[master]["size"])
            macros.append([placed(cell, size, corner) for corner in ((0, 0), size)])
        elif spare_picture.SPARE_NAME.fullmatch(name):
            if name not in used:
                free.append(centre(name))
        elif not master.startswith(spare_picture.PHYSICAL):
            others.append(centre(name))
    counts = {}
    for kind in used.values():
        counts[kind] = counts.get(kind, 0) + 1
    kinds = sorted(counts, key=lambda kind: (-counts[kind], kind))
    colours = {kind: KIND_COLOURS[min(index, len(KIND_COLOURS) - 1)] for index, kind in enumerate(kinds)}

    # Legend rows, wrapped to the width
    margin = 10
    groups = ([(f"{kind} ({counts[kind]})", colours[kind], "spare") for kind in kinds],
              [(f"free spares and ties ({len(free):,})", FREE_SPARE, "square"),
               (f"other cells ({len(others):,})", CELL, "square"),
               (f"macros ({len(macros)})", picture.MACRO, "square"),
               (f"rerouted nets ({len(wiring):,})", WIRE, "wire"),
               (f"frozen pins moved ({len(moved):,})", PIN, "cross")])
    places = []
    row = -1
    for group in groups:
        left, row = margin, row + 1
        for text, colour, style in group:
            span = LEGEND_SWATCH + LEGEND_GAP + picture.font.text_width(text, LEGEND_SCALE)
            if left > margin and left + span > args.width - margin:
                left, row = margin, row + 1
            places.append((left, row, text, colour, style))
            left += span + 3 * LEGEND_GAP
    title = f"metal-only change: spares used by function ({len(used)})"
    legend_top = picture.font.HEIGHT * LEGEND_SCALE + 10

    # Canvas
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    die_height = int((die[3] - die[1]) * scale)
    height = die_height + 2 * margin + 12 + legend_top + (row + 1) * LEGEND_ROW

    def point(x, y):
        return int(margin + (x - die[0]) * scale), int(margin + die_height - (y - die[1]) * scale)

    canvas = picture.Canvas(args.width, height)
    for (x0, y0), (x1, y1) in macros:
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        canvas.box(px0, py1, px1, py0, picture.MACRO)
        canvas.frame(px0, py1, px1, py0, picture.MACRO_EDGE)
    (px0, py0), (px1, py1) = point(die[0], die[1]), point(die[2], die[3])
    canvas.frame(px0, py1, px1, py0, picture.OUTLINE)

    for x, y in others:
        canvas.dot(*point(x, y), CELL)
    for x, y in free:
        px, py = point(x, y)
        canvas.box(px - 1, py - 1, px + 1, py + 1, FREE_SPARE)

    # Wires, then spares and pins over them
    drawn = 0
    for statements in wiring.values():
        for statement in statements:
            for (x0, y0), (x1, y1) in segments(statement):
                canvas.wire(*point(x0, y0), *point(x1, y1), WIRE, 2)
                drawn += 1
    for kind in reversed(kinds):
        for name, spare_kind in used.items():
            if spare_kind == kind:
                px, py = point(*centre(name))
                canvas.box(px - 3, py - 3, px + 3, py + 3, colours[kind])
                canvas.frame(px - 4, py - 4, px + 4, py + 4, SPARE_EDGE)
    for inst, pin in moved:
        cell = cells[inst]
        size = tuple(side * units for side in masters[cell[0]]["size"])
        local = pin_centres.get((cell[0], pin))
        local = (local[0] * units, local[1] * units) if local else (size[0] / 2, size[1] / 2)
        px, py = point(*placed(cell, size, local))
        cross(canvas, px, py, 5, BACKGROUND)
        cross(canvas, px, py, 4, PIN)

    # Legend
    top = margin + die_height + 12
    canvas.text(margin, top, title, picture.OUTLINE, LEGEND_SCALE)
    side = LEGEND_SWATCH - 1
    for left, row, text, colour, style in places:
        swatch_top = top + legend_top + row * LEGEND_ROW
        if style == "wire":
            canvas.box(left, swatch_top + side // 2 - 1, left + side, swatch_top + side // 2 + 1, colour)
            canvas.box(left + side // 2 - 1, swatch_top, left + side // 2 + 1, swatch_top + side, colour)
        elif style == "cross":
            cross(canvas, left + side // 2, swatch_top + side // 2, side // 2 - 1, colour)
        else:
            edge = SPARE_EDGE if style == "spare" else picture.MACRO_EDGE
            canvas.box(left, swatch_top, left + side, swatch_top + side, colour)
            canvas.frame(left, swatch_top, left + side, swatch_top + side, edge)
        text_top = swatch_top + (LEGEND_SWATCH - picture.font.HEIGHT * LEGEND_SCALE) // 2
        canvas.text(left + LEGEND_SWATCH + LEGEND_GAP, text_top, text, picture.OUTLINE, LEGEND_SCALE)
    canvas.png(args.output)

    # Layers of the changed wiring: each statement's routing layer, and the
    # vias it places (a via's name after its last point)
    layers = {}
    for statements in wiring.values():
        for statement in statements:
            words = statement.split()
            if words:
                layers[words[0]] = layers.get(words[0], 0) + 1
            for index, word in enumerate(words[:-1]):
                if word == ")" and re.match(r"^[A-Za-z]\w*$", words[index + 1]) \
                        and words[index + 1] not in ("RECT", "VIRTUAL", "MASK"):
                    layers[words[index + 1]] = layers.get(words[index + 1], 0) + 1
    print("metal_picture: layers of the changed wiring: "
          + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))
    print(f"metal_picture: {len(used)} spares used in {len(kinds)} functions, {len(wiring)} nets rerouted "
          f"({only_after} new, {gone} gone), {len(moved)} frozen pins moved, {drawn} wire segments, "
          f"{args.width} x {height} pixels, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
