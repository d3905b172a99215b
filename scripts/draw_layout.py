#!/usr/bin/env python3
# ============================================================================
# draw_layout.py : picture of the placed block by unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

BANK_COLOURS = [("#1f4e9c", "#7fa6e6"), ("#1d7a3a", "#86d39b"),
                ("#8a2b8f", "#d79be0"), ("#a8560c", "#f2b27a")]

UNITS = []
for bank, (pipeline, coalescer) in enumerate(BANK_COLOURS):
    UNITS.append((f"bank{bank}_pipeline", f"banks[{bank}] pipeline", pipeline))
    UNITS.append((f"bank{bank}_coalescer", f"banks[{bank}] coalescer", coalescer))
UNITS += [
    ("lanes", "lanes and crossbar", "#d6b600"),
    ("control", "ingress, configuration, scanner and timer", "#00a3a3"),
    ("arbiters", "reply and re-replication arbiters", "#d62728"),
    ("clock", "clock tree", "#111111"),
    ("spare", "spare cells", "#ff00ff"),
    ("repair", "repair and port buffers", "#9a9a9a"),
    ("other", "not attributed", "#e0d8c8"),
]

# Top-level instance prefixes of each unit; the first match wins.
PREFIXES = [(re.compile(rf"banks\[{b}\]\.pipeline\."), f"bank{b}_pipeline") for b in range(4)]
PREFIXES += [(re.compile(rf"banks\[{b}\]\.coalescer\."), f"bank{b}_coalescer") for b in range(4)]
PREFIXES += [(re.compile(rf"banks\[{b}\]\."), f"bank{b}_pipeline") for b in range(4)]
PREFIXES += [
    (re.compile(r"(lanes\[\d+\]|lane|crossbar)\."), "lanes"),
    (re.compile(r"(ingress|configuration|scanner|timer|\w*reset_sync)\."), "control"),
    (re.compile(r"(reply_arbiter|replicate_arbiter)\."), "arbiters"),
]
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|cts|clk_|clock_)", re.I)
SPARE_NAME = re.compile(r"^spare_")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Nets with more pins than this (clock, reset, scan enable) carry no unit.
LOCAL_NET_PINS = 24

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            masters[name] = (float(size.group(1)), float(size.group(2)),
                             "BLOCK" in (kind.group(1) if kind else ""))
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1)):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    for x, y in re.findall(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1) if section else ""):
        pins.append((int(x) / units, int(y) / units))
    nets = []
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connections = entry.split("+", 1)[0]
        members = [c.replace("\\", "") for c, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                   if c != "PIN"]
        nets.append((head.group(1).replace("\\", ""), members))
    return die, components, pins, nets


# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------

def named_unit(name):
    for pattern, unit in PREFIXES:
        if pattern.match(name):
            return unit
    return None


def attribute(components, nets, masters):
    """Unit of every cell: by its name, else by the nets around it."""
    units = {}
    loose = set()
    for name, (master, *_rest) in components.items():
        if PHYSICAL_MASTER.match(master) or masters[master][2]:
            continue
        unit = named_unit(name)
        if unit:
            units[name] = unit
        elif CLOCK_NAME.match(name):
            units[name] = "clock"
        elif SPARE_NAME.match(name):
            units[name] = "spare"
        elif not SYNTHESIS_NAME.match(name):
            units[name] = "repair"
        else:
            loose.add(name)

    # Net names of the synthesized netlist keep the hierarchy.
    neighbours = defaultdict(list)
    votes = defaultdict(Counter)
    for net, members in nets:
        if len(members) > LOCAL_NET_PINS:
            continue
        unit = named_unit(net)
        for member in members:
            if member in loose:
                if unit:
                    votes[member][unit] += 1
                neighbours[member].extend(m for m in members if m != member)
    for name, count in votes.items():
        units[name] = count.most_common(1)[0][0]
    loose -= set(votes)

    # The rest takes the unit most of its neighbours have, in waves.
    while loose:
        found = {}
        for name in loose:
            count = Counter(units[n] for n in neighbours[name]
                            if n in units and units[n] not in ("clock", "repair", "spare"))
            if count:
                found[name] = count.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        loose -= set(found)
    for name in loose:
        units[name] = "other"
    return units


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def cell_box(master, x, y, orient, masters):
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def text_region(text):
    region = db.TextGenerator.default_generator().text(text, 0.001, 1.0)
    return region, region.bbox()


