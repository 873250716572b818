#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_picture.py  Picture of an ECO over its frozen layout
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

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
PLACEMENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.S)

FROZEN = (200, 200, 200)
REMOVED = (0, 0, 0)
SPARE = (110, 0, 150)

# Names that flow/eco.tcl and the repair commands give their cells, in
# the order of the legend. A cell that no pattern names is drawn as other.
KINDS = (
    ("patch cells", "blue", (30, 90, 230), 1, (r"eco_\d+",)),
    ("new registers", "green", (0, 170, 80), 2, (r".*\$_.*",)),
    ("clock buffers and loads", "red", (220, 0, 0), 3,
     (r"eco_clkbuf_\d+", r"eco_clkbranch_\d+", r"eco_clktap_\d+", r"eco_clkload_\d+")),
    ("scan-enable buffers and ties", "orange", (255, 140, 0), 3, (r"eco_sebuf_\d+", r"eco_tie_\d+")),
    ("hold cells on routed wires", "magenta", (210, 0, 210), 3, (r"eco_hold_\d+",)),
    ("repair cells", "cyan", (0, 190, 200), 2,
     (r"rebuffer\d+", r"load_slew\d+", r"split\d+", r"remap\d+", r"hold\d+")),
    ("other new cells", "brown", (140, 70, 0), 3, ()),
)
OTHER = KINDS[-1][0]

LEGEND_SCALE = 2
LEGEND_SWATCH = 15
LEGEND_GAP = 6
LEGEND_ROW = 24

LEGEND = ([("frozen cells", "light grey dots", FROZEN)]
          + [(label, f"{name} squares", colour) for label, name, colour, _, _ in KINDS]
          + [("removed frozen cells", "black crosses", REMOVED),
             ("spare regions", "dashed purple outlines", SPARE)])


def readable(pattern):
    if pattern == r".*\$_.*":
        return "names with $_"
    return pattern.replace(r"\d+", "<n>")


def read_cells(path):
    """Placed logic cells of a DEF as name: (master, x, y), in microns."""
    cells = {}
    expected = None
    units = None
    entry = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                in_components = True
                count = 0
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                entry.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(entry)
                entry = []
                count += 1
                match = PLACEMENT.match(text)
                if not match:
                    raise ValueError(f"{path}: component not placed or not read: {text[:120]}")
                name, master, x, y = match.groups()
                if not master.startswith(PHYSICAL):
                    cells[name] = (master, float(x) / units, float(y) / units)
    if expected is None or units is None:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    if count != expected:
        raise ValueError(f"{path}: {count} components read, the section gives {expected}")
    if not cells:
        raise ValueError(f"{path}: no logic cells")
    return cells


def read_keepouts(path):
    with open(path) as handle:
        record = json.load(handle)
    keepouts = {"spare": [], "channel": []}
    for keepout in record.get("keepouts", []):
        if keepout.get("kind") in keepouts:
            keepouts[keepout["kind"]].append(tuple(keepout["box"]))
    if not keepouts["spare"]:
        raise ValueError(f"{path}: no keep-out of kind spare")
    return keepouts


def kind_of(name):
    for label, _, _, _, patterns in KINDS:
        for pattern in patterns:
            if re.fullmatch(pattern, name):
                return label, pattern
    return OTHER, None


def inside(regions, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in regions)


