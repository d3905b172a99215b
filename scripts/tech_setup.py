#!/usr/bin/env python3
# ============================================================================
# tech_setup.py : ASAP7 technology set-up for lamphuna_maa
# ============================================================================

import argparse
import fnmatch
import gzip
import json
import os
import re
import struct
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Choices
# ----------------------------------------------------------------------------

THRESHOLDS = [("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")]
CORNERS = {"slow": "WC", "typical": "TC", "fast": "BC"}
MACROS = ["fakeregfile_128x64", "fakeram7_128x64", "fakeregfile_32x46"]

SLVT_MAX_SHARE = 0.35

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L"]
CLOCK_ROOT_BUFFER = "BUFx16f_ASAP7_75t_L"
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]
TIE_HIGH = ("TIEHIx1_ASAP7_75t_R", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_R", "L")
PORT_BUFFER = ("BUFx2_ASAP7_75t_R", "A", "Y")
TAP_CELL = "TAPCELL_ASAP7_75t_R"

SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
SUPPLY_TOP_LAYERS = ["M8", "M9"]

# The only flop with an asynchronous clear stays free, because the RTL asserts
# its resets asynchronously. It has no scan twin.
ASYNC_RESET_FLOPS = ["DFFASRHQNx1_ASAP7_75t_*"]


# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

def platform_variables(config):
    """Assignments of the platform's config.mk, with += joined."""
    values = {}
    joined = re.sub(r"\\\n", " ", config.read_text())
    for line in joined.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*(\+=|\?=|:=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        elif operator == "?=":
            values.setdefault(name, value)
        else:
            values[name] = value
    return values


def library_files(variables, corner, tag, platform):
    template = variables[f"{corner}_NLDM_LIB_FILES_T"]
    text = template.replace("$(LIB_DIR)", str(platform / "lib" / "NLDM")).replace("PLACEHOLDER", tag)
    return [Path(word) for word in text.split()]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def gds_structures(path):
    data = path.read_bytes()
    names = set()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length == 0:
            break
        if kind == 0x0606:
            names.add(data[offset + 4:offset + length].rstrip(b"\0").decode())
        offset += length
    return names


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M))


def lef_layers(path):
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", path.read_text(), re.M | re.S):
        kind = re.search(r"TYPE\s+(\S+)\s*;", body)
        layers[name] = kind.group(1) if kind else ""
    return layers


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return text[start:]


def evaluate(expression, values):
    """A Liberty function of single-letter operators, in Python."""
    words = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", lambda m: str(values.get(m.group(1), 0)), expression)
    words = words.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    words = words.replace("+", " or ").replace("|", " or ")
    return bool(eval(words))


def liberty_cells(text):
    cells = {}
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M))
    for match, after in zip(starts, starts[1:] + [None]):
        name = match.group(1)
        body = text[match.end():after.start() if after else len(text)]
        cell = {"kind": "logic", "area": 0.0}
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        if area:
            cell["area"] = float(area.group(1))
        if "clock_gating_integrated_cell" in body or "statetable" in body:
            cell["kind"] = "clock_gate"
        flop = latch = None
        if "ff (" in body or "ff(" in body:
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        elif "latch (" in body or "latch(" in body:
            latch = True
        if flop:
            state = group_body(body, flop.end() - 1)
            clock = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", state).group(1)
            next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", state).group(1)
            outputs = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;"
                                 r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S)
            stored = {flop.group(1): 1, flop.group(2): 0}
            plain = {name: 0 for name in ("SE", "SI")}
            plain["D"] = 1
            kept = evaluate(next_state, plain)
            polarity = set()
            for _, function in outputs:
                level = evaluate(function, {key: (value if kept else 1 - value)
                                            for key, value in stored.items()})
                polarity.add("Q" if level else "QN")
            cell.update(kind="flop",
                        edge="fall" if clock.strip().startswith("!") else "rise",
                        scan="SE" in next_state and "SI" in next_state,
                        asynchronous=bool(re.search(r"\b(clear|preset)\s*:", state)),
                        outputs="/".join(sorted(polarity)))
        elif latch:
            cell["kind"] = "latch"
        if "TIEHI" in name or "TIELO" in name:
            cell["kind"] = "tie"
        cells[name] = cell
    return cells


