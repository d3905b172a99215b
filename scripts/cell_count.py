#!/usr/bin/env python3
# ============================================================================
# cell_count.py : cell classes of a gate netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path


def read_cells(table):
    kinds = {}
    for line in table.read_text().splitlines()[1:]:
        name, threshold, kind, area, _ = line.split("\t")
        kinds[name] = (kind, threshold, float(area))
    return kinds


def instances(netlist):
    """(cell, instance, {pin: net}) of every instance in the netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read_text(), flags=re.S)
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        yield cell, name.strip(), {port: net.strip() for port, net in pin.findall(body)}


def main():
    parser = argparse.ArgumentParser(description="Count the cell classes of a gate netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cells", type=Path, default=Path("build/tech/cells.tsv"))
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--slvt-max", type=float, default=None)
    parser.add_argument("--json", type=Path)
    arguments = parser.parse_args()

    kinds = read_cells(arguments.cells)
    cells = list(instances(arguments.netlist))
    unknown = sorted({cell for cell, _, _ in cells if cell not in kinds and cell not in arguments.macros})
    if unknown:
        sys.exit(f"cell_count: cells not in {arguments.cells}: {' '.join(unknown[:10])}")

    # Clock nets behind a clock gate, through buffers too
    gated_nets = {pins.get("GCLK") for cell, _, pins in cells if kinds.get(cell, ("",))[0] == "clock_gate"}
    buffers = {pins.get("A"): pins.get("Y") for cell, _, pins in cells if cell.startswith("BUF")}
    frontier = set(gated_nets)
    while frontier:
        frontier = {buffers[net] for net in frontier if net in buffers} - gated_nets
        gated_nets |= frontier

    count = Counter()
    usage = Counter()
    for cell, _, pins in cells:
        usage[cell] += 1
        if cell in arguments.macros:
            count["macros"] += 1
            continue
        kind, threshold, area = kinds[cell]
        count["standard cells"] += 1
        count["area"] += area
        count[f"{threshold} cells"] += 1
        if cell.startswith("BUF"):
            count["buffers"] += 1
        elif kind == "tie":
            count["ties"] += 1
        else:
            count["logic cells"] += 1
        if kind == "flop":
            count["flops"] += 1
            if pins.get("CLK") in gated_nets:
                count["gated flops"] += 1
            if "RESETN" in pins or "SETN" in pins:
                count["flops with asynchronous reset"] += 1
        if kind == "clock_gate":
            count["clock gates"] += 1
        if kind == "latch":
            count["latches"] += 1

    total = count["standard cells"]
    figures = {
        "instances": total + count["macros"],
        "standard_cells": total,
        "logic_cells": count["logic cells"],
        "buffers": count["buffers"],
        "ties": count["ties"],
        "macros": count["macros"],
        "flops": count["flops"],
        "gated_flops": count["gated flops"],
        "gated_share": count["gated flops"] / count["flops"] if count["flops"] else 0.0,
        "async_reset_flops": count["flops with asynchronous reset"],
        "clock_gates": count["clock gates"],
        "latches": count["latches"],
        "rvt_cells": count["RVT cells"],
        "lvt_cells": count["LVT cells"],
        "slvt_cells": count["SLVT cells"],
        "slvt_share": count["SLVT cells"] / total if total else 0.0,
        "standard_cell_area_um2": round(count["area"], 1),
    }

    width = max(len(name) for name in figures)
    for name, value in figures.items():
        shown = f"{value:.3f}" if isinstance(value, float) else str(value)
        print(f"{name.ljust(width)}  {shown.rjust(8)}")
    print()
    for cell, number in usage.most_common():
        print(f"{cell.ljust(width + 10)}  {number:8d}")

    if arguments.json:
        arguments.json.write_text(json.dumps(figures, indent=1) + "\n")
    if arguments.slvt_max is not None and figures["slvt_share"] > arguments.slvt_max:
        sys.exit(f"cell_count: SLVT share {figures['slvt_share']:.3f} is over {arguments.slvt_max}")


if __name__ == "__main__":
    main()
