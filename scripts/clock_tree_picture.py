#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_tree_picture.py  Picture of the core_clk tree over the die
# ----------------------------------------------------------------------
import argparse
import csv
import importlib.util
import re
import struct
import sys
import zlib
from pathlib import Path

spec = importlib.util.spec_from_file_location("picture_text", Path(__file__).with_name("picture_text.py"))
font = importlib.util.module_from_spec(spec)
spec.loader.exec_module(font)

BACKGROUND = (255, 255, 255)
OUTLINE = (40, 40, 40)
MACRO = (215, 215, 215)
MACRO_EDGE = (150, 150, 150)
# Upper levels in warm colours, the gates and their leaves in cool ones
LEVEL_COLOURS = [(200, 0, 0), (230, 80, 0), (240, 150, 0), (180, 170, 0), (60, 160, 40)]
GATE = (20, 60, 200)
GATE_LEAF = (120, 160, 230)
LEAF = (150, 150, 150)
MEMORY_BUFFER = (160, 0, 160)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        for y in range(max(0, min(y0, y1)), min(self.height, max(y0, y1) + 1)):
            for x in range(max(0, min(x0, x1)), min(self.width, max(x0, x1) + 1)):
                self.dot(x, y, colour)

    def frame(self, x0, y0, x1, y1, colour):
        self.box(x0, y0, x1, y0, colour)
        self.box(x0, y1, x1, y1, colour)
        self.box(x0, y0, x0, y1, colour)
        self.box(x1, y0, x1, y1, colour)

    def dashed(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1 + 1):
            if x // 6 % 2 == 0:
                for y in (y0, y0 + 1, y1 - 1, y1):
                    self.dot(x, y, colour)
        for y in range(y0, y1 + 1):
            if y // 6 % 2 == 0:
                for x in (x0, x0 + 1, x1 - 1, x1):
                    self.dot(x, y, colour)

    def wire(self, x0, y0, x1, y1, colour, width):
        # Horizontal first, then vertical, as the router would lay it
        half = width // 2
        self.box(x0, y0 - half, x1, y0 + half - 1 + width % 2, colour)
        self.box(x1 - half, y0, x1 + half - 1 + width % 2, y1, colour)

    def text(self, x, y, string, colour, scale=1):
        """Draws a string with its top left corner at x, y and returns its right end."""
        for dx, dy in font.lit(string, scale):
            self.dot(x + dx, y + dy, colour)
        return x + font.text_width(string, scale)

    def png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise ValueError("no macro SIZE in the LEF files")
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    macros = []
    in_components = False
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
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in text[start:end].split(";"):
        match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = float(match.group(3)) / units
            y = float(match.group(4)) / units
            macros.append((x, y, x + width, y + height))
    return die, macros


def read_levels(path):
    columns = ["level", "cell", "master", "driver", "x_um", "y_um", "input_ps", "output_ps", "loads"]
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ValueError(f"{path}: header {header}, expected {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            level, cell, master, driver, x, y = row[:6]
            cells[cell] = (int(level), master, driver, float(x), float(y))
    if not cells:
        raise ValueError(f"{path}: no tree cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Picture of the core_clk tree")
    parser.add_argument("--levels", required=True, help="table of flow/clock_levels.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        die, macros = read_def(args.def_file, sizes)
        cells = read_levels(args.levels)
    except (OSError, ValueError) as error:
        print(f"ERROR clock_tree_picture: {error}")
        return 1

    margin = 10
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 2 * margin

    def point(x, y):
        return int(margin + (x - die[0]) * scale), int(height - margin - (y - die[1]) * scale)

    canvas = Canvas(args.width, height)
    for x0, y0, x1, y1 in macros:
        (px0, py0), (px1, py1) = point(x0, y0), point(x1, y1)
        canvas.box(px0, py1, px1, py0, MACRO)
        canvas.frame(px0, py1, px1, py0, MACRO_EDGE)
    (px0, py0), (px1, py1) = point(die[0], die[1]), point(die[2], die[3])
    canvas.frame(px0, py1, px1, py0, OUTLINE)

    # Leaves first, so that the upper levels are drawn over them
    gate_levels = [level for level, master, _, _, _ in cells.values() if master.startswith("ICG")]
    first_gate = min(gate_levels) if gate_levels else max(level for level, *_ in cells.values())
    order = sorted(cells.items(), key=lambda item: -item[1][0])
    for name, (level, master, driver, x, y) in order:
        px, py = point(x, y)
        behind_gate = cells.get(driver, (0, ""))[1].startswith("ICG")
        if master.startswith("ICG"):
            colour, width, size = GATE, 1, 2
        elif name.startswith("clkbuf_memory"):
            colour, width, size = MEMORY_BUFFER, 2, 3
        elif behind_gate:
            colour, width, size = GATE_LEAF, 1, 1
        elif level < first_gate:
            colour = LEVEL_COLOURS[min(level - 1, len(LEVEL_COLOURS) - 1)]
            width = max(1, 5 - level)
            size = max(2, 6 - level)
        else:
            colour, width, size = LEAF, 1, 1
        if driver in cells:
            dx, dy = point(cells[driver][3], cells[driver][4])
            canvas.wire(dx, dy, px, py, colour, width)
        elif driver == "core_clk":
            canvas.wire(point(die[0], y)[0], py, px, py, colour, width)
        canvas.box(px - size, py - size, px + size, py + size, colour)

    canvas.png(args.output)
    print(f"clock_tree_picture: {len(cells)} tree cells, {len(macros)} macros, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