def drive(name):
    match = re.search(r"x(\d+(?:p\d+)?)", name.split("_ASAP7")[0])
    return match.group(1) if match else ""


# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

def build(platform, pdk):
    variables = platform_variables(platform / "config.mk")
    inventory = {}
    files = {role: [] for role in CORNERS}
    lefs = []
    gds = []
    for threshold, tag in THRESHOLDS:
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        layout = platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds"
        macros = lef_macros(lef)
        structures = gds_structures(layout)
        lefs.append(lef)
        gds.append(layout)
        per_corner = {}
        for role, corner in CORNERS.items():
            names = set()
            for path in library_files(variables, corner, tag, platform):
                if not path.exists():
                    sys.exit(f"tech_setup: missing {path}")
                files[role].append(path)
                text = read_text(path)
                names |= set(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", text, re.M))
                if role == "slow":
                    cells = liberty_cells(text)
                    for name, cell in cells.items():
                        cell.update(threshold=threshold, layout=name in macros and name in structures)
                        inventory[name] = cell
            per_corner[role] = names
        for name, cell in inventory.items():
            if cell["threshold"] == threshold:
                cell["all_corners"] = all(name in names for names in per_corner.values())

    barred_by_kit = variables["DONT_USE_CELLS"].split()
    scan_twins = {}
    for name, cell in inventory.items():
        if cell["kind"] == "flop" and cell["scan"]:
            key = (cell["threshold"], cell["edge"], cell["outputs"])
            scan_twins.setdefault(key, []).append(name)

    dont_use = {}
    for name, cell in sorted(inventory.items()):
        reasons = []
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in barred_by_kit):
            reasons.append("kit")
        if not cell["layout"]:
            reasons.append("no layout")
        if not cell["all_corners"]:
            reasons.append("not at every corner")
        if cell["kind"] == "latch":
            reasons.append("latch without scan twin")
        if cell["kind"] == "flop" and not cell["scan"]:
            key = (cell["threshold"], cell["edge"], cell["outputs"])
            async_reset = any(fnmatch.fnmatchcase(name, p) for p in ASYNC_RESET_FLOPS)
            if cell["asynchronous"] and not async_reset:
                reasons.append("asynchronous flop without scan twin")
            elif not cell["asynchronous"] and key not in scan_twins:
                reasons.append("no scan twin of its polarity")
        if cell["kind"] == "tie" and not name.endswith("_R"):
            reasons.append("tie cell outside RVT")
        if reasons:
            dont_use[name] = reasons

    for name in CLOCK_BUFFERS + [CLOCK_ROOT_BUFFER] + HOLD_BUFFERS + [TIE_HIGH[0], TIE_LOW[0], PORT_BUFFER[0]]:
        if name not in inventory:
            sys.exit(f"tech_setup: {name} is not in the kit")
        if name in dont_use:
            sys.exit(f"tech_setup: {name} is barred ({', '.join(dont_use[name])})")

    layers = lef_layers(platform / variables["TECH_LEF"].replace("$(PLATFORM_DIR)/", ""))
    for name in SIGNAL_LAYERS + CLOCK_LAYERS + tuple(SUPPLY_TOP_LAYERS):
        if layers.get(name) != "ROUTING":
            sys.exit(f"tech_setup: {name} is no routing layer of the kit")
    routing = [name for name, kind in layers.items() if kind == "ROUTING"]
    kit_bottom = variables["MIN_ROUTING_LAYER"]
    kit_top = variables["MAX_ROUTING_LAYER"]
    if routing.index(SIGNAL_LAYERS[0]) < routing.index(kit_bottom) or \
            routing.index(SIGNAL_LAYERS[1]) > routing.index(kit_top):
        sys.exit("tech_setup: signal layers reach beyond the kit's range")
    if routing.index(CLOCK_LAYERS[0]) < routing.index(variables["MIN_CLK_ROUTING_LAYER"]):
        sys.exit("tech_setup: clock layers reach below the kit's")

    macro_views = {}
    for macro in MACROS:
        views = {"lef": platform / "lef" / f"{macro}.lef", "lib": platform / "lib" / "NLDM" / f"{macro}.lib"}
        for kind, path in views.items():
            if not path.exists():
                sys.exit(f"tech_setup: {macro} has no {kind} in the kit")
        macro_views[macro] = views

    tech_lef = platform / variables["TECH_LEF"].replace("$(PLATFORM_DIR)/", "")
    fill = [name + "R" for name in variables["FILL_CELLS_T"].split()]
    return {
        "platform": str(platform),
        "pdk": str(pdk),
        "thresholds": [threshold for threshold, _ in THRESHOLDS],
        "slow_libs": [str(path) for path in files["slow"]],
        "typical_libs": [str(path) for path in files["typical"]],
        "fast_libs": [str(path) for path in files["fast"]],
        "macro_libs": [str(views["lib"]) for views in macro_views.values()],
        "macro_lefs": [str(views["lef"]) for views in macro_views.values()],
        "macros": MACROS,
        "tech_lef": str(tech_lef),
        "cell_lefs": [str(path) for path in lefs],
        "cell_gds": [str(path) for path in gds],
        "dont_use": sorted(dont_use),
        "dont_use_reasons": dont_use,
        "kit_dont_use": barred_by_kit,
        "clock_buffers": CLOCK_BUFFERS,
        "clock_root_buffer": CLOCK_ROOT_BUFFER,
        "hold_buffers": HOLD_BUFFERS,
        "slvt_max_share": SLVT_MAX_SHARE,
        "tie_high": list(TIE_HIGH),
        "tie_low": list(TIE_LOW),
        "port_buffer": list(PORT_BUFFER),
        "tap_cell": TAP_CELL,
        "fill_cells": fill,
        "signal_layers": list(SIGNAL_LAYERS),
        "clock_layers": list(CLOCK_LAYERS),
        "supply_top_layers": SUPPLY_TOP_LAYERS,
        "inventory": inventory,
    }


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def banner(comment, name, text):
    rule = comment + " " + "=" * (78 - len(comment))
    return f"{rule}\n{comment} {name} : {text}\n{rule}\n"


