#!/usr/bin/env python3
# ============================================================================
# check_cells.py : SLVT share and clock-gated flops of a netlist
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_count import instances, read_cells  # noqa: E402

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIES = re.compile(r"^TIE(HI|LO)")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def load(netlist, cells, macros):
    if not netlist.is_file():
        sys.exit(f"check_cells: no netlist {netlist}")
    kinds = read_cells(cells) if cells else {}
    found = []
    for cell, name, pins in instances(netlist):
        if cell in macros:
            kind = "macro"
        elif PHYSICAL.match(cell):
            kind = "physical"
        elif cell in kinds:
            kind = kinds[cell][0]
        elif cell.startswith(("DFF", "SDF")):
            kind = "flop"
        elif cell.startswith("ICG"):
            kind = "clock_gate"
        elif THRESHOLD.search(cell):
            kind = "logic"
        else:
            sys.exit(f"check_cells: cell {cell} ({name}) is neither a kit cell nor a listed macro")
        found.append((cell, name, kind, pins))
    if not found:
        sys.exit(f"check_cells: no instances in {netlist}")
    return found


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

def slvt_share(found):
    """Share of standard cells in SLVT, physical-only cells left out."""
    count = Counter()
    for cell, _, kind, _ in found:
        if kind in ("macro", "physical"):
            continue
        match = THRESHOLD.search(cell)
        count[THRESHOLD_NAMES[match.group(1)] if match else "other"] += 1
    total = sum(count.values())
    return count, (count["SLVT"] / total if total else 0.0)


# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

def gated_flops(found):
    """Flops whose clock pin reaches an enabled clock gate through buffers and inverters."""
    ties_high = {pins.get("H") for cell, _, _, pins in found if TIES.match(cell) and "H" in pins}
    ties_high |= {"1'b1", "1'h1"}
    drivers = {}
    for cell, name, kind, pins in found:
        if kind == "clock_gate" and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name, pins)
        elif cell.startswith(("BUF", "INV", "CKINV")) and "Y" in pins:
            drivers[pins["Y"]] = ("pass", name, pins)

    verdicts = {}

    def trace(net):
        seen = []
        while net not in verdicts:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                result = "ungated"
                break
            role, _, pins = driver
            if role == "gate":
                # A gate whose enable is tied high gates nothing.
                result = "tied" if pins.get("ENA") in ties_high or pins.get("SE") in ties_high else "gated"
                break
            net = pins.get("A")
            if net in seen or len(seen) > 64:
                result = "ungated"
                break
        else:
            result = verdicts[net]
        for item in seen:
            verdicts[item] = result
        return result

    count = Counter()
    ungated = []
    for cell, name, kind, pins in found:
        if kind != "flop":
            continue
        verdict = trace(pins.get("CLK"))
        count[verdict] += 1
        if verdict != "gated":
            ungated.append((name, cell, verdict))
    return count, ungated


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share and clock-gated flops of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--check", choices=["slvt", "gating"], required=True)
    parser.add_argument("--cells", type=Path)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--slvt-max", type=float, default=0.35)
    parser.add_argument("--gated-min", type=float, default=0.90)
    parser.add_argument("--list", type=Path, help="file for the flops that are not gated")
    parser.add_argument("--key", help="name of the figure in the summary row")
    parser.add_argument("--row", type=Path, help="summary row to write")
    parser.add_argument("--run", default="", help="name of the run in the summary row")
    arguments = parser.parse_args()

    found = load(arguments.netlist, arguments.cells, set(arguments.macros))

    if arguments.check == "slvt":
        count, share = slvt_share(found)
        for name in ("RVT", "LVT", "SLVT", "other"):
            print(f"{name:<6} {count[name]:8d}")
        print(f"slvt_share {100 * share:.1f}% of {sum(count.values())} standard cells, limit "
              f"{100 * arguments.slvt_max:.0f}%")
        passed = share <= arguments.slvt_max and count["other"] == 0
        figure, limit = f"{100 * share:.1f}%", f"<= {100 * arguments.slvt_max:.0f}%"
        key = arguments.key or "slvt_share"
    else:
        count, ungated = gated_flops(found)
        flops = sum(count.values())
        share = count["gated"] / flops if flops else 0.0
        print(f"flops {flops}, gated {count['gated']}, ungated {count['ungated']}, "
              f"behind a gate tied open {count['tied']}")
        print(f"gated_share {100 * share:.1f}%, limit {100 * arguments.gated_min:.0f}%")
        if arguments.list:
            arguments.list.write_text("".join(f"{name}\t{cell}\t{verdict}\n" for name, cell, verdict in ungated))
        passed = flops > 0 and share >= arguments.gated_min
        figure, limit = f"{100 * share:.1f}%", f">= {100 * arguments.gated_min:.0f}%"
        key = arguments.key or "gated_flops"

    verdict = "pass" if passed else "FAIL"
    if arguments.row:
        arguments.row.write_text(f"{key}\t{figure}\t{limit}\t{verdict}\t{arguments.run}\n")
    print(f"{key}: {verdict}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
