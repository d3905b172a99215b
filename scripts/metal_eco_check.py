#!/usr/bin/env python3
# ============================================================================
# metal_eco_check.py : metal-only change against the release layout
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

class ParseError(Exception):
    pass


def tokens_of(text):
    """Words of a LEF or DEF text, with quoted strings kept whole and comments dropped."""
    return re.findall(r'"[^"]*"|[^\s"]+', re.sub(r"#[^\n\"]*$", "", text, flags=re.MULTILINE))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = []           # (name, type) in stack order
        self.widths = {}           # routing layer -> default width in microns
        self.routing = set()
        self.vias = {}             # name -> [(layer, x1, y1, x2, y2)] in microns
        self.macros = {}           # name -> {"size", "origin", "pins"}

    def read(self, path):
        words = tokens_of(Path(path).read_text())
        index = 0
        blocks = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
        while index < len(words):
            word = words[index]
            if word in blocks and index + 1 < len(words):
                name = words[index + 1]
                end = self._block_end(words, index + 2, name)
                body = words[index + 2:end]
                if word == "LAYER":
                    self._layer(name, body)
                elif word == "VIA":
                    while body and body[0].upper() in ("DEFAULT", "GENERATE"):
                        body = body[1:]
                    self.vias[name] = self._shapes(body)
                elif word == "MACRO":
                    self._macro(name, body)
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = self._block_end(words, index + 1, word) + 2
            elif word == "END":
                index += 2
            else:
                while index < len(words) and words[index] != ";":
                    index += 1
                index += 1

    @staticmethod
    def _block_end(words, start, name):
        for index in range(start, len(words) - 1):
            if words[index] == "END" and words[index + 1] == name:
                return index
        raise ParseError(f"LEF block {name} has no end")

    @staticmethod
    def _statements(body):
        statement = []
        for word in body:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)
                if word in ("PORT", "OBS") and len(statement) == 1:
                    yield statement
                    statement = []
                elif statement == ["END"]:
                    yield statement
                    statement = []
        if statement:
            yield statement

    def _layer(self, name, body):
        kind = None
        for statement in self._statements(body):
            if statement[:1] == ["TYPE"]:
                kind = statement[1]
            elif statement[:1] == ["WIDTH"] and len(statement) == 2 and kind == "ROUTING" \
                    and name not in self.widths:
                self.widths[name] = float(statement[1])
        self.layers.append((name, kind))
        if kind == "ROUTING":
            self.routing.add(name)

    def _shapes(self, body):
        shapes = []
        layer = None
        for statement in self._statements(body):
            if statement[:1] == ["LAYER"]:
                layer = statement[1]
            elif statement[:1] in (["RECT"], ["POLYGON"]):
                # A polygon counts as its bounding box, which can only join more.
                values = statement[3:] if statement[1:2] == ["MASK"] else statement[1:]
                points = [float(word) for word in values]
                xs, ys = points[0::2], points[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return shapes

    def _macro(self, name, body):
        macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
        index = 0
        while index < len(body):
            word = body[index]
            if word == "OBS":
                index = body.index("END", index + 1) + 1
                continue
            if word == "PIN":
                pin_name = body[index + 1]
                end = self._block_end(body, index + 2, pin_name)
                macro["pins"][pin_name] = self._pin(body[index + 2:end])
                index = end + 2
                continue
            statement = []
            while index < len(body) and body[index] != ";":
                statement.append(body[index])
                index += 1
            index += 1
            if statement[:1] == ["SIZE"]:
                macro["size"] = (float(statement[1]), float(statement[3]))
            elif statement[:1] == ["ORIGIN"]:
                macro["origin"] = (float(statement[1]), float(statement[2]))
        self.macros[name] = macro

    def _pin(self, body):
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        port = None
        for statement in self._statements(body):
            if statement == ["PORT"]:
                port = []
            elif statement == ["END"] and port is not None:
                pin["shapes"] += self._shapes(port)
                port = None
            elif port is not None:
                port += statement + [";"]
            elif statement[:1] == ["DIRECTION"]:
                pin["direction"] = statement[1]
            elif statement[:1] == ["USE"]:
                pin["use"] = statement[1]
        return pin


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    """Sections of a DEF, each net as text, and what the checks need in detail."""

    def __init__(self, path):
        self.path = path
        self.sections = {}         # name -> list of item texts, in order
        self.units = 1000
        self.nets = {}             # name -> (connections, properties, paths)
        self.components = {}       # name -> (master, status, x, y, orientation)
        self.pins = {}             # name -> (net, direction, [(layer, rect)])
        self.vias = {}             # name -> [(layer, x1, y1, x2, y2)] in database units
        self.rules = {}            # non-default rule -> {layer: (width, spacing)}
        self._read()

    def _read(self):
        section = None
        item = []
        with open(self.path) as stream:
            for line in stream:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section is None:
                    words = text.split()
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        section = words[0]
                        self.sections[section] = []
                    else:
                        self.sections.setdefault("HEADER", []).append(text)
                    continue
                if text == f"END {section}":
                    if item:
                        raise ParseError(f"{self.path}: unfinished item in {section}")
                    section = None
                    continue
                item.append(text)
                if text.endswith(";"):
                    self.sections[section].append(" ".join(item))
                    item = []
        if section is not None:
            raise ParseError(f"{self.path}: section {section} has no end")
        for text in self.sections.get("NETS", []):
            name, entry = self._net(text)
            self.nets[name] = entry
        for text in self.sections.get("COMPONENTS", []):
            self._component(text)
        for text in self.sections.get("PINS", []):
            self._pin(text)
        for text in self.sections.get("VIAS", []):
            self._via(text)
        for text in self.sections.get("NONDEFAULTRULES", []):
            self._rule(text)

    @staticmethod
    def _net(text):
        words = tokens_of(text)
        if words[0] != "-" or words[-1] != ";":
            raise ParseError(f"net item not understood: {text[:80]}")
        name = words[1]
        connections = []
        index = 2
        while words[index] == "(":
            end = words.index(")", index)
            connections.append(" ".join(words[index + 1:end]))
            index = end + 1
        properties = []
        paths = []
        while index < len(words) - 1:
            if words[index] != "+":
                raise ParseError(f"net {name}: unexpected '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                path = [keyword]
                while index < len(words) - 1 and words[index] != "+":
                    if words[index] == "NEW":
                        paths.append(" ".join(path))
                        path = [keyword]
                    else:
                        path.append(words[index])
                    index += 1
                paths.append(" ".join(path))
            else:
                value = []
                while index < len(words) - 1 and words[index] != "+":
                    value.append(words[index])
                    index += 1
                properties.append(" ".join([keyword] + value))
        return name, (tuple(sorted(connections)), tuple(sorted(properties)), tuple(sorted(paths)))

    def _component(self, text):
        words = tokens_of(text)
        name, master = words[1], words[2]
        status, x, y, orientation = "UNPLACED", 0, 0, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orientation = words[index + 5]
        self.components[name] = (master, status, x, y, orientation)

    def _pin(self, text):
        words = tokens_of(text)
        name = words[1]
        net = direction = None
        ports = [{"shapes": [], "origin": (0, 0), "orientation": "N"}]
        index = 2
        while index < len(words):
            word = words[index]
            if words[index - 1] != "+":
                index += 1
                continue
            if word == "NET":
                net = words[index + 1]
            elif word == "DIRECTION":
                direction = words[index + 1]
            elif word == "PORT":
                if ports[-1]["shapes"]:
                    ports.append({"shapes": [], "origin": (0, 0), "orientation": "N"})
            elif word == "LAYER":
                start = words.index("(", index)
                values = [int(value) for value in words[start:start + 8] if re.fullmatch(r"-?\d+", value)]
                ports[-1]["shapes"].append((words[index + 1], values))
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1]["origin"] = (int(words[index + 2]), int(words[index + 3]))
                ports[-1]["orientation"] = words[index + 5]
            index += 1
        placed = []
        for port in ports:
            (origin_x, origin_y), orientation = port["origin"], port["orientation"]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                a = rotate(x1, y1, orientation)
                b = rotate(x2, y2, orientation)
                placed.append((layer, normal(origin_x + a[0], origin_y + a[1], origin_x + b[0], origin_y + b[1])))
        self.pins[name] = (net, direction, placed)

    def _via(self, text):
        words = tokens_of(text)
        name = words[1]
        shapes = []
        fields = defaultdict(list)
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
                layer = words[index + 2]
                numbers = []
                index += 3
                while words[index] not in ("+", ";"):
                    if re.fullmatch(r"-?\d+", words[index]):
                        numbers.append(int(words[index]))
                    index += 1
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            if words[index] == "+":
                key = words[index + 1]
                index += 2
                while words[index] not in ("+", ";"):
                    fields[key].append(words[index])
                    index += 1
                continue
            index += 1
        if "VIARULE" in fields:
            shapes = generated_via(fields)
        self.vias[name] = shapes

    def _rule(self, text):
        words = tokens_of(text)
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                width = spacing = 0
                for key_index in range(index + 2, min(index + 8, len(words) - 1)):
                    if words[key_index] == "WIDTH":
                        width = int(words[key_index + 1])
                    elif words[key_index] == "SPACING":
                        spacing = int(words[key_index + 1])
                layers[words[index + 1]] = (width, spacing)
        self.rules[words[1]] = layers


def generated_via(fields):
    cut_width, cut_height = map(int, fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = map(int, fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
    rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
    if "OFFSET" in fields or "ORIGIN" in fields or "PATTERN" in fields:
        raise ParseError("generated via with an offset, origin or pattern is not read")
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    return [
        (bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y),
        (cut, -width // 2, -height // 2, width // 2, height // 2),
        (top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y),
    ]


def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def rotate(x, y, orientation):
    """A point of a shape about its origin, turned as the orientation says."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def place(x, y, width, height, orientation):
    """A point of a cell, in cell coordinates, moved to the cell's placement."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]


# ----------------------------------------------------------------------------
# Geometry of one net
# ----------------------------------------------------------------------------

class NetShapes:
    """Shapes of a net's wiring, grouped into parts that are one piece of metal each."""

    def __init__(self, name, layout, library, rule):
        self.name = name
        self.parts = []            # list of [(layer, rect)]
        self.wires = []            # (layer, rect, taper) of wire segments and patches
        self.length = defaultdict(float)
        self.layers = set()
        connections, properties, paths = layout.nets[name]
        for path in paths:
            self._path(path.split(), layout, library, rule)

    def _via(self, name, x, y, layout, library):
        if name in layout.vias:
            shapes = layout.vias[name]
        elif name in library.vias:
            scale = layout.units
            shapes = [(layer, round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
                      for layer, x1, y1, x2, y2 in library.vias[name]]
        else:
            raise ParseError(f"net {self.name}: no via {name}")
        part = [(layer, (x + x1, y + y1, x + x2, y + y2)) for layer, x1, y1, x2, y2 in shapes]
        for layer, _ in part:
            self.layers.add(layer)
        self.parts.append(part)
        return part

    def _path(self, words, layout, library, rule):
        layer = words[1]
        index = 2
        taper = False
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            taper = taper or words[index].startswith("TAPER")
            index += 1 if words[index] == "TAPER" else 2
        self.layers.add(layer)
        units = layout.units
        point = None
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                width = rule.get(layer, (0, 0))[0] if rule and not taper else 0
                width = width or round(library.widths[layer] * units)
                if point is not None:
                    self._segment(layer, point, (x, y), width, extension, taper)
                point = (x, y, extension)
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                dx1, dy1, dx2, dy2 = map(int, words[index + 2:end])
                rect = normal(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                self.parts.append([(layer, rect)])
                self.wires.append((layer, rect, taper))
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                raise ParseError(f"net {self.name}: virtual wiring is not read")
            elif point is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", word):
                part = self._via(word, point[0], point[1], layout, library)
                routing = [shape_layer for shape_layer, _ in part
                           if shape_layer in library.routing and shape_layer != layer]
                if routing:
                    layer = routing[0]
                index += 1
            else:
                raise ParseError(f"net {self.name}: '{word}' not understood in its wiring")

    def _segment(self, layer, start, end, width, extension, taper):
        half = width // 2
        x1, y1 = start[0], start[1]
        x2, y2 = end
        start_extension = half if start[2] is None else start[2]
        end_extension = half if extension is None else extension
        if y1 == y2:
            left, right = (x1, x2) if x1 <= x2 else (x2, x1)
            left_extension, right_extension = ((start_extension, end_extension) if x1 <= x2
                                               else (end_extension, start_extension))
            rect = (left - left_extension, y1 - half, right + right_extension, y1 + half)
        elif x1 == x2:
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            low_extension, high_extension = ((start_extension, end_extension) if y1 <= y2
                                             else (end_extension, start_extension))
            rect = (x1 - half, low - low_extension, x1 + half, high + high_extension)
        else:
            raise ParseError(f"net {self.name}: diagonal wire on {layer}")
        self.parts.append([(layer, rect)])
        self.wires.append((layer, rect, taper))
        self.length[layer] += abs(x2 - x1) + abs(y2 - y1)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def pin_shapes(layout, library, connection):
    """Shapes of a net's pin in layout coordinates: 'INST PIN' or 'PIN NAME'."""
    owner, pin_name = connection.split()[:2]
    if owner == "PIN":
        return [(layer, rect) for layer, rect in layout.pins[pin_name][2]]
    master, _, x, y, orientation = layout.components[owner]
    macro = library.macros[master]
    units = layout.units
    width, height = (round(value * units) for value in macro["size"])
    origin_x, origin_y = (round(value * units) for value in macro["origin"])
    shapes = []
    for layer, x1, y1, x2, y2 in macro["pins"][pin_name]["shapes"]:
        corners = [place(round(px * units) + origin_x, round(py * units) + origin_y, width, height, orientation)
                   for px, py in ((x1, y1), (x2, y2))]
        shapes.append((layer, normal(x + corners[0][0], y + corners[0][1], x + corners[1][0], y + corners[1][1])))
    return shapes


def open_parts(name, layout, library, shapes):
    """Count of separate pieces of a net once its pins join the metal that touches them."""
    connections = layout.nets[name][0]
    nodes = [list(part) for part in shapes.parts]
    pin_nodes = []
    for connection in connections:
        pin_nodes.append(len(nodes))
        nodes.append(pin_shapes(layout, library, connection))
    parent = list(range(len(nodes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    boxes = defaultdict(list)
    for node, part in enumerate(nodes):
        for layer, rect in part:
            boxes[layer].append((rect, node))
    for layer, items in boxes.items():
        items.sort()
        for first in range(len(items)):
            rect, node = items[first]
            for second in range(first + 1, len(items)):
                other, other_node = items[second]
                if other[0] > rect[2]:
                    break
                if touch(rect, other):
                    parent[root(node)] = root(other_node)
    pieces = {root(node) for node in range(len(nodes)) if nodes[node]}
    unplaced = [connections[index] for index, node in enumerate(pin_nodes) if not nodes[node]]
    return len(pieces), unplaced


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def spare_states(layout, library, prefix):
    """Each spare cell with its site, kind and whether it is still free."""
    pattern = re.compile(rf"^{re.escape(prefix)}_(.+)_([a-z]+\d*)_(\d+)$")
    pin_nets = {}
    net_sizes = {}
    for net, (connections, _, _) in layout.nets.items():
        net_sizes[net] = len(connections)
        for connection in connections:
            pin_nets[tuple(connection.split()[:2])] = net
    states = {}
    for name, (master, *_rest) in layout.components.items():
        found = pattern.match(name)
        if not found or found.group(2) == "tie":
            continue
        site, kind = found.group(1), found.group(2)
        tie = re.compile(rf"^{re.escape(prefix)}_{re.escape(site)}_low_\d+$")
        free = True
        for pin_name, pin in library.macros[master]["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((name, pin_name))
            if pin["direction"] == "INPUT":
                free = free and net is not None and bool(tie.match(net))
            else:
                free = free and (net is None or net_sizes[net] == 1)
        states[name] = (site, kind, master, free)
    return states


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines:
        raise ParseError(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        values = line.split("\t")
        if len(values) != len(header):
            raise ParseError(f"{path}: line not understood: {line[:80]}")
        rows.append(dict(zip(header, values)))
    return rows


def count_markers(path):
    return sum(1 for line in Path(path).read_text().splitlines() if line.startswith("violation type:"))


def table_text(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")


def allowed_layers(library, top_layer):
    """Routing and cut layers from the lowest routing layer up to the top layer."""
    allowed = set()
    started = False
    for name, kind in library.layers:
        if kind == "ROUTING":
            started = True
        if started and kind in ("ROUTING", "CUT"):
            allowed.add(name)
        if name == top_layer:
            return allowed
    raise ParseError(f"no layer {top_layer} in the technology")


def main():
    parser = argparse.ArgumentParser(description="Check a metal-only change against the release layout.")
    parser.add_argument("--release", required=True, help="release DEF")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--nets", required=True, help="nets of the edit (net, state, drivers, loads, before, after)")
    parser.add_argument("--spares", required=True, help="spares of the edit (site, instance, cell, kind, function)")
    parser.add_argument("--markers", nargs="+", required=True, help="router and checker marker reports")
    parser.add_argument("--checks", required=True, help="counts of the layout checks (check, count)")
    parser.add_argument("--timing", nargs="+", required=True, help="timing tables of the change")
    parser.add_argument("--release-timing", nargs="+", required=True, help="timing tables of the release")
    parser.add_argument("--limits", nargs="+", required=True, help="slew, load and fanout violators of the change")
    parser.add_argument("--release-limits", nargs="+", required=True, help="the same of the release")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--out", required=True, help="folder of the reports")
    args = parser.parse_args()

    faults = []
    try:
        library = Library()
        for path in args.lef:
            library.read(path)
        release = Layout(args.release)
        eco = Layout(args.eco)
        edited = read_table(args.nets)
        spare_rows = read_table(args.spares)
        checks = {row["check"]: int(row["count"]) for row in read_table(args.checks)}
        timing = [row for path in args.timing for row in read_table(path)]
        release_timing = [row for path in args.release_timing for row in read_table(path)]
        limits = [row for path in args.limits for row in read_table(path)]
        release_limits = {(row["mode"], row["check"]): int(row["violators"])
                          for path in args.release_limits for row in read_table(path)}
        markers = {path: count_markers(path) for path in args.markers}
        allowed = allowed_layers(library, args.top_layer)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        print(f"metal_eco_check: cannot run: {error}")
        return 1
    summary = []

    # Sections other than the nets
    section_faults = len(faults)
    for section in sorted(set(release.sections) | set(eco.sections)):
        if section == "NETS":
            continue
        before = release.sections.get(section, [])
        after = eco.sections.get(section, [])
        if section == "VIAS":
            lost = set(before) - set(after)
            if lost:
                faults.append(f"VIAS: {len(lost)} via definitions changed or removed")
            continue
        if before != after:
            changed = len(set(before) ^ set(after))
            faults.append(f"{section} changed ({changed} items differ)")
            for item in sorted(set(before) ^ set(after))[:5]:
                faults.append(f"  {section}: {item[:120]}")
    unchanged = len(faults) == section_faults
    summary.append(("sections other than nets", "unchanged" if unchanged else "changed", "unchanged",
                    "pass" if unchanged else "FAIL"))

    # Nets against the release
    touched = {row["net"] for row in edited}
    changed = {name for name in set(release.nets) | set(eco.nets) if release.nets.get(name) != eco.nets.get(name)}
    rewired = {name for name in changed
               if (release.nets.get(name) or ((), (), ()))[2] != (eco.nets.get(name) or ((), (), ()))[2]}
    for name in sorted(changed - touched):
        kind = "wiring" if name in rewired else "pins or properties"
        faults.append(f"net {name} changed ({kind}) but the edit did not touch it")
    for name in sorted(touched - changed):
        faults.append(f"net {name} was touched by the edit but is unchanged")
    summary.append(("nets compared", len(set(release.nets) | set(eco.nets)), "-", "-"))
    summary.append(("nets changed", len(changed), f"{len(touched)} touched",
                    "pass" if changed == touched else "FAIL"))
    summary.append(("nets with changed wiring", len(rewired), f"{len(touched)} touched",
                    "pass" if rewired <= touched else "FAIL"))
    summary.append(("untouched nets with changed wiring", len(rewired - touched), "0",
                    "pass" if not rewired - touched else "FAIL"))

    # Wiring of the touched nets
    net_rows = []
    opens = 0
    outside = 0
    too_close = 0
    ndr_wires = defaultdict(list)
    for name, (_, properties, _) in eco.nets.items():
        rule = next((value.split()[1] for value in properties if value.startswith("NONDEFAULTRULE")), None)
        if rule and name not in touched:
            for layer, rect, taper in NetShapes(name, eco, library, eco.rules[rule]).wires:
                if not taper:
                    ndr_wires[layer].append((rect, name, eco.rules[rule].get(layer, (0, 0))[1]))
    for row in edited:
        name = row["net"]
        before_length = after_length = 0.0
        layers = "-"
        pieces = "-"
        if name in release.nets:
            before_length = sum(NetShapes(name, release, library, None).length.values()) / release.units
        if name in eco.nets:
            rule_name = next((value.split()[1] for value in eco.nets[name][1]
                              if value.startswith("NONDEFAULTRULE")), None)
            shapes = NetShapes(name, eco, library, eco.rules.get(rule_name))
            after_length = sum(shapes.length.values()) / eco.units
            layers = " ".join(sorted(layer for layer in shapes.layers if layer in library.routing))
            wrong = sorted(shapes.layers - allowed)
            if wrong:
                outside += 1
                faults.append(f"net {name} has wiring on {', '.join(wrong)}")
            connections = eco.nets[name][0]
            if len(connections) >= 2:
                count, unplaced = open_parts(name, eco, library, shapes)
                pieces = count
                if count != 1 or unplaced:
                    opens += 1
                    faults.append(f"net {name} is open: {count} separate pieces of metal and pins")
            for layer, rect, _ in shapes.wires:
                for other, other_name, spacing in ndr_wires.get(layer, []):
                    if 0 < gap(rect, other) < spacing:
                        too_close += 1
                        faults.append(f"net {name} on {layer} is {gap(rect, other):.0f} from {other_name},"
                                      f" whose rule asks {spacing}")
        net_rows.append((name, row["state"], row["drivers"], row["loads"], len(row["before"].split()),
                         len(row["after"].split()), f"{before_length:.2f}", f"{after_length:.2f}", layers, pieces))
    summary.append(("touched nets with wiring outside M1 to " + args.top_layer, outside, "0",
                    "pass" if not outside else "FAIL"))
    summary.append(("open touched nets", opens, "0", "pass" if not opens else "FAIL"))
    summary.append(("touched wires closer to a clock net than its rule", too_close, "0",
                    "pass" if not too_close else "FAIL"))

    # Drivers in the layout after the change
    directions = {}
    for name, (master, *_rest) in eco.components.items():
        for pin_name, pin in library.macros[master]["pins"].items():
            directions[(name, pin_name)] = pin["direction"]
    bad_drivers = 0
    for row in edited:
        name = row["net"]
        if name not in eco.nets:
            continue
        drivers = loads = 0
        for connection in eco.nets[name][0]:
            owner, pin_name = connection.split()[:2]
            if owner == "PIN":
                direction = "OUTPUT" if eco.pins[pin_name][1] == "INPUT" else "INPUT"
            else:
                direction = directions[(owner, pin_name)]
            drivers += direction in ("OUTPUT", "INOUT")
            loads += direction == "INPUT"
        if drivers > 1 or (loads and not drivers):
            bad_drivers += 1
            faults.append(f"net {name} has {drivers} drivers for {loads} loads")
    summary.append(("touched nets with no driver or several", bad_drivers, "0",
                    "pass" if not bad_drivers else "FAIL"))

    # Router markers and layout checks
    for path, count in markers.items():
        summary.append((f"markers in {Path(path).name}", count, "0", "pass" if not count else "FAIL"))
        if count:
            faults.append(f"{count} markers in {path}")
    for check in ("drc_markers", "antenna_violations"):
        count = checks.get(check)
        if count is None:
            faults.append(f"no count of {check}")
            continue
        summary.append((check.replace("_", " "), count, "0", "pass" if not count else "FAIL"))
        if count:
            faults.append(f"{count} {check.replace('_', ' ')}")

    # Spares
    states_before = spare_states(release, library, args.spare_prefix)
    states_after = spare_states(eco, library, args.spare_prefix)
    used = sorted(name for name, state in states_after.items() if not state[3] and states_before[name][3])
    listed = {row["instance"]: row for row in spare_rows}
    for name in sorted(set(used) ^ set(listed)):
        faults.append(f"spare {name} is {'used' if name in used else 'not used'} in the layout,"
                      f" against the edit's list")
    used_rows = [(states_after[name][0], name, states_after[name][2], states_after[name][1],
                  listed.get(name, {}).get("function", "-"), listed.get(name, {}).get("connections", "-"))
                 for name in used]
    free_rows = []
    for site in sorted({state[0] for state in states_before.values()}):
        kinds = sorted({state[1] for state in states_before.values() if state[0] == site})
        for kind in kinds:
            members = [name for name, state in states_before.items() if state[0] == site and state[1] == kind]
            free_rows.append((site, kind, len(members),
                              sum(1 for name in members if states_after[name][3]),
                              sum(1 for name in members if name in used)))
    summary.append(("spares used", len(used), f"{len(listed)} listed", "pass" if set(used) == set(listed)
                    else "FAIL"))

    # Timing
    reference = {(row["mode"], row["corner"], row["check"], row["scope"]): row["slack"] for row in release_timing}
    timing_rows = []
    for row in timing:
        key = (row["mode"], row["corner"], row["check"], row["scope"])
        before = reference.get(key, "-")
        slack = row["slack"]
        result = "pass"
        if slack != "none":
            value = float(slack)
            if row["scope"] == "changed" and value < 0:
                result = "FAIL"
            elif row["scope"] == "design" and value < 0 and (before in ("-", "none") or value < float(before)):
                result = "FAIL"
        if result == "FAIL":
            faults.append(f"{row['check']} slack {slack} ps ({row['scope']}, {row['mode']}, {row['corner']})"
                          f" at {row['endpoint']}")
        timing_rows.append((row["mode"], row["corner"], row["check"], row["scope"], before, slack,
                            row["startpoint"], row["endpoint"], result))
    for mode in sorted({row["mode"] for row in timing}):
        for check in ("setup", "hold"):
            worst = [float(row["slack"]) for row in timing
                     if row["mode"] == mode and row["check"] == check and row["scope"] == "changed"
                     and row["slack"] != "none"]
            figure = f"{min(worst):.1f}" if worst else "none"
            summary.append((f"worst {check} slack through the change, {mode} (ps)", figure, "0",
                            "pass" if not worst or min(worst) >= 0 else "FAIL"))
    if not timing_rows:
        faults.append("no timing rows")

    # Electrical limits, against the count that the release already had
    for row in limits:
        key = (row["mode"], row["check"])
        count = int(row["violators"])
        before = release_limits.get(key)
        if before is None:
            faults.append(f"no release count of {row['check']} in {row['mode']}")
            continue
        summary.append((f"{row['check'].replace('_', ' ')} violators, {row['mode']}", count, f"{before} (release)",
                        "pass" if count <= before else "FAIL"))
        if count > before:
            faults.append(f"{count} {row['check'].replace('_', ' ')} violators in {row['mode']},"
                          f" {before} in the release")
    if not limits:
        faults.append("no counts of the electrical limits")

    # Output
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary_header = ("check", "figure", "limit", "result")
    net_header = ("net", "state", "drivers", "loads", "pins before", "pins after", "length before um",
                  "length after um", "layers", "pieces")
    used_header = ("site", "instance", "cell", "kind", "function", "connections")
    free_header = ("site", "kind", "placed", "free", "used by the change")
    timing_header = ("mode", "corner", "check", "scope", "release ps", "change ps", "startpoint", "endpoint",
                     "result")
    write_tsv(out / "metal_eco_nets.tsv", net_header, net_rows)
    write_tsv(out / "metal_eco_spares_used.tsv", used_header, used_rows)
    write_tsv(out / "metal_eco_spares_free.tsv", free_header, free_rows)
    write_tsv(out / "metal_eco_timing.tsv", timing_header, timing_rows)

    verdict = "PASS" if not faults else "FAIL"
    lines = [f"metal_eco_check: {verdict}", f"release {args.release}", f"change  {args.eco}", "",
             "Summary", table_text(summary_header, summary), "",
             "Nets changed", table_text(net_header, net_rows), "",
             "Spares used", table_text(used_header, used_rows) if used_rows else "none", "",
             "Spares left by set"]
    for site in sorted({row[0] for row in free_rows}):
        rows = [row[1:] for row in free_rows if row[0] == site]
        lines += [f"{site}", table_text(free_header[1:], rows), ""]
    lines += ["Timing", table_text(timing_header, timing_rows), ""]
    lines += ["Faults"] + (faults if faults else ["none"])
    (out / "metal_eco.txt").write_text("\n".join(lines) + "\n")
    write_tsv(out / "metal_eco.tsv", summary_header, summary)

    for fault in faults:
        print(f"metal_eco_check: {fault}")
    for check, figure, limit, result in summary:
        print(f"metal_eco_check: {check}: {figure} ({result})")
    print(f"metal_eco_check: {verdict}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
