#!/usr/bin/env python3
# ============================================================================
# check_recovery.py : repair cells, leakage and power against targets
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from buffer_causes import CAUSES, classify, read_areas, read_leakage, read_netlist, read_repairs  # noqa: E402
from idle_power import standard_cell_mw  # noqa: E402

OUTSIDE = ("FILLER", "DECAP", "TAPCELL", "fake")


def write_row(path, key, figure, limit, passed, run):
    verdict = "n/a" if passed is None else "pass" if passed else "FAIL"
    print(f"{key} {figure}, limit {limit}: {verdict}")
    if path:
        path.write_text(f"{key}\t{figure}\t{limit}\t{verdict}\t{run}\n")
    return passed


def within(figure, limit):
    return None if limit is None else figure <= limit


def limit_text(limit, unit):
    return "none, reported" if limit is None else f"<= {limit} {unit}"


# The power check records the clock period at which its activity was
# simulated, and a figure without it is not judged.
def activity_period(folder):
    record = folder / "activity.tsv"
    if not record.is_file():
        sys.exit(f"check_recovery: no activity record {record}")
    for line in record.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] == "period_ns":
            return fields[1]
    sys.exit(f"check_recovery: no period_ns in {record}")


def main():
    parser = argparse.ArgumentParser(description="Repair cells, leakage and power of a layout against targets.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--repairs", nargs="+", required=True, help="stage=TSV repair records, in flow order")
    parser.add_argument("--cells", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty files for leakage")
    parser.add_argument("--power", type=Path, required=True, help="folder of workload and idle power reports")
    parser.add_argument("--max-repair-cells", type=int, required=True)
    parser.add_argument("--max-shift-hold", type=int, required=True)
    parser.add_argument("--max-leakage-uw", type=float, help="none: leakage is reported without a limit")
    parser.add_argument("--max-full-mw", type=float, required=True)
    parser.add_argument("--max-idle-mw", type=float, help="none: idle power is judged as a share alone")
    parser.add_argument("--rows", type=Path, help="folder for the result rows")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        sys.exit(f"check_recovery: no netlist {arguments.netlist}")
    instances, inputs, _ = read_netlist(arguments.netlist)
    if not instances:
        sys.exit(f"check_recovery: no instances read from {arguments.netlist}")
    steps = read_repairs(arguments.repairs)
    leakage = read_leakage(arguments.liberty)
    read_areas(arguments.cells)
    causes = classify(instances, inputs, steps)

    listed = {(kind, detail) for _, kind, detail in CAUSES}
    unlisted = sorted({cause for cause in causes.values() if cause not in listed})
    if unlisted:
        sys.exit(f"check_recovery: repair cells of no listed cause: {unlisted}")
    unknown = sorted({cell for cell, _ in instances.values()
                      if not cell.startswith(OUTSIDE) and cell not in leakage})
    if unknown:
        sys.exit(f"check_recovery: no leakage for {', '.join(unknown)}")

    repair_cells = len(causes)
    shift_hold = sum(1 for cause in causes.values() if cause == ("hold", "shift"))
    leakage_uw = sum(leakage[cell] for cell, _ in instances.values() if not cell.startswith(OUTSIDE)) / 1000.0
    full_mw, _ = standard_cell_mw(arguments.power / "workload.power.rpt")
    period_ns = activity_period(arguments.power)
    idle_mw, _ = standard_cell_mw(arguments.power / "idle.power.rpt")

    rows = arguments.rows
    if rows:
        rows.mkdir(parents=True, exist_ok=True)
    results = [
        write_row(rows and rows / "recovery-cells.row", "repair_cells", f"{repair_cells}",
                  f"<= {arguments.max_repair_cells}", repair_cells <= arguments.max_repair_cells, arguments.run),
        write_row(rows and rows / "recovery-shift.row", "shift_hold_buffers", f"{shift_hold}",
                  f"<= {arguments.max_shift_hold}", shift_hold <= arguments.max_shift_hold, arguments.run),
        write_row(rows and rows / "recovery-leakage.row", "cell_leakage_uw", f"{leakage_uw:.2f} uW",
                  limit_text(arguments.max_leakage_uw, "uW"), within(leakage_uw, arguments.max_leakage_uw),
                  arguments.run),
        write_row(rows and rows / "recovery-full.row", "full_load_power_mw",
                  f"{full_mw:.3f} mW, workload at {period_ns} ns", f"<= {arguments.max_full_mw} mW",
                  full_mw <= arguments.max_full_mw, arguments.run),
        write_row(rows and rows / "recovery-idle.row", "idle_power_mw", f"{idle_mw:.3f} mW",
                  limit_text(arguments.max_idle_mw, "mW"), within(idle_mw, arguments.max_idle_mw), arguments.run),
    ]
    sys.exit(0 if all(result is not False for result in results) else 1)


if __name__ == "__main__":
    main()