def add_text(cell, layer, text, x, y, height, vertical=False):
    """Text as polygons, since the picture has no fonts. Returns the far x."""
    region, bounds = text_region(text)
    if bounds.empty():
        return x
    scale = height / (bounds.height() * 0.001)
    angle = 90 if vertical else 0
    transform = db.ICplxTrans(scale, angle, False, round(x / 0.001), round(y / 0.001))
    placed = region.transformed(transform)
    cell.shapes(layer).insert(placed)
    return placed.bbox().right * 0.001


def short_macro_name(name):
    bank = re.search(r"banks\W*(\d+)", name)
    macro_set = re.search(r"g_macro\W*(\d+)", name)
    role = re.search(r"(pending|nack|context)_memory", name)
    if bank and macro_set and role:
        return f"b{bank.group(1)}.s{macro_set.group(1)} {role.group(1)}"
    return "reply queue" if "reply" in name else name.split(".")[0]


def draw(die, components, pins, units, masters, title, out, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {key: layout.layer(index, 0) for index, (key, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    frame_layer = layout.layer(102, 0)

    lx, ly, ux, uy = die
    top.shapes(frame_layer).insert(db.DBox(lx, ly, ux, uy))
    for x, y in pins:
        top.shapes(text_layer).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))
    for name, (master, x, y, orient) in components.items():
        if master not in masters or PHYSICAL_MASTER.match(master):
            continue
        shape = cell_box(master, x, y, orient, masters)
        if masters[master][2]:
            top.shapes(macro_layer).insert(shape)
            label = short_macro_name(name)
            _, bounds = text_region(label)
            size = min(2.4, 0.5 * shape.width(), (shape.height() - 2.0) * bounds.height() / bounds.width())
            add_text(top, text_layer, label, shape.center().x + size / 2, shape.bottom + 1.0, size,
                     vertical=True)
        else:
            top.shapes(layers[units.get(name, "other")]).insert(shape)

    # Title above the block, legend below it
    span = ux - lx
    right = add_text(top, text_layer, title, lx, uy + 3.0, 4.0)
    counts = Counter(units.values())
    columns = 2
    row_height = 6.5
    for index, (key, label, _) in enumerate(UNITS):
        column, row = index % columns, index // columns
        x = lx + column * span / columns
        y = ly - 8.0 - row * row_height
        top.shapes(layers[key]).insert(db.DBox(x, y, x + 4.0, y + 4.0))
        right = max(right, add_text(top, text_layer, f"{label} ({counts.get(key, 0)})", x + 6.0, y + 0.8, 2.4))
    x = lx + (len(UNITS) % columns) * span / columns
    y = ly - 8.0 - (len(UNITS) // columns) * row_height
    top.shapes(macro_layer).insert(db.DBox(x, y, x + 4.0, y + 4.0))
    right = max(right, add_text(top, text_layer, "macro (bank, set and memory), black marks on the edge are pins",
                                x + 6.0, y + 0.8, 2.4))
    bottom = y - 3.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def node(layer_index, fill, frame, dither=0, line_width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    node(text_layer, "#000000", "#000000")
    node(macro_layer, "#ffffff", "#000000", dither=1, line_width=2)
    for key, _, colour in UNITS:
        node(layers[key], colour, colour)
    node(frame_layer, "#ffffff", "#404040", dither=1, line_width=1)

    view.max_hier()
    # The frame reaches past the die where a legend line runs longer
    box = db.DBox(lx - 2.0, bottom, max(ux, right) + 2.0, uy + 9.0)
    height = int(round(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image_with_options(str(out), width, height, 0, 0, 0, box, False)
    return counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the block's cells by unit and its macros.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    die, components, pins, nets = read_def(arguments.layout)
    unknown = {master for master, *_ in components.values()} - set(masters)
    if not components or unknown:
        print(f"draw_layout: {len(components)} components, unknown masters {sorted(unknown)[:5]}")
        return 1
    units = attribute(components, nets, masters)
    counts = draw(die, components, pins, units, masters, arguments.title, arguments.out, arguments.width)
    drawn = sum(counts.values())
    print(f"draw_layout: {drawn} cells by unit, {counts.get('other', 0)} not attributed, "
          f"picture {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