def write_make(tech, path):
    rows = [
        ("TECH_PLATFORM_DIR", tech["platform"]),
        ("TECH_THRESHOLDS", " ".join(tech["thresholds"])),
        ("TECH_LEF", tech["tech_lef"]),
        ("TECH_CELL_LEFS", " ".join(tech["cell_lefs"])),
        ("TECH_CELL_GDS", " ".join(tech["cell_gds"])),
        ("TECH_MACROS", " ".join(tech["macros"])),
        ("TECH_MACRO_LEFS", " ".join(tech["macro_lefs"])),
        ("TECH_MACRO_LIBS", " ".join(tech["macro_libs"])),
        ("SLOW_LIB_FILES", " ".join(tech["slow_libs"])),
        ("TYPICAL_LIB_FILES", " ".join(tech["typical_libs"])),
        ("FAST_LIB_FILES", " ".join(tech["fast_libs"])),
        ("DONT_USE_CELLS", " ".join(tech["dont_use"])),
        ("CTS_BUF_LIST", " ".join(tech["clock_buffers"])),
        ("CTS_ROOT_BUF", tech["clock_root_buffer"]),
        ("HOLD_BUF_CELL", tech["hold_buffers"][0]),
        ("HOLD_BUF_CELLS", " ".join(tech["hold_buffers"])),
        ("SLVT_MAX_SHARE", str(tech["slvt_max_share"])),
        ("TIEHI_CELL_AND_PORT", " ".join(tech["tie_high"])),
        ("TIELO_CELL_AND_PORT", " ".join(tech["tie_low"])),
        ("MIN_BUF_CELL_AND_PORTS", " ".join(tech["port_buffer"])),
        ("TAP_CELL_NAME", tech["tap_cell"]),
        ("FILL_CELLS", " ".join(tech["fill_cells"])),
        ("MIN_ROUTING_LAYER", tech["signal_layers"][0]),
        ("MAX_ROUTING_LAYER", tech["signal_layers"][1]),
        ("MIN_CLK_ROUTING_LAYER", tech["clock_layers"][0]),
        ("SUPPLY_TOP_LAYERS", " ".join(tech["supply_top_layers"])),
    ]
    width = max(len(name) for name, _ in rows)
    lines = [banner("#", path.name, "generated by scripts/tech_setup.py")]
    for name, value in rows:
        lines.append(f"export {name.ljust(width)} := {value}")
    path.write_text("\n".join(lines) + "\n")


