#!/usr/bin/env python3
# ============================================================================
# view_lef.py : hand-off LEF abstract from the raw abstract
# ============================================================================

import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")


def read_tech_layers(path):
    layers = []
    current = None
    with open(path) as tech:
        for line in tech:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                current = words[1]
                continue
            if current and len(words) >= 2 and words[0] == "TYPE":
                layers.append((current, words[1]))
                current = None
    return layers


def read_abstract(path):
    text = open(path).read().splitlines()
    head, macro, pins, tail = [], [], [], []
    section = "head"
    pin = None
    for line in text:
        words = line.split()
        if section == "head":
            if words[:1] == ["MACRO"]:
                section = "macro"
                macro.append(line)
            elif not line.startswith("#"):
                head.append(line)
            continue
        if section == "macro":
            if words[:1] == ["PIN"]:
                section = "pin"
                pin = {"name": words[1], "lines": [line], "shapes": [], "direction": "", "use": "SIGNAL"}
                continue
            if words[:1] == ["OBS"]:
                section = "obs"
                continue
            if words[:1] == ["END"] and len(words) == 2:
                section = "tail"
                tail.append(line)
                continue
            macro.append(line)
            continue
        if section == "pin":
            pin["lines"].append(line)
            if words[:1] == ["DIRECTION"]:
                pin["direction"] = words[1]
            elif words[:1] == ["USE"]:
                pin["use"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words == ["END", pin["name"]]:
                pins.append(pin)
                section = "macro"
            continue
        if section == "obs":
            if words == ["END"]:
                section = "macro"
            continue
        tail.append(line)
    size = None
    for line in macro:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        if re.match(r"\s*ORIGIN\s", line) and line.split()[1:3] != ["0", "0"]:
            sys.exit(f"view_lef: {path} has an origin other than 0 0")
    if size is None:
        sys.exit(f"view_lef: no SIZE in {path}")
    return head, macro, pins, tail, size


def edges_touched(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touched = []
    if abs(x0) < 1e-6:
        touched.append("west")
    if abs(x1 - width) < 1e-6:
        touched.append("east")
    if abs(y0) < 1e-6:
        touched.append("south")
    if abs(y1 - height) < 1e-6:
        touched.append("north")
    return touched


def subtract(span, holes):
    low, high = span
    pieces = []
    for hole_low, hole_high in sorted(holes):
        if hole_low > low:
            pieces.append((low, min(hole_low, high)))
        low = max(low, hole_high)
    if low < high:
        pieces.append((low, high))
    return [(a, b) for a, b in pieces if b - a > 1e-6]


def obstruction(size, notches):
    width, height = size
    depth = {edge: max([n[1] for n in notches if n[0] == edge], default=0.0) for edge in EDGES}
    rects = [(depth["west"], depth["south"], width - depth["east"], height - depth["north"])]

    # Bands along each edge, less the notches, and the floor behind a notch
    # that is shallower than its band.
    for edge in EDGES:
        if depth[edge] == 0.0:
            continue
        holes = [(n[2], n[3]) for n in notches if n[0] == edge]
        if edge in ("west", "east"):
            span = (0.0, height)
        else:
            span = (depth["west"], width - depth["east"])
        for low, high in subtract(span, holes):
            rects.append(band_rect(edge, size, 0.0, depth[edge], low, high))
        for notch in notches:
            if notch[0] == edge and notch[1] < depth[edge] - 1e-6:
                rects.append(band_rect(edge, size, notch[1], depth[edge], notch[2], notch[3]))
    return rects


def band_rect(edge, size, near, far, low, high):
    width, height = size
    if edge == "west":
        return (near, low, far, high)
    if edge == "east":
        return (width - far, low, width - near, high)
    if edge == "south":
        return (low, near, high, far)
    return (low, height - far, high, height - near)


def notch_of(edge, rect, size, clearance):
    x0, y0, x1, y1 = rect
    width, height = size
    if edge == "west":
        return (edge, x1 + clearance, max(0.0, y0 - clearance), min(height, y1 + clearance))
    if edge == "east":
        return (edge, width - x0 + clearance, max(0.0, y0 - clearance), min(height, y1 + clearance))
    if edge == "south":
        return (edge, y1 + clearance, max(0.0, x0 - clearance), min(width, x1 + clearance))
    return (edge, height - y0 + clearance, max(0.0, x0 - clearance), min(width, x1 + clearance))


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Hand-off LEF abstract from the raw abstract.")
    parser.add_argument("raw", help="abstract with every occupied layer closed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--edge-layer", nargs="+", required=True, metavar="EDGE=LAYER")
    parser.add_argument("--closed-top", required=True, help="highest layer closed over the block")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--clearance", type=float, required=True, help="um kept open around a pin")
    parser.add_argument("--generator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True, help="pin map, one signal pin a line")
    args = parser.parse_args()

    edge_layer = dict(item.split("=", 1) for item in args.edge_layer)
    head, macro, pins, tail, size = read_abstract(args.raw)
    faults = []

    # Closed layers
    layers = read_tech_layers(args.tech_lef)
    names = [name for name, kind in layers]
    if args.closed_top not in names:
        sys.exit(f"view_lef: no layer {args.closed_top} in {args.tech_lef}")
    routing = [name for name, kind in layers if kind == "ROUTING"]
    first_routing = names.index(routing[0])
    top = names.index(args.closed_top)
    closed = [(name, kind) for name, kind in layers[first_routing:top + 2] if kind in ("ROUTING", "CUT")]
    closed = [(name, kind) for name, kind in closed if not (kind == "ROUTING" and names.index(name) > top)]

    # Pins
    signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    pin_map = []
    notches = {}
    for pin in signal_pins:
        if not pin["shapes"]:
            faults.append(f"pin {pin['name']} has no shape")
        for layer, rect in pin["shapes"]:
            touched = edges_touched(rect, size)
            if len(touched) != 1:
                faults.append(f"pin {pin['name']} touches {len(touched)} edges")
                continue
            edge = touched[0]
            if edge_layer.get(edge) != layer:
                faults.append(f"pin {pin['name']} on {layer} at the {edge} edge, not {edge_layer.get(edge)}")
            along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
            pin_map.append((pin["name"], pin["direction"], layer, edge, along))
            notches.setdefault(layer, []).append(notch_of(edge, rect, size, args.clearance))
    for use in ("POWER", "GROUND"):
        found = [pin for pin in supply_pins if pin["use"] == use]
        if not found:
            faults.append(f"no {use.lower()} pin")
        for pin in found:
            pin_layers = {layer for layer, rect in pin["shapes"]}
            if pin_layers != set(args.supply_layers):
                faults.append(f"supply pin {pin['name']} on {' '.join(sorted(pin_layers))}, "
                              f"not {' '.join(args.supply_layers)}")

    if faults:
        for fault in faults:
            print(f"view_lef: FAIL {fault}")
        sys.exit(1)

    # Abstract
    with open(args.out, "w") as out:
        out.write(f"# Generated by {args.generator} from the routed block. Do not edit.\n")
        for line in head:
            out.write(line + "\n")
        for line in macro:
            out.write(line + "\n")
        for pin in pins:
            for line in pin["lines"]:
                out.write(line + "\n")
        out.write("  OBS\n")
        for name, kind in closed:
            out.write(f"    LAYER {name} ;\n")
            rects = obstruction(size, notches.get(name, [])) if kind == "ROUTING" else [(0.0, 0.0) + size]
            for rect in rects:
                out.write("      RECT " + " ".join(number(value) for value in rect) + " ;\n")
        out.write("  END\n")
        for line in tail:
            out.write(line + "\n")

    with open(args.pins, "w") as table:
        table.write("pin\tdirection\tlayer\tedge\tposition_um\n")
        for name, direction, layer, edge, along in sorted(pin_map, key=lambda row: (row[3], row[4])):
            table.write(f"{name}\t{direction}\t{layer}\t{edge}\t{along:.3f}\n")

    # Summary
    print(f"view_lef: outline {number(size[0])} x {number(size[1])} um, {len(signal_pins)} signal pins, "
          f"{len(supply_pins)} supply pins, closed {closed[0][0]} to {closed[-1][0]}")
    for edge in EDGES:
        rows = [row for row in pin_map if row[3] == edge]
        if rows:
            low = min(row[4] for row in rows)
            high = max(row[4] for row in rows)
            print(f"view_lef: {edge} {len(rows)} pins on {rows[0][2]}, {low:.3f} to {high:.3f} um")


if __name__ == "__main__":
    main()
