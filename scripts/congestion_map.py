#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : route-guide congestion by gcell and layer
# ============================================================================

import argparse
import re
import struct
import sys
import time
import zlib
from array import array
from collections import Counter
from pathlib import Path

# ----------------------------------------------------------------------------
# Colours and lettering
# ----------------------------------------------------------------------------

PAGE    = (246, 245, 240)
INK     = (24, 24, 24)
OUTLINE = (0, 0, 0)

USAGE_STOPS = [
    (0.00, (10, 22, 110)),
    (0.33, (0, 150, 80)),
    (0.66, (245, 215, 0)),
    (1.00, (215, 25, 25)),
]
COLOUR_STEPS = 256

# 5 x 7 letters, one row a number, leftmost pixel in bit 4
GLYPHS = {
    " ":  (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "0":  (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1":  (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2":  (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3":  (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4":  (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5":  (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6":  (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7":  (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8":  (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9":  (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A":  (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "B":  (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C":  (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D":  (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E":  (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F":  (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G":  (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H":  (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I":  (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J":  (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K":  (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L":  (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M":  (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N":  (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O":  (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P":  (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q":  (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R":  (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S":  (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T":  (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U":  (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V":  (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W":  (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X":  (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y":  (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z":  (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    ".":  (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",":  (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    ":":  (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
    ";":  (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x04, 0x08),
    "%":  (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "(":  (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")":  (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "[":  (0x0E, 0x08, 0x08, 0x08, 0x08, 0x08, 0x0E),
    "]":  (0x0E, 0x02, 0x02, 0x02, 0x02, 0x02, 0x0E),
    "<":  (0x02, 0x04, 0x08, 0x10, 0x08, 0x04, 0x02),
    ">":  (0x08, 0x04, 0x02, 0x01, 0x02, 0x04, 0x08),
    "-":  (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    "_":  (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "+":  (0x00, 0x04, 0x04, 0x1F, 0x04, 0x04, 0x00),
    "=":  (0x00, 0x00, 0x1F, 0x00, 0x1F, 0x00, 0x00),
    "/":  (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    "*":  (0x00, 0x04, 0x15, 0x0E, 0x15, 0x04, 0x00),
    "#":  (0x0A, 0x0A, 0x1F, 0x0A, 0x1F, 0x0A, 0x0A),
    "&":  (0x0C, 0x12, 0x14, 0x08, 0x15, 0x12, 0x0D),
    "!":  (0x04, 0x04, 0x04, 0x04, 0x04, 0x00, 0x04),
    "?":  (0x0E, 0x11, 0x01, 0x02, 0x04, 0x00, 0x04),
    "'":  (0x04, 0x04, 0x08, 0x00, 0x00, 0x00, 0x00),
    '"':  (0x0A, 0x0A, 0x0A, 0x00, 0x00, 0x00, 0x00),
}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def fail(message):
    sys.exit(f"congestion_map: error: {message}")


def existing(path):
    if not Path(path).is_file():
        fail(f"no such file {path}")
    return path


def read_lef_directions(path):
    directions = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif layer and fields[:2] == ["END", layer]:
            layer = None
        elif layer and len(fields) >= 2 and fields[0] == "DIRECTION":
            directions[layer] = fields[1]
    return directions


def read_def_header(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
                break
            lines.append(line)
    text = "".join(lines)

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        fail(f"{path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points),
           max(p[0] for p in points), max(p[1] for p in points))

    # Keep track coordinates in sets: ASAP7 DEFs repeat M2's TRACKS X seven
    # times, and a repeat must add no capacity.
    tracks = {}
    for axis, start, count, step, names in re.findall(
            r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
            r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);", text):
        coordinates = range(int(start), int(start) + int(count) * int(step), int(step))
        for name in names.split():
            tracks.setdefault(name, {"X": set(), "Y": set()})[axis].update(coordinates)
    return int(units.group(1)), die, tracks


class Guides:
    def __init__(self):
        self.boxes    = {}
        self.owners   = {}
        self.ignored  = Counter()
        self.nets     = 0
        self.count    = 0
        self.smallest = None


def read_guides(path, counted, routing_layers, die):
    guides = Guides()
    for layer in counted:
        guides.boxes[layer] = array("i")
        guides.owners[layer] = array("i")
    smallest = None
    die_x1, die_y1, die_x2, die_y2 = die
    expect_open = inside = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue

            if inside:
                if len(fields) == 5:
                    try:
                        x1, y1, x2, y2 = int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3])
                    except ValueError:
                        fail(f"{path}:{number}: cannot read guide box: {line.strip()}")
                    layer = fields[4]
                    if x2 <= x1 or y2 <= y1:
                        fail(f"{path}:{number}: empty guide box: {line.strip()}")
                    if x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2:
                        fail(f"{path}:{number}: guide box outside the die: {line.strip()}")
                    edge = min(x2 - x1, y2 - y1)
                    if smallest is None or edge < smallest:
                        smallest = edge
                    guides.count += 1
                    if layer in guides.boxes:
                        guides.boxes[layer].extend((x1, y1, x2, y2))
                        guides.owners[layer].append(guides.nets)
                    elif layer in routing_layers:
                        guides.ignored[layer] += 1
                    else:
                        fail(f"{path}:{number}: {layer} is not a routing layer of the LEF")
                elif fields == [")"]:
                    inside = False
                else:
                    fail(f"{path}:{number}: cannot read guide line: {line.strip()}")
            elif expect_open:
                if fields != ["("]:
                    fail(f"{path}:{number}: expected '(' after the net name, found: {line.strip()}")
                expect_open = False
                inside = True
            elif len(fields) == 1 and fields[0] not in ("(", ")"):
                guides.nets += 1
                expect_open = True
            else:
                fail(f"{path}:{number}: expected a net name, found: {line.strip()}")

    if inside or expect_open:
        fail(f"{path} ends inside a net")
    if guides.count == 0:
        fail(f"{path} holds no guide boxes")
    guides.smallest = smallest
    return guides

# ----------------------------------------------------------------------------
# Grid and counts
# ----------------------------------------------------------------------------


class Grid:
    # The last row and column take the remainder of the die, as the global
    # router's grid does; this block's top row is 0.87 um tall, not 0.57.
    def __init__(self, die, size):
        self.x0, self.y0, self.x1, self.y1 = die
        self.size    = size
        self.columns = max(1, (self.x1 - self.x0) // size)
        self.rows    = max(1, (self.y1 - self.y0) // size)
        self.cells   = self.columns * self.rows

    def column(self, x):
        return min((x - self.x0) // self.size, self.columns - 1)

    def row(self, y):
        return min((y - self.y0) // self.size, self.rows - 1)

    def span(self, index, count, origin, end):
        low = origin + index * self.size
        high = end if index == count - 1 else low + self.size
        return low, high

    def centre(self, cell, units):
        row, column = divmod(cell, self.columns)
        x_low, x_high = self.span(column, self.columns, self.x0, self.x1)
        y_low, y_high = self.span(row, self.rows, self.y0, self.y1)
        return (x_low + x_high) / 2 / units, (y_low + y_high) / 2 / units


def capacity_lines(grid, coordinates, horizontal):
    if horizontal:
        lines, low, high, place = [0] * grid.rows, grid.y0, grid.y1, grid.row
    else:
        lines, low, high, place = [0] * grid.columns, grid.x0, grid.x1, grid.column
    for coordinate in coordinates:
        if low <= coordinate <= high:
            lines[place(coordinate)] += 1
    return lines


def demand_counts(grid, boxes, owners):
    # A net's guides on one layer often overlap (pin boxes under trunk boxes);
    # its gcells are gathered in a set first so it counts once in each.
    counts = Counter()
    cells = set()
    current = -1
    x0, y0, size = grid.x0, grid.y0, grid.size
    last_column, last_row, columns = grid.columns - 1, grid.rows - 1, grid.columns

    for i, owner in enumerate(owners):
        if owner != current:
            counts.update(cells)
            cells.clear()
            current = owner
        x1, y1, x2, y2 = boxes[4 * i:4 * i + 4]
        first_column = min((x1 - x0) // size, last_column)
        final_column = min((x2 - 1 - x0) // size, last_column)
        first_row = min((y1 - y0) // size, last_row)
        final_row = min((y2 - 1 - y0) // size, last_row)
        for row in range(first_row, final_row + 1):
            base = row * columns
            cells.update(range(base + first_column, base + final_column + 1))
    counts.update(cells)

    demand = [0] * grid.cells
    for cell, count in counts.items():
        demand[cell] = count
    return demand


class LayerFigures:
    def __init__(self, name, direction):
        self.name      = name
        self.direction = direction
        self.capacity  = 0
        self.demand    = 0
        self.over_80   = 0
        self.over_100  = 0
        self.cells     = 0
        self.hot_usage = -1.0
        self.hot_cell  = 0

    def add(self, cell, usage):
        self.cells += 1
        if usage > 0.8:
            self.over_80 += 1
        if usage > 1.0:
            self.over_100 += 1
        if usage > self.hot_usage:
            self.hot_usage = usage
            self.hot_cell = cell


def usage_of(demand, capacity):
    if capacity:
        return demand / capacity
    return float("inf") if demand else 0.0


def layer_usage(grid, figures, demand, lines, horizontal, highest):
    columns = grid.columns
    for row in range(grid.rows):
        base = row * columns
        for column in range(columns):
            cell = base + column
            capacity = lines[row] if horizontal else lines[column]
            usage = usage_of(demand[cell], capacity)
            figures.capacity += capacity
            figures.demand += demand[cell]
            figures.add(cell, usage)
            if usage > highest[cell]:
                highest[cell] = usage

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

COLUMNS = ["layer", "direction", "gcells", "capacity", "demand", "mean_usage_%",
           "over_80_%", "over_100_%", "hot_usage_%", "hot_x_um", "hot_y_um"]


def table_rows(figures, grid, units):
    rows = []
    for item in figures:
        hot_x, hot_y = grid.centre(item.hot_cell, units)
        # Mean usage is total demand over total capacity, the way the global
        # router reports its own usage, so the two can be set side by side.
        rows.append([item.name, item.direction, str(item.cells), str(item.capacity), str(item.demand),
                     f"{100 * usage_of(item.demand, item.capacity):.1f}",
                     f"{100 * item.over_80 / item.cells:.2f}",
                     f"{100 * item.over_100 / item.cells:.2f}",
                     f"{100 * item.hot_usage:.0f}", f"{hot_x:.2f}", f"{hot_y:.2f}"])
    return rows


def write_table(path, rows, note):
    with open(path, "w") as handle:
        handle.write(f"# {note}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def print_table(rows):
    widths = [max(len(row[i]) for row in rows + [COLUMNS]) for i in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        cells = [value.ljust(widths[i]) if i < 2 else value.rjust(widths[i]) for i, value in enumerate(row)]
        print("congestion_map: " + "  ".join(cells).rstrip())

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def usage_palette():
    palette = []
    for step in range(COLOUR_STEPS):
        value = step / (COLOUR_STEPS - 1)
        for (low, low_colour), (high, high_colour) in zip(USAGE_STOPS, USAGE_STOPS[1:]):
            if value <= high:
                t = (value - low) / (high - low)
                palette.append(bytes(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour)))
                break
    return palette


def palette_index(usage):
    return min(COLOUR_STEPS - 1, int(usage * (COLOUR_STEPS - 1) + 0.5))


class Canvas:
    def __init__(self, width, height, colour):
        self.width  = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x, y, width, height, colour):
        x, y = max(0, x), max(0, y)
        width = min(width, self.width - x)
        height = min(height, self.height - y)
        if width <= 0 or height <= 0:
            return
        run = bytes(colour) * width
        for row in range(y, y + height):
            start = (row * self.width + x) * 3
            self.pixels[start:start + 3 * width] = run

    def frame(self, x, y, width, height, thickness, colour):
        self.fill(x - thickness, y - thickness, width + 2 * thickness, thickness, colour)
        self.fill(x - thickness, y + height, width + 2 * thickness, thickness, colour)
        self.fill(x - thickness, y, thickness, height, colour)
        self.fill(x + width, y, thickness, height, colour)

    def text(self, x, y, text, scale, colour):
        for letter in text.upper():
            glyph = GLYPHS.get(letter, GLYPHS["?"])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, scale, scale, colour)
            x += 6 * scale

    def png(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride])
                       for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def wrap(text, limit):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > limit:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + ([line] if line else [])


def draw(grid, highest, units, title, captions, path, width):
    scale  = max(1, width // 600)
    margin = 12 * scale
    line   = 10 * scale
    map_width  = width - 2 * margin
    map_height = max(1, round(map_width * (grid.y1 - grid.y0) / (grid.x1 - grid.x0)))
    limit = map_width // (6 * scale)
    caption_lines = [text for caption in captions for text in wrap(caption, limit)]
    title_lines = wrap(title, limit)

    map_top    = margin + len(title_lines) * line + 6 * scale
    legend_top = map_top + map_height + 10 * scale
    strip      = 8 * scale
    labels_top = legend_top + strip + 3 * scale
    notes_top  = labels_top + line + 6 * scale
    height     = notes_top + len(caption_lines) * line + margin
    canvas = Canvas(width, height, PAGE)

    # Title
    for i, text in enumerate(title_lines):
        canvas.text(margin, margin + i * line, text, scale, INK)

    # Map, north up
    palette = usage_palette()
    colours = [palette[palette_index(usage)] for usage in highest]
    span_x, span_y = grid.x1 - grid.x0, grid.y1 - grid.y0
    column_of = [grid.column(grid.x0 + (px + 0.5) * span_x / map_width) for px in range(map_width)]
    for py in range(map_height):
        y = grid.y1 - (py + 0.5) * span_y / map_height
        base = int(grid.row(y)) * grid.columns
        run = b"".join(colours[base + int(c)] for c in column_of)
        start = ((map_top + py) * width + margin) * 3
        canvas.pixels[start:start + 3 * map_width] = run
    canvas.frame(margin, map_top, map_width, map_height, max(1, scale), OUTLINE)

    # Legend strip
    strip_width = min(map_width, 300 * scale)
    for px in range(strip_width):
        colour = palette[round(px * (COLOUR_STEPS - 1) / (strip_width - 1))]
        canvas.fill(margin + px, legend_top, 1, strip, colour)
    canvas.frame(margin, legend_top, strip_width, strip, 1, OUTLINE)
    for fraction, label in ((0.0, "0"), (0.5, "50"), (1.0, "100%")):
        tick = margin + round(fraction * (strip_width - 1))
        canvas.fill(tick, legend_top + strip, 1, 2 * scale, INK)
        left = tick - len(label) * 3 * scale
        left = min(max(left, margin), margin + strip_width - len(label) * 6 * scale)
        canvas.text(left, labels_top, label, scale, INK)
    canvas.text(margin + strip_width + 8 * scale, legend_top,
                "usage; red is 100% and above", scale, INK)

    # Captions
    for i, text in enumerate(caption_lines):
        canvas.text(margin, notes_top + i * line, text, scale, INK)

    canvas.png(path)

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion by gcell and layer, from route guides.")
    parser.add_argument("--guides", required=True, type=existing, help="route guides of the database")
    parser.add_argument("--def", dest="def_path", required=True, type=existing, help="DEF of the same database")
    parser.add_argument("--lef", required=True, type=existing, help="technology LEF")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--gcell", type=float, help="gcell size in um (default: smallest guide box edge)")
    parser.add_argument("--title", help="title of the picture")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--table", required=True, help="TSV to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()
    started = time.monotonic()

    if args.width < 300:
        fail("--width must be at least 300 pixels")
    if args.gcell is not None and args.gcell <= 0:
        fail("--gcell must be positive")

    # Technology and die
    directions = read_lef_directions(args.lef)
    units, die, tracks = read_def_header(args.def_path)
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{args.def_path} has an empty DIEAREA")
    for layer in args.layers:
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{layer} has no HORIZONTAL or VERTICAL direction in {args.lef}")
        axis = "Y" if directions[layer] == "HORIZONTAL" else "X"
        if not tracks.get(layer, {}).get(axis):
            fail(f"{layer} has no TRACKS {axis} in {args.def_path}")

    # Guides and grid
    guides = read_guides(args.guides, args.layers, set(directions), die)
    size = round(args.gcell * units) if args.gcell else guides.smallest
    if size <= 0:
        fail(f"gcell of {args.gcell} um is under one database unit")
    grid = Grid(die, size)
    source = "--gcell" if args.gcell else "smallest guide box edge"
    print(f"congestion_map: {guides.nets} nets, {guides.count} guide boxes; "
          f"gcell {size / units:.3f} um ({source}), grid {grid.columns} x {grid.rows}")
    for layer, count in sorted(guides.ignored.items()):
        print(f"congestion_map: ignored {count} guide boxes on {layer}, not a counted layer")

    # Usage by layer
    highest = [0.0] * grid.cells
    figures = []
    for layer in args.layers:
        horizontal = directions[layer] == "HORIZONTAL"
        item = LayerFigures(layer, directions[layer].lower())
        lines = capacity_lines(grid, tracks[layer]["Y" if horizontal else "X"], horizontal)
        if not any(lines):
            fail(f"{layer} has no tracks inside the die")
        demand = demand_counts(grid, guides.boxes[layer], guides.owners[layer])
        layer_usage(grid, item, demand, lines, horizontal, highest)
        figures.append(item)

    # All layers: the worst layer of each gcell
    total = LayerFigures("all", "-")
    total.capacity = sum(item.capacity for item in figures)
    total.demand = sum(item.demand for item in figures)
    for cell, usage in enumerate(highest):
        total.add(cell, usage)
    figures.append(total)

    # Table
    note = ("demand is estimated from route guides (nets whose guides cover a gcell), "
            "not the global router's own usage; capacity is the preferred-direction tracks crossing a gcell, "
            "nothing taken off for macros or power straps; all = worst layer of each gcell")
    rows = table_rows(figures, grid, units)
    write_table(args.table, rows, note)
    print_table(rows)
    print(f"congestion_map: {note}")

    # Picture
    layer_names = f"{args.layers[0]}-{args.layers[-1]}" if len(args.layers) > 2 else " ".join(args.layers)
    title = args.title or f"Congestion from {Path(args.guides).name}"
    captions = [
        f"Highest usage over {layer_names} in each {size / units:.2f} um gcell; north up; "
        f"die {(die[2] - die[0]) / units:.1f} x {(die[3] - die[1]) / units:.1f} um.",
        f"Gcells above 100%: {100 * total.over_100 / total.cells:.2f}%; "
        f"above 80%: {100 * total.over_80 / total.cells:.2f}%.",
        "Demand estimated from route guides, not the global router's own usage; "
        "capacity is preferred-direction tracks.",
    ]
    draw(grid, highest, units, title, captions, args.out, args.width)
    print(f"congestion_map: wrote {args.table} and {args.out} in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