def tcl_list(values):
    return "{" + " ".join(values) + "}"


def write_tcl(tech, path):
    rows = [
        ("platform_dir", tech["platform"]),
        ("thresholds", tcl_list(tech["thresholds"])),
        ("tech_lef", tech["tech_lef"]),
        ("cell_lefs", tcl_list(tech["cell_lefs"])),
        ("cell_gds", tcl_list(tech["cell_gds"])),
        ("macros", tcl_list(tech["macros"])),
        ("macro_lefs", tcl_list(tech["macro_lefs"])),
        ("macro_libs", tcl_list(tech["macro_libs"])),
        ("slow_libs", tcl_list(tech["slow_libs"])),
        ("typical_libs", tcl_list(tech["typical_libs"])),
        ("fast_libs", tcl_list(tech["fast_libs"])),
        ("dont_use", tcl_list(tech["dont_use"])),
        ("clock_buffers", tcl_list(tech["clock_buffers"])),
        ("clock_root_buffer", tech["clock_root_buffer"]),
        ("hold_buffers", tcl_list(tech["hold_buffers"])),
        ("slvt_max_share", str(tech["slvt_max_share"])),
        ("tie_high", tcl_list(tech["tie_high"])),
        ("tie_low", tcl_list(tech["tie_low"])),
        ("port_buffer", tcl_list(tech["port_buffer"])),
        ("tap_cell", tech["tap_cell"]),
        ("fill_cells", tcl_list(tech["fill_cells"])),
        ("signal_layers", tcl_list(tech["signal_layers"])),
        ("clock_layers", tcl_list(tech["clock_layers"])),
        ("supply_top_layers", tcl_list(tech["supply_top_layers"])),
    ]
    width = max(len(name) for name, _ in rows) + len("::tech()")
    lines = [banner("#", path.name, "generated by scripts/tech_setup.py")]
    for name, value in rows:
        lines.append(f"set {('::tech(' + name + ')').ljust(width)} {value}")
    path.write_text("\n".join(lines) + "\n")


def write_cells(tech, path):
    lines = ["cell\tthreshold\tkind\tarea\tstatus"]
    for name, cell in sorted(tech["inventory"].items()):
        reasons = tech["dont_use_reasons"].get(name)
        status = "barred: " + ", ".join(reasons) if reasons else "free"
        lines.append(f"{name}\t{cell['threshold']}\t{cell['kind']}\t{cell['area']:g}\t{status}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 set-up of lamphuna_maa.")
    parser.add_argument("--out", default="build/tech", type=Path)
    arguments = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
    if not (platform / "config.mk").exists() or not pdk.exists():
        sys.exit(f"tech_setup: no ASAP7 kit at {platform} and {pdk}")

    tech = build(platform, pdk)
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_make(tech, arguments.out / "tech.mk")
    write_tcl(tech, arguments.out / "tech.tcl")
    write_cells(tech, arguments.out / "cells.tsv")
    summary = {key: value for key, value in tech.items() if key != "inventory"}
    (arguments.out / "tech.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")

    free = len(tech["inventory"]) - len(tech["dont_use"])
    print(f"tech_setup: {len(tech['inventory'])} cells, {len(tech['dont_use'])} barred, {free} free")


if __name__ == "__main__":
    main()