def main():
    legend = "; ".join(f"{label}: {name}" for label, name, _ in LEGEND)
    names = "; ".join(f"{label}: {', '.join(map(readable, patterns))}"
                      for label, _, _, _, patterns in KINDS if patterns)
    parser = argparse.ArgumentParser(
        description="Picture of an ECO's cells over its frozen layout",
        epilog=f"Legend below the die, named and counted in the picture, in this order: {legend}. "
               f"Cells of the ECO DEF only, by name: {names}. Other new cells are those that no name matches.")
    parser.add_argument("--frozen", required=True, help="frozen final DEF")
    parser.add_argument("--eco", required=True, help="ECO final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--floorplan", help="floorplan record with the spare keep-outs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    try:
        sizes = picture.read_lef_sizes(args.lef)
        die, macros = picture.read_def(args.frozen, sizes)
        eco_die, eco_macros = picture.read_def(args.eco, sizes)
        if (eco_die, sorted(eco_macros)) != (die, sorted(macros)):
            raise ValueError("the ECO DEF's die or macro placement differs from the frozen DEF's")
        frozen = read_cells(args.frozen)
        eco = read_cells(args.eco)
        keepouts = read_keepouts(args.floorplan) if args.floorplan else {"spare": [], "channel": []}
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR eco_picture: {error}")
        return 1

    # Cells by kind
    added = {label: [] for label, *_ in KINDS}
    patterns = {}
    for name, (master, x, y) in eco.items():
        if name in frozen:
            continue
        label, pattern = kind_of(name)
        added[label].append((name, x, y))
        key = readable(pattern) if pattern else name
        patterns[(label, key)] = patterns.get((label, key), 0) + 1
    removed = [(name, x, y) for name, (master, x, y) in frozen.items() if name not in eco]
    kept = [(x, y) for name, (master, x, y) in frozen.items() if name in eco]

    # Legend rows, wrapped to the width
    counts = ([len(kept)] + [len(added[label]) for label, *_ in KINDS]
              + [len(removed), len(keepouts["spare"])])
    margin = 10
    places = []
    left, row = margin, 0
    for (label, _, colour), count in zip(LEGEND, counts):
        text = f"{label} ({count:,})"
        span = LEGEND_SWATCH + LEGEND_GAP + picture.font.text_width(text, LEGEND_SCALE)
        if left > margin and left + span > args.width - margin:
            left, row = margin, row + 1
        places.append((left, row, text, colour))
        left += span + 3 * LEGEND_GAP
    legend_height = 12 + (row + 1) * LEGEND_ROW

    # Canvas
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    die_height = int((die[3] - die[1]) * scale)
    height = die_height + 2 * margin + legend_height

    def point(x, y):
        return int(margin + (x - die[0]) * scale), int(margin + die_height - (y - die[1]) * scale)

    canvas = picture.Canvas(args.width, height)
    for x0, y0, x1, y1 in macros:
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        canvas.box(px0, py1, px1, py0, picture.MACRO)
        canvas.frame(px0, py1, px1, py0, picture.MACRO_EDGE)
    (px0, py0), (px1, py1) = point(die[0], die[1]), point(die[2], die[3])
    canvas.frame(px0, py1, px1, py0, picture.OUTLINE)

    for x, y in kept:
        canvas.dot(*point(x, y), FROZEN)
    for x0, y0, x1, y1 in keepouts["spare"]:
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        canvas.dashed(px0, py1, px1, py0, SPARE)

    # Removed cells under the new ones, the small kinds last
    for _, x, y in removed:
        px, py = point(x, y)
        for step in range(-2, 3):
            canvas.dot(px + step, py + step, REMOVED)
            canvas.dot(px + step, py - step, REMOVED)
    for label, _, colour, size, _ in KINDS:
        for _, x, y in added[label]:
            px, py = point(x, y)
            canvas.box(px - size, py - size, px + size, py + size, colour)
            if label == OTHER:
                canvas.frame(px - size - 1, py - size - 1, px + size + 1, py + size + 1, REMOVED)

    # Legend
    for left, row, text, colour in places:
        top = margin + die_height + 12 + row * LEGEND_ROW
        side = LEGEND_SWATCH - 1
        if colour == REMOVED:
            for step in range(-(side // 2), side // 2 + 1):
                canvas.dot(left + side // 2 + step, top + side // 2 + step, colour)
                canvas.dot(left + side // 2 + step, top + side // 2 - step, colour)
        elif colour == SPARE:
            canvas.dashed(left, top, left + side, top + side, colour)
        else:
            canvas.box(left, top, left + side, top + side, colour)
            canvas.frame(left, top, left + side, top + side, picture.MACRO_EDGE)
        text_top = top + (LEGEND_SWATCH - picture.font.HEIGHT * LEGEND_SCALE) // 2
        canvas.text(left + LEGEND_SWATCH + LEGEND_GAP, text_top, text, picture.OUTLINE, LEGEND_SCALE)
    canvas.png(args.output)

    # Counts
    def share(cells, kind):
        return sum(inside(keepouts[kind], x, y) for _, x, y in cells) if args.floorplan else "-"

    print(f"eco_picture: {args.eco} over {args.frozen}")
    print(f"{'kind':<32} {'cells':>7} {'in spare':>9} {'in channel':>10}  pattern counts")
    for label, *_ in KINDS:
        cells = added[label]
        counts = [f"{key} {count}" for (kind, key), count in sorted(patterns.items()) if kind == label]
        detail = ", ".join(counts[:10]) + (f" and {len(counts) - 10} more" if len(counts) > 10 else "")
        print(f"{label:<32} {len(cells):>7} {share(cells, 'spare')!s:>9} {share(cells, 'channel')!s:>10}  {detail}")
    everything = [cell for cells in added.values() for cell in cells]
    print(f"{'cells added':<32} {len(everything):>7} {share(everything, 'spare')!s:>9} {share(everything, 'channel')!s:>10}")
    print(f"{'removed frozen cells':<32} {len(removed):>7} {share(removed, 'spare')!s:>9} "
          f"{share(removed, 'channel')!s:>10}")
    print(f"{'frozen cells kept':<32} {len(kept):>7}")
    print("legend, left to right: " + legend)
    print(f"eco_picture: {len(macros)} macros, {len(keepouts['spare'])} spare regions, {args.width} x {height} pixels, "
          f"{args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
