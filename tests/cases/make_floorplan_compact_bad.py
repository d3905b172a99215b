#!/usr/bin/env python3
# ============================================================================
# make_floorplan_compact_bad.py : compact floorplan case with an unstaggered field
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

# The source is the compact floorplan stage run from a copy of the block's
# settings whose compact.tcl lacks set_stacks and stack_gaps (make
# OUTLINE=compact FLOW_BLOCK=COPY FLOW_OUT=FOLDER floorplan), so that both
# sets of a bank keep the landscape's order and the context data macros
# face each other across a 16.6 um channel.
MACRO_MASTERS = ("fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_32x46")
TAP_MASTER_PREFIX = "TAPCELL"
SHORT_ROW_UM = 14.0
KEPT_SHORT_ROWS = 4
KEPT_FULL_ROWS = 2


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def read_floorplan(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    header = [line for line in text.splitlines()
              if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA)\b", line)]
    rows = []
    for match in re.finditer(r"^(ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+"
                             r"STEP\s+(\d+)\s+\d+\s*;)\s*$", text, re.M):
        line, x, y, count, step = match.groups()
        rows.append({"line": line, "x": int(x), "y": int(y), "width": int(count) * int(step)})

    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": int(x), "y": int(y), "orient": orient})

    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        if not entry.strip() or re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+DIRECTION\s+(\S+)\s+\+\s+USE\s+(\S+).*?"
                          r"\+\s+LAYER\s+(\S+)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+-?\d+\s*\)).*?"
                          r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            sys.exit(f"make_floorplan_compact_bad: unread pin {entry.strip()[:60]}")
        name, net, direction, use, layer, shape, status, x, y, orient = match.groups()
        pins.append({"name": name, "net": net, "direction": direction, "use": use, "layer": layer,
                     "shape": shape, "status": status, "x": int(x), "y": int(y), "orient": orient})
    return text, units, header, rows, components, pins


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the unstaggered compact floorplan case.")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--out", default="tests/cases/floorplan_compact_bad.def")
    arguments = parser.parse_args()

    text, units, header, rows, components, pins = read_floorplan(arguments.floorplan)
    digest = hashlib.sha256(text.encode()).hexdigest()[:12]

    # Macros, a few rows through the facing context macros and full rows of the bands
    macros = [c for c in components if c["master"] in MACRO_MASTERS]
    short_heights = sorted({r["y"] for r in rows if r["width"] < SHORT_ROW_UM * units})
    full_heights = sorted({r["y"] for r in rows if r["x"] == min(row["x"] for row in rows)
                           and r["width"] == max(row["width"] for row in rows)})
    if len(macros) != 25 or not short_heights or not full_heights:
        sys.exit("make_floorplan_compact_bad: the source has no unstaggered field; "
                 f"{len(macros)} macros, {len(short_heights)} rows with short pieces")
    kept = set(short_heights[:KEPT_SHORT_ROWS]) | set(full_heights[:KEPT_FULL_ROWS])
    kept_rows = [r for r in rows if r["y"] in kept]
    taps = [c for c in components if c["master"].startswith(TAP_MASTER_PREFIX) and c["y"] in kept]

    # Case file
    name = Path(arguments.out).name
    rule = "=" * 76
    lines = [f"# {rule}", f"# {name} : compact floorplan with an unstaggered field", f"# {rule}",
             f"# Generated by tests/cases/make_floorplan_compact_bad.py from "
             f"{Path(arguments.floorplan).name} {digest}. Do not edit.", ""]
    lines += header
    lines += [r["line"] for r in sorted(kept_rows, key=lambda row: (row["y"], row["x"]))]
    placed = macros + taps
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
    print(f"make_floorplan_compact_bad: {arguments.out}, {len(placed)} components, "
          f"{len(kept_rows)} row pieces, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
