#!/usr/bin/env python3
# ============================================================================
# buffer_causes.py : repair and port buffers of a layout by cause
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out", "rd_out"}
CAUSES = [
    ("hold at macro inputs", "hold", "macro"),
    ("hold of shift paths", "hold", "shift"),
    ("hold at input ports (minimum external delay 0)", "hold", "port"),
    ("hold between registers", "hold", "register"),
    ("setup, buffers and inverters", "setup", "buffer"),
    ("setup, remapped logic", "setup", "logic"),
    ("slew, capacitance and fanout, buffers", "electrical", "buffer"),
    ("fanout of tie cells, added ties", "electrical", "tie"),
    ("port buffers", "port", ""),
    ("clock tree buffers", "clock", ""),
]
STEP_CAUSES = {
    "global_placement": "electrical",
    "repair_design": "electrical",
    "repair_timing_setup": "setup",
    "repair_timing_hold": "hold",
    "hold_buffers": "hold",
    "buffer_ports": "port",
    "clock_tree": "clock",
}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Instances with their pin nets, and the top module's input and output ports."""
    text = Path(path).read_text()
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        bits = [name.strip() for name in names.split(",")]
        target = inputs if direction == "input" else outputs
        for name in bits:
            if width:
                high, low = [int(v) for v in re.findall(r"-?\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            nets = [n.strip() for n in net.strip("{}").split(",") if n.strip()]
            pins[pin] = nets
        instances[name.strip().lstrip("\\")] = (cell, pins)
    return instances, inputs, outputs


def read_def_names(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    return {match.replace("\\", "") for match in re.findall(r"^\s*-\s+(\S+)\s", section.group(1), re.M)}


def read_leakage(paths):
    """Mean leakage of each cell over its states, in nW."""
    leakage = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            values = [float(v) for v, pin in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)\s*;[^}]*?related_pg_pin\s*:\s*(\w+)",
                body, re.S) if pin.upper().startswith("VDD")]
            if values:
                leakage[name] = sum(values) / len(values) / 1000.0
    return leakage


def read_areas(path):
    areas = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        areas[fields[0]] = float(fields[3])
    return areas


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def read_repairs(entries):
    """Stage and step that left each repair cell in."""
    steps = {}
    for entry in entries:
        stage, path = entry.split("=", 1)
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("step"):
            sys.exit(f"buffer_causes: {path} is no repair record")
        for line in lines[1:]:
            step, name, _ = line.split("\t")
            steps[name.replace("\\", "")] = (stage, step)
    return steps


def classify(instances, inputs, steps):
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append((name, pin))

    def ends(name):
        """Pins that a buffer chain finally reaches, and whether an input port starts it."""
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in instances[current][1].get("Y", []):
                for sink, pin in sinks.get(net, []):
                    sink_cell = instances[sink][0]
                    if is_buffer(sink_cell) and steps.get(sink, ("", ""))[1] != "clock_tree":
                        stack.append(sink)
                    else:
                        found.add((sink, sink_cell, pin))
        current = name
        from_port = False
        for _ in range(64):
            net = instances[current][1].get("A", [None])[0]
            if net in inputs:
                from_port = True
                break
            driver = drivers.get(net)
            if driver is None or not is_buffer(instances[driver][0]):
                break
            current = driver
        return found, from_port

    causes = {}
    for name, (stage, step) in steps.items():
        if name not in instances or step not in STEP_CAUSES:
            continue
        cell = instances[name][0]
        kind = STEP_CAUSES[step]
        if cell.startswith("TIE"):
            causes[name] = ("electrical", "tie")
        elif kind == "hold":
            found, from_port = ends(name)
            if any(c.startswith("fake") for _, c, _ in found):
                causes[name] = ("hold", "macro")
            elif any(pin == "SI" or (s.startswith("scan_mux") and pin in ("B1", "B2")) for s, _, pin in found):
                causes[name] = ("hold", "shift")
            elif from_port:
                causes[name] = ("hold", "port")
            else:
                causes[name] = ("hold", "register")
        elif kind in ("setup", "electrical"):
            if is_buffer(cell) or cell.startswith("CKINV"):
                causes[name] = (kind, "buffer")
            else:
                causes[name] = (kind, "logic")
        else:
            causes[name] = (kind, "")
    return causes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Break the repair and port buffers of a layout down by cause.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--repairs", nargs="+", required=True, help="stage=TSV repair records, in flow order")
    parser.add_argument("--cells", type=Path, required=True, help="cell table of the technology set-up")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty files for leakage")
    parser.add_argument("--run", default="", help="name of the layout in the table's title")
    arguments = parser.parse_args()

    instances, inputs, _ = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f"buffer_causes: no instances read from {arguments.netlist}")
    steps = read_repairs(arguments.repairs)
    stages = [entry.split("=", 1)[0] for entry in arguments.repairs]
    areas = read_areas(arguments.cells)
    leakage = read_leakage(arguments.liberty)
    causes = classify(instances, inputs, steps)

    unknown = sorted({instances[n][0] for n in causes
                      if instances[n][0] not in areas or instances[n][0] not in leakage})
    if unknown:
        sys.exit(f"buffer_causes: no area or leakage for {', '.join(unknown)}")

    placed = sum(1 for cell, _ in instances.values()
                 if not cell.startswith(("FILLER", "DECAP", "TAPCELL", "fake")))
    all_area = sum(areas.get(cell, 0.0) for cell, _ in instances.values()
                   if not cell.startswith(("FILLER", "DECAP", "TAPCELL", "fake")))
    all_leak = sum(leakage.get(cell, 0.0) for cell, _ in instances.values()
                   if not cell.startswith(("FILLER", "DECAP", "TAPCELL", "fake")))
    listed = {(kind, detail) for _, kind, detail in CAUSES}
    unlisted = sorted({cause for cause in causes.values() if cause not in listed})
    if unlisted:
        sys.exit(f"buffer_causes: repair cells of no listed cause: {unlisted}")
    rows = defaultdict(lambda: [0, 0.0, 0.0, Counter()])
    for name, cause in causes.items():
        cell = instances[name][0]
        row = rows[cause]
        row[0] += 1
        row[1] += areas[cell]
        row[2] += leakage[cell]
        row[3][steps[name][0]] += 1

    print(f"Repair cells of {arguments.run or arguments.netlist}: {placed} placed cells without fill "
          f"and taps, {all_area:.1f} um2, {all_leak / 1000:.2f} uW leakage at the typical corner")
    print(f"{'Cause':<48} {'Cells':>6} {'Share':>6} {'Area um2':>9} {'Leak nW':>8}  " +
          " ".join(f"{stage:>8}" for stage in stages))
    total = [0, 0.0, 0.0]
    for label, kind, detail in CAUSES:
        count, area, leak, by_stage = rows.get((kind, detail), [0, 0.0, 0.0, Counter()])
        total[0] += count
        total[1] += area
        total[2] += leak
        print(f"{label:<48} {count:>6} {100 * count / placed:>5.1f}% {area:>9.1f} {leak:>8.1f}  " +
              " ".join(f"{by_stage.get(stage, 0):>8}" for stage in stages))
    print(f"{'all':<48} {total[0]:>6} {100 * total[0] / placed:>5.1f}% {total[1]:>9.1f} {total[2]:>8.1f}")
    if total[0] == 0:
        sys.exit("buffer_causes: no repair cell found")


if __name__ == "__main__":
    main()
