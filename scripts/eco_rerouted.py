#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_rerouted.py  Rerouted nets of the ECO, by cause
# ----------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, deque

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# Vias of the technology LEF are named by their layer pair (VIA12), and
# generated ones stand in the DEF's own VIAS section.
TECH_VIA = re.compile(r"^VIA\d\d$", re.I)
SHARE_BINS = ("under 25%", "25% to 50%", "50% to 75%", "75% to 99%", "all")
REASONS = ("new net", "removed net", "connections changed", "new cell", "resized cell", "moved cell")
DISTANCE_BINS = (("0", 0), ("1", 1), ("2-3", 3), ("4-7", 7), ("8-15", 15), ("16+", None))


class DefError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.segments = []
        self.vias = []
        self.patches = []

    def wiring(self):
        return sorted(self.segments_text() + self.vias + self.patches)

    def segments_text(self):
        return [f"{layer} {x1} {y1} {x2} {y2}{extra}" for layer, x1, y1, x2, y2, extra in self.segments]

    def length(self):
        return sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2, _ in self.segments)

    def layers(self):
        return sorted({segment[0] for segment in self.segments}, key=layer_order)

    def merged(self):
        # Runs on one layer and track are joined, so that a wire written in
        # two pieces compares equal to the same wire in one piece.
        runs = {}
        for layer, x1, y1, x2, y2, extra in self.segments:
            if x1 == x2:
                runs.setdefault((layer, "x", x1, extra), []).append((y1, y2))
            else:
                runs.setdefault((layer, "y", y1, extra), []).append((x1, x2))
        joined = set()
        for key, spans in runs.items():
            spans.sort()
            start, end = spans[0]
            for low, high in spans[1:]:
                if low <= end:
                    end = max(end, high)
                else:
                    joined.add(key + (start, end))
                    start, end = low, high
            joined.add(key + (start, end))
        return joined


def kept_share(before, after):
    old_runs = {}
    for key_and_span in before.merged():
        old_runs.setdefault(key_and_span[:4], []).append(key_and_span[4:])
    new_runs = {}
    for key_and_span in after.merged():
        new_runs.setdefault(key_and_span[:4], []).append(key_and_span[4:])
    total = sum(high - low for spans in old_runs.values() for low, high in spans)
    if total == 0:
        return 1.0
    kept = 0
    for key, spans in old_runs.items():
        for low, high in spans:
            for other_low, other_high in new_runs.get(key, ()):
                kept += max(0, min(high, other_high) - max(low, other_low))
    return kept / total


def layer_order(layer):
    number = re.search(r"\d+", layer)
    return (int(number.group()) if number else 0, layer)


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.grid = {}
        self.layers = set()
        self.vias = set()
        self.cells = {}
        self.nets = {}
        self.special_nets = 0


# ----------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------
def statements(lines, path, first_line):
    tokens = []
    start = first_line
    for number, line in enumerate(lines, first_line):
        words = line.split()
        if not words:
            continue
        if not tokens:
            start = number
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
    if tokens:
        raise DefError(f"{path}:{start}: statement without ';'")


def read_section(handle, path, number, end):
    lines = []
    for line in handle:
        number += 1
        if line.strip() == end:
            return lines, number
        lines.append(line)
    raise DefError(f"{path}: no '{end}'")


