#!/usr/bin/env python3
# ============================================================================
# make_floorplan_portrait_bad.py : portrait floorplan case with five faults
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

MACRO_MASTERS = ("fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_32x46")
QUEUE_MASTER = "fakeregfile_32x46"
TAP_MASTER_PREFIX = "TAPCELL"
SPARE_SET = re.compile(r"^(spare_[a-z]+\d*_\d+)_")
TAP_REACH_UM = 30.0

# Faults
SHIFTED_BANK = "banks[3]."
BANK_SHIFT_UM = -5.0
QUEUE_DROP_UM = 1.0
SWAPPED_PINS = ("lane1_data[0]", "lane1_data[5]")
MIRRORED_MACRO = "banks[1].pipeline.g_macro[1].nack_memory.macro"
# The queue's south keep-out lies over the field's keep-outs, so the cell
# there enters those too.
KEEPOUT_OFFSET_UM = 2.0


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_placed(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    header = [line for line in text.splitlines()
              if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line)]
    rows = [(int(match.group(2)), match.group(1)) for match in re.finditer(
        r"^(ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)\s.*;)\s*$", text, re.M)]

    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": int(x), "y": int(y), "orient": orient})
        elif entry.strip():
            sys.exit(f"make_floorplan_portrait_bad: unread component {entry.strip()[:60]}")

    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        if not entry.strip() or re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+DIRECTION\s+(\S+)\s+\+\s+USE\s+(\S+).*?"
                          r"\+\s+LAYER\s+(\S+)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+-?\d+\s*\)).*?"
                          r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            sys.exit(f"make_floorplan_portrait_bad: unread pin {entry.strip()[:60]}")
        name, net, direction, use, layer, shape, status, x, y, orient = match.groups()
        pins.append({"name": name, "net": net, "direction": direction, "use": use, "layer": layer,
                     "shape": shape, "status": status, "x": int(x), "y": int(y), "orient": orient})
    return text, units, header, rows, components, pins


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the bad portrait floorplan case.")
    parser.add_argument("--placed", default="build/portrait/flow/3_place.def")
    parser.add_argument("--out", default="tests/cases/floorplan_portrait_bad.def")
    arguments = parser.parse_args()

    text, units, header, rows, components, pins = read_placed(arguments.placed)
    digest = hashlib.sha256(text.encode()).hexdigest()[:12]

    # Macros, one spare cell of each set, and the queue's neighbour
    macros = [c for c in components if c["master"] in MACRO_MASTERS]
    queue = next(c for c in macros if c["master"] == QUEUE_MASTER)
    spares = {}
    for component in components:
        match = SPARE_SET.match(component["name"])
        if match and match.group(1) not in spares:
            spares[match.group(1)] = component
    ordinary = [c for c in components if c["master"] not in MACRO_MASTERS
                and not c["master"].startswith(TAP_MASTER_PREFIX) and not SPARE_SET.match(c["name"])]
    neighbour = min(ordinary, key=lambda c: abs(c["x"] - queue["x"]) + abs(c["y"] - queue["y"]))
    cells = list(spares.values())

    # Rows of the kept cells and the rows beside them, each with its nearest tap
    heights = sorted({y for y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    kept_rows = {c["y"] + step for c in cells for step in (-pitch, 0, pitch)}
    reach = TAP_REACH_UM * units
    row_taps = {}
    for component in components:
        if component["master"].startswith(TAP_MASTER_PREFIX) and component["y"] in kept_rows:
            row_taps.setdefault(component["y"], []).append(component)
    taps = []
    for cell in cells:
        for step in (-pitch, 0, pitch):
            line = row_taps.get(cell["y"] + step, [])
            nearest = min(line, key=lambda t: abs(t["x"] - cell["x"]), default=None)
            if nearest and abs(nearest["x"] - cell["x"]) <= reach and nearest not in taps:
                taps.append(nearest)

    # Faults
    for macro in macros:
        if plain(macro["name"]).startswith(SHIFTED_BANK):
            macro["x"] += round(BANK_SHIFT_UM * units)
        if plain(macro["name"]) == MIRRORED_MACRO:
            macro["orient"] = {"N": "FN", "FN": "N"}[macro["orient"]]
    queue["y"] -= round(QUEUE_DROP_UM * units)
    swapped = [p for p in pins if p["name"] in SWAPPED_PINS]
    if len(swapped) != 2 or len(macros) != 25:
        sys.exit("make_floorplan_portrait_bad: the swapped pins or the macros are not in the layout")
    swapped[0]["x"], swapped[1]["x"] = swapped[1]["x"], swapped[0]["x"]
    neighbour["x"] = queue["x"] + round(KEEPOUT_OFFSET_UM * units)
    neighbour["y"] = max(y for y in heights if y + pitch <= queue["y"])
    neighbour["orient"] = "N"

    # Case file
    name = Path(arguments.out).name
    rule = "=" * 76
    lines = [f"# {rule}", f"# {name} : portrait floorplan with five faults", f"# {rule}",
             f"# Generated by tests/cases/make_floorplan_portrait_bad.py from "
             f"{arguments.placed} {digest}. Do not edit.", ""]
    lines += header
    lines += [line for y, line in sorted(rows, key=lambda row: row[0]) if y in kept_rows]
    placed = macros + cells + taps + [neighbour]
    lines.append(f"COMPONENTS {len(placed)} ;")
    for c in placed:
        lines.append(f"    - {c['name']} {c['master']} + {c['status']} ( {c['x']} {c['y']} ) {c['orient']} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for p in pins:
        lines.append(f"    - {p['name']} + NET {p['net']} + DIRECTION {p['direction']} + USE {p['use']} "
                     f"+ LAYER {p['layer']} {p['shape']} + {p['status']} ( {p['x']} {p['y']} ) {p['orient']} ;")
    lines += ["END PINS", "END DESIGN", ""]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"make_floorplan_portrait_bad: {arguments.out}, {len(placed)} components, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