def parse_component(tokens, path, number):
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: cannot read the component '{' '.join(tokens[:6])}'")
    placement = PLACEMENT.search(" ".join(tokens))
    location = (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None
    return tokens[1], (tokens[2], location)


def parse_point(tokens, index, last, path, number):
    if tokens[index] != "(":
        raise DefError(f"{path}:{number}: expected '(' in the wiring, found '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"{path}:{number}: cannot read the point '{' '.join(tokens[index:close + 1])}'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else ""
    return (x, y, extension), close + 1


def parse_path(net, tokens, index, path, number, layers, vias):
    layer = tokens[index]
    if layer not in layers:
        raise DefError(f"{path}:{number}: net {net.name}: '{layer}' is no routing layer of the TRACKS")
    index += 1
    extra = ""
    while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            extra += " TAPER"
            index += 1
        else:
            extra += f" {tokens[index]} {tokens[index + 1]}"
            index += 2
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
        word = tokens[index]
        if word == "(":
            point, index = parse_point(tokens, index, last or (None, None), path, number)
            if None in point[:2]:
                raise DefError(f"{path}:{number}: net {net.name} starts a path with '*'")
            if last is not None:
                if last[0] != point[0] and last[1] != point[1]:
                    raise DefError(f"{path}:{number}: net {net.name} has a diagonal wire on {layer}")
                ends = sorted([last, point])
                net.segments.append((layer, ends[0][0], ends[0][1], ends[1][0], ends[1][1],
                                     extra + "".join(f" ext{end[2]}" for end in ends if end[2])))
            last = point
        elif word == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError(f"{path}:{number}: cannot read the patch of net {net.name}")
            box = " ".join(tokens[index + 2:index + 6])
            net.patches.append(f"{layer} RECT {last[0]} {last[1]} {box}")
            index += 7
        elif word in ("VIRTUAL", "MASK"):
            raise DefError(f"{path}:{number}: net {net.name} uses {word}, which this script does not read")
        elif word in vias or TECH_VIA.match(word):
            if last is None:
                raise DefError(f"{path}:{number}: via {word} of net {net.name} has no point")
            orient = ""
            if tokens[index + 1] in ORIENTATIONS:
                orient = " " + tokens[index + 1]
                index += 1
            net.vias.append(f"{layer} {word}{orient} {last[0]} {last[1]}")
            index += 1
            # A path that goes on after its via would change layer, and the
            # via's layers are not read here.
            if tokens[index] not in ("NEW", "+", ";"):
                raise DefError(f"{path}:{number}: net {net.name} continues a path after via {word}")
        else:
            raise DefError(f"{path}:{number}: net {net.name}: cannot read '{word}' in the wiring")
    return index


def parse_net(tokens, path, number, layers, vias):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"{path}:{number}: cannot read the net '{' '.join(tokens[:6])}'")
    net = Net(tokens[1])
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        pin = tokens[index + 1:close]
        if len(pin) != 2:
            raise DefError(f"{path}:{number}: cannot read the connection '{' '.join(tokens[index:close + 1])}'")
        net.pins.append(tuple(pin))
        index = close + 1
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{path}:{number}: net {net.name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key in NET_OPTIONS:
            if key == "USE":
                net.use = tokens[index + 2]
            index += 3
        elif key in WIRING_KINDS:
            index = parse_path(net, tokens, index + 2, path, number, layers, vias)
            while tokens[index] == "NEW":
                index = parse_path(net, tokens, index + 1, path, number, layers, vias)
        else:
            raise DefError(f"{path}:{number}: net {net.name}: '+ {key}' is not read by this script")
    net.pins.sort()
    return net


def checked(parse, tokens, path, number, *context):
    try:
        return parse(tokens, path, number, *context)
    except (IndexError, ValueError):
        raise DefError(f"{path}:{number}: cannot read '{' '.join(tokens[:8])} ...'") from None


def read_def(path):
    layout = Layout(path)
    sections = set()
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "TRACKS":
                layout.layers.add(words[-2])
            elif words[0] == "VIAS":
                lines, end = read_section(handle, path, number, "END VIAS")
                layout.vias.update(line.split()[1] for line in lines if line.lstrip().startswith("- "))
                number = end
            elif words[0] == "GCELLGRID":
                if words[1] in layout.grid:
                    raise DefError(f"{path}:{number}: more than one GCELLGRID {words[1]}, not read")
                layout.grid[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "COMPONENTS":
                lines, end = read_section(handle, path, number, "END COMPONENTS")
                for start, tokens in statements(lines, path, number + 1):
                    name, cell = checked(parse_component, tokens, path, start)
                    layout.cells[name] = cell
                if len(layout.cells) != int(words[1]):
                    raise DefError(f"{path}: COMPONENTS says {words[1]}, read {len(layout.cells)}")
                number = end
                sections.add("COMPONENTS")
            elif words[0] == "SPECIALNETS":
                lines, end = read_section(handle, path, number, "END SPECIALNETS")
                layout.special_nets = int(words[1])
                number = end
            elif words[0] == "NETS":
                lines, end = read_section(handle, path, number, "END NETS")
                for start, tokens in statements(lines, path, number + 1):
                    net = checked(parse_net, tokens, path, start, layout.layers, layout.vias)
                    layout.nets[net.name] = net
                if len(layout.nets) != int(words[1]):
                    raise DefError(f"{path}: NETS says {words[1]}, read {len(layout.nets)}")
                number = end
                sections.add("NETS")
    if layout.design is None:
        raise DefError(f"{path}: no DESIGN")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")
    if set(layout.grid) != {"X", "Y"}:
        raise DefError(f"{path}: no GCELLGRID for both X and Y")
    return layout


# ----------------------------------------------------------------------
# Gcell map
# ----------------------------------------------------------------------
class GcellMap:
    def __init__(self, grid):
        self.x_start, self.columns, self.x_step = grid["X"]
        self.y_start, self.rows, self.y_step = grid["Y"]
        self.marked = bytearray(self.columns * self.rows)

    def column(self, x):
        return min(max((x - self.x_start) // self.x_step, 0), self.columns - 1)

    def row(self, y):
        return min(max((y - self.y_start) // self.y_step, 0), self.rows - 1)

    def cells_of(self, net):
        cells = set()
        for _, x1, y1, x2, y2, _ in net.segments:
            for column in range(self.column(x1), self.column(x2) + 1):
                for row in range(self.row(y1), self.row(y2) + 1):
                    cells.add((column, row))
        for text in net.vias + net.patches:
            words = text.split()
            x, y = (int(words[-2]), int(words[-1])) if "RECT" not in words else (int(words[2]), int(words[3]))
            cells.add((self.column(x), self.row(y)))
        return cells

    def mark(self, cells):
        for column, row in cells:
            self.marked[row * self.columns + column] = 1

    def distances(self):
        # Chebyshev distance to the nearest mark
        far = self.columns + self.rows
        distance = [0 if mark else far for mark in self.marked]
        queue = deque(index for index, mark in enumerate(self.marked) if mark)
        while queue:
            index = queue.popleft()
            row, column = divmod(index, self.columns)
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    other_row = row + step_row
                    other_column = column + step_column
                    if 0 <= other_row < self.rows and 0 <= other_column < self.columns:
                        other = other_row * self.columns + other_column
                        if distance[other] > distance[index] + 1:
                            distance[other] = distance[index] + 1
                            queue.append(other)
        return distance


def bounding_box(cells):
    columns = [column for column, _ in cells]
    rows = [row for _, row in cells]
    return min(columns), min(rows), max(columns), max(rows)


class BoxCover:
    # Gcells covered by any of a set of boxes, kept as a prefix sum so that
    # a box can be tested for overlap at once.
    def __init__(self, columns, rows, boxes):
        counts = [[0] * (columns + 1) for _ in range(rows + 1)]
        for x0, y0, x1, y1 in boxes:
            counts[y0][x0] += 1
            counts[y0][x1 + 1] -= 1
            counts[y1 + 1][x0] -= 1
            counts[y1 + 1][x1 + 1] += 1
        self.sums = [[0] * (columns + 1) for _ in range(rows + 1)]
        running = [0] * (columns + 1)
        for row in range(rows):
            across = 0
            for column in range(columns):
                running[column] += counts[row][column]
                across += running[column]
                covered = 1 if across else 0
                self.sums[row + 1][column + 1] = (self.sums[row][column + 1] + self.sums[row + 1][column]
                                                  - self.sums[row][column] + covered)

    def overlaps(self, box):
        x0, y0, x1, y1 = box
        sums = self.sums
        return sums[y1 + 1][x1 + 1] - sums[y0][x1 + 1] - sums[y1 + 1][x0] + sums[y0][x0] > 0


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
def eco_reason(name, frozen, eco, changed_cells):
    if name not in frozen.nets:
        return "new net"
    if name not in eco.nets:
        return "removed net"
    if frozen.nets[name].pins != eco.nets[name].pins:
        return "connections changed"
    for instance, _ in eco.nets[name].pins:
        if instance in changed_cells:
            return changed_cells[instance]
    return None


def neighbour_kind(before, after):
    if before.merged() == after.merged():
        if sorted(before.vias) == sorted(after.vias) and sorted(before.patches) == sorted(after.patches):
            return "same wires, split differently"
        return "vias or patches only"
    if before.layers() != after.layers():
        return "rerouted, layers changed"
    if before.length() != after.length():
        return "rerouted, same layers, length changed"
    return "rerouted, same layers and length"


def share_bin(share):
    if share >= 1.0:
        return SHARE_BINS[-1]
    return SHARE_BINS[min(int(share * 4), 3)]


def distance_bin(distance):
    for label, high in DISTANCE_BINS:
        if high is None or distance <= high:
            return label


def connected_cells(layout):
    return {instance for net in layout.nets.values() for instance, _ in net.pins if instance != "PIN"}


def compare(frozen, eco):
    # Fillers and taps carry no signal pins and are left out.
    wired = connected_cells(frozen) | connected_cells(eco)
    changed_cells = {}
    for name, (master, location) in eco.cells.items():
        if name not in wired:
            continue
        if name not in frozen.cells:
            changed_cells[name] = "new cell"
        elif frozen.cells[name][0] != master:
            changed_cells[name] = "resized cell"
        elif frozen.cells[name][1] != location:
            changed_cells[name] = "moved cell"
    removed_cells = [name for name in frozen.cells if name not in eco.cells and name in wired]

    # A net that one side lacks is compared with an empty one, so that a
    # removed or new net counts only where it has wires.
    rows = []
    for name in list(eco.nets) + [name for name in frozen.nets if name not in eco.nets]:
        old = frozen.nets.get(name) or Net(name)
        net = eco.nets.get(name) or Net(name)
        rerouted = old.wiring() != net.wiring()
        reason = eco_reason(name, frozen, eco, changed_cells)
        if not rerouted and reason is None:
            continue
        rows.append({"name": name, "net": net, "old": old, "rerouted": rerouted,
                     "use": (eco.nets.get(name) or frozen.nets[name]).use,
                     "class": "ECO-connected" if reason else "neighbour", "reason": reason or ""})
    return changed_cells, removed_cells, rows


def locate(frozen, eco, changed_cells, removed_cells, rows):
    wiring = GcellMap(eco.grid)
    eco_boxes = []
    for row in rows:
        if row["class"] != "ECO-connected":
            continue
        cells = wiring.cells_of(row["net"]) | wiring.cells_of(row["old"])
        wiring.mark(cells)
        if cells:
            eco_boxes.append(bounding_box(cells))

    placement = GcellMap(eco.grid)
    for name in list(changed_cells) + removed_cells:
        location = (eco.cells.get(name) or frozen.cells[name])[1]
        if location is not None:
            placement.mark([(placement.column(location[0]), placement.row(location[1]))])
    from_wiring = wiring.distances()
    from_cells = placement.distances()
    cover = BoxCover(wiring.columns, wiring.rows, eco_boxes)

    for row in rows:
        if row["class"] != "neighbour" or not row["rerouted"]:
            continue
        before, after = row["old"], row["net"]
        row["kind"] = neighbour_kind(before, after)
        row["kept"] = kept_share(before, after)
        old_cells = wiring.cells_of(before)
        new_cells = wiring.cells_of(after)
        changed = [column + row_index * wiring.columns
                   for column, row_index in (old_cells ^ new_cells) or (old_cells | new_cells)]
        row["wiring_distance"] = min(from_wiring[index] for index in changed) if changed else None
        row["cell_distance"] = min(from_cells[index] for index in changed) if changed else None
        row["inside"] = cover.overlaps(bounding_box(old_cells | new_cells)) if old_cells | new_cells else False
    return sum(wiring.marked), len(wiring.marked)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def table(title, entries):
    print(title)
    if not entries:
        print("  none")
        print()
        return
    width = max(len(label) for label, _ in entries)
    for label, value in entries:
        print(f"  {label:<{width}}  {value:>8}")
    print()


def microns(value, units):
    return f"{value / units:,.1f}"


def report(frozen, eco, changed_cells, removed_cells, rows, coverage, units):
    rerouted = [row for row in rows if row["rerouted"]]
    connected = [row for row in rerouted if row["class"] == "ECO-connected"]
    neighbours = [row for row in rerouted if row["class"] == "neighbour"]
    unchanged = Counter(row["reason"] for row in rows if not row["rerouted"])

    print(f"Frozen {frozen.path}: {len(frozen.nets)} nets, {frozen.special_nets} special nets not compared")
    print(f"ECO    {eco.path}: {len(eco.nets)} nets, {eco.special_nets} special nets not compared")
    print()

    cell_counts = Counter(changed_cells.values())
    table("Cells with signal pins", [(kind, cell_counts[kind]) for kind in ("new cell", "resized cell", "moved cell")]
          + [("removed cell", len(removed_cells))])

    reasons = Counter(row["reason"] for row in connected)
    table("Nets whose wiring differs", [
        ("ECO-connected", len(connected))]
        + [(f"  {reason}", reasons[reason]) for reason in REASONS]
        + [("  of them clock nets", sum(row["use"] == "CLOCK" for row in connected)),
           ("  of them with scan-enable pins", sum(any(pin == "SE" for _, pin in row["net"].pins + row["old"].pins)
                                                   for row in connected)),
           ("neighbour", len(neighbours)),
           ("total", len(rerouted))])
    table("ECO-connected nets whose wiring is unchanged", [(reason, unchanged[reason]) for reason in REASONS])

    if not neighbours:
        return
    kinds = Counter(row["kind"] for row in neighbours)
    table("Neighbours by change", sorted(kinds.items(), key=lambda item: -item[1]))

    shares = Counter(share_bin(row["kept"]) for row in neighbours)
    table("Neighbours by share of the frozen wire kept in place",
          [(label, shares[label]) for label in SHARE_BINS])

    length_before = sum(row["old"].length() for row in neighbours)
    length_after = sum(row["net"].length() for row in neighbours)
    layer_moves = Counter(f"{'/'.join(row['old'].layers()) or '-'} to {'/'.join(row['net'].layers()) or '-'}"
                          for row in neighbours if row["old"].layers() != row["net"].layers())
    print("Neighbour wire length (um)")
    print(f"  before {microns(length_before, units):>12}")
    print(f"  after  {microns(length_after, units):>12}")
    print()
    table("Neighbour layer changes, most common", layer_moves.most_common(8))

    marked, gcells = coverage
    print(f"The ECO-connected nets run through {marked:,} of {gcells:,} gcells "
          f"({100 * marked / gcells:.1f}%).")
    print()
    for key, title in (("wiring_distance", "Neighbours by gcell distance from the ECO's nets"),
                       ("cell_distance", "Neighbours by gcell distance from the ECO's cells")):
        bins = Counter(distance_bin(row[key]) for row in neighbours if row[key] is not None)
        table(title, [(label, bins[label]) for label, _ in DISTANCE_BINS])
    table("Neighbours against the ECO-connected nets' boxes", [
        ("box overlaps one of them", sum(row["inside"] for row in neighbours)),
        ("box outside all of them", sum(not row["inside"] for row in neighbours))])


def write_tsv(path, rows, units):
    with open(path, "w") as handle:
        handle.write("net\tclass\treason\tuse\tlayers_before\tlayers_after\tlength_before_um\t"
                     "length_after_um\tkept_share\tgcells_from_eco_nets\tgcells_from_eco_cells\tinside_eco_boxes\n")
        for row in sorted(rows, key=lambda row: (row["class"], row["name"])):
            if not row["rerouted"]:
                continue
            old, net = row["old"], row["net"]
            handle.write("\t".join([
                row["name"], row["class"], row["reason"] or row["kind"], row["use"],
                "/".join(old.layers()), "/".join(net.layers()),
                f"{old.length() / units:.3f}", f"{net.length() / units:.3f}",
                f"{row['kept']:.3f}" if "kept" in row else "",
                "" if row.get("wiring_distance") is None else str(row["wiring_distance"]),
                "" if row.get("cell_distance") is None else str(row["cell_distance"]),
                "" if "inside" not in row else str(int(row["inside"]))]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Split the ECO's rerouted nets into connected nets and neighbours")
    parser.add_argument("frozen", help="final DEF of the frozen layout")
    parser.add_argument("eco", help="final DEF of the ECO")
    parser.add_argument("--tsv", help="write one row per rerouted net")
    args = parser.parse_args()

    try:
        frozen = read_def(args.frozen)
        eco = read_def(args.eco)
    except (OSError, DefError) as error:
        print(f"ERROR eco_rerouted: {error}", file=sys.stderr)
        return 1
    if (frozen.design, frozen.units, frozen.grid) != (eco.design, eco.units, eco.grid):
        print("ERROR eco_rerouted: the two DEFs differ in design name, units or gcell grid", file=sys.stderr)
        return 1

    changed_cells, removed_cells, rows = compare(frozen, eco)
    coverage = locate(frozen, eco, changed_cells, removed_cells, rows)
    report(frozen, eco, changed_cells, removed_cells, rows, coverage, eco.units)
    if args.tsv:
        write_tsv(args.tsv, rows, eco.units)
    return 0


if __name__ == "__main__":
    sys.exit(main())
