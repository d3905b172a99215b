#!/usr/bin/env python3
# ============================================================================
# power_groups.py : standard-cell power and leakage by group
# ============================================================================

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from buffer_causes import CAUSES, classify, read_def_names, read_netlist, read_repairs  # noqa: E402

SCOPE = "own_power_harness/tb/dut"
RUNS = ("workload", "idle")
THRESHOLDS = ("RVT", "LVT", "SLVT")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}

# Groups in table order, cause rows taken from the repair classification
GROUPS = [
    ("clock_tree", "clock tree buffers"),
    ("clock_gates", "clock gates"),
    ("registers", "flip-flops and latches"),
    ("logic", "combinational logic"),
    ("netlist_ties", "ties outside the repair records"),
]
CAUSE_KEYS = {}
for _label, _kind, _detail in CAUSES:
    if _kind == "clock":
        CAUSE_KEYS[(_kind, _detail)] = "clock_tree"
        continue
    CAUSE_KEYS[(_kind, _detail)] = f"{_kind}_{_detail}".rstrip("_")
    GROUPS.append((CAUSE_KEYS[(_kind, _detail)], _label))
GROUPS += [
    ("spares", "spare cells"),
    ("taps", "tap cells"),
    ("fill", "fill cells"),
    ("decap", "decap cells"),
]
KINDS = {"clock_gate": "clock_gates", "flop": "registers", "latch": "registers", "logic": "logic",
         "tie": "netlist_ties"}
FIELDS = ("internal", "switching", "leakage", "total")


def fail(message):
    sys.exit(f"power_groups: {message}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_cells(path):
    kinds = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("cell\tthreshold\tkind"):
        fail(f"{path} is no cell table")
    for line in lines[1:]:
        fields = line.split("\t")
        kinds[fields[0]] = fields[2]
    return kinds


def read_report(path):
    """Groups of a report_power table, each as four figures in W."""
    if not path.is_file():
        fail(f"no power report {path}")
    groups = {}
    number = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
    pattern = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{number}\s+{number}\s+{number}\s+{number}\s")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") if name not in groups]
    if missing:
        fail(f"cannot parse {path}: no {', '.join(missing)} line")
    return groups


def read_instances(path):
    if not path.is_file():
        fail(f"no instance power {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no instance power header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            figures = [float(value) for value in fields[2:]]
        except ValueError:
            figures = []
        if len(fields) != 6 or len(figures) != 4 or not all(math.isfinite(value) for value in figures):
            fail(f"cannot parse line {number} of {path}: {line!r}")
        rows[fields[0].replace("\\", "")] = (fields[1], figures)
    return rows


def read_share(path):
    if not path.is_file():
        return None
    counts = {key: int(value) for key, value in re.findall(r"^(saif|unannotated)\s+(\d+)", path.read_text(), re.M)}
    total = sum(counts.values())
    return counts.get("saif", 0) / total if total else None


# ----------------------------------------------------------------------------
# Instance power in the timer
# ----------------------------------------------------------------------------

def measure(arguments):
    script = Path(__file__).resolve().parent / "power_groups.tcl"
    sessions = []
    for run in RUNS:
        environment = dict(os.environ, OWN_TECH=str(arguments.tech), OWN_DEF=str(arguments.layout),
                           OWN_SDC=str(arguments.sdc), OWN_PARASITICS=str(arguments.parasitics), OWN_RUN=run,
                           OWN_ACTIVITY=str(arguments.activity / f"{run}.saif"), OWN_SCOPE=SCOPE,
                           OWN_OUT=str(arguments.out))
        for name in (f"{run}.instances.tsv", f"{run}.power.rpt"):
            (arguments.out / name).unlink(missing_ok=True)
        stream = (arguments.out / f"{run}.power.log").open("w")
        sessions.append((run, stream, subprocess.Popen(shlex.split(arguments.timer) + [str(script)], env=environment,
                                                       stdout=stream, stderr=subprocess.STDOUT)))
    failed = []
    for run, stream, session in sessions:
        status = session.wait()
        stream.close()
        if status != 0 or not re.search(rf"^power_groups: {run} done", (arguments.out / f"{run}.power.log").read_text(), re.M):
            failed.append(f"{run} (exit {status}, see {arguments.out / f'{run}.power.log'})")
    if failed:
        fail(f"power analysis failed for {', '.join(failed)}")


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def group_of(name, cell, netlist, causes, steps, kinds):
    if cell.startswith("fake"):
        return "macros"
    for prefix, group in PHYSICAL.items():
        if cell.startswith(prefix):
            return group
    if name not in netlist:
        raise LookupError(f"{name} ({cell}) is in the layout but not in the netlist")
    if name.startswith("spare_"):
        return "spares"
    if name in causes:
        return CAUSE_KEYS[causes[name]]
    if name in steps:
        raise LookupError(f"{name} ({cell}) is a repair cell of step {steps[name][1]}, which has no cause")
    if name.startswith("clock_macro_"):
        return "clock_tree"
    if cell not in kinds or kinds[cell] not in KINDS:
        raise LookupError(f"{name} is a {cell}, which the cell table gives no known kind")
    return KINDS[kinds[cell]]


def threshold_of(cell):
    match = re.search(r"_(R|L|SL)$", cell)
    if not match:
        raise LookupError(f"{cell} has no threshold suffix")
    return SUFFIXES[match.group(1)]


def tally(rows, groups, thresholds):
    """Sums by (group, threshold), with 'all' over thresholds, in W."""
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, figures) in rows.items():
        for key in ((groups[name], thresholds[name]), (groups[name], "all")):
            entry = sums[key]
            entry[0] += 1
            for index, value in enumerate(figures):
                entry[index + 1] += value
    return sums


def agree(run, sums, report, tolerance):
    """Standard cells and macros against report_power, field by field."""
    cells = [sum(entry[index] for (group, threshold), entry in sums.items()
                 if threshold == "all" and group != "macros") for index in range(1, 5)]
    macros = sums.get(("macros", "all"), [0, 0.0, 0.0, 0.0, 0.0])[1:]
    expected = [sum(report[group][index] for group in ("Sequential", "Combinational", "Clock", "Pad"))
                for index in range(4)]
    errors = []
    for field, mine, theirs in zip(FIELDS, cells, expected):
        if abs(mine - theirs) > tolerance * abs(theirs) + 1e-12:
            errors.append(f"{run} {field} of the standard cells sums to {mine * 1e3:.7g} mW, "
                          f"report_power gives {theirs * 1e3:.7g} mW")
    for field, mine, theirs in zip(FIELDS, macros, report["Macro"]):
        if abs(mine - theirs) > tolerance * abs(theirs) + 1e-12:
            errors.append(f"{run} {field} of the macros sums to {mine * 1e3:.7g} mW, "
                          f"report_power gives {theirs * 1e3:.7g} mW")
    return cells, expected, errors


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def figures(values):
    internal, switching, leakage, total = (value * 1e3 for value in values)
    return f"{internal:>10.4f} {switching:>10.4f} {leakage:>10.5f} {total:>10.4f}"


def power_table(run, sums, cells, expected, share):
    lines = []
    note = f", {100 * share:.1f}% of pins annotated" if share is not None else ""
    lines.append(f"Standard-cell power at the {run}, typical corner{note}")
    lines.append(f"{'Group':<48} {'Cells':>7} {'Internal':>10} {'Switching':>10} {'Leakage':>10} "
                 f"{'Total':>10} {'Share':>7}")
    lines.append(f"{'':<48} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}")
    total = cells[3]
    for key, label in GROUPS:
        count, internal, switching, leakage, power = sums.get((key, "all"), [0, 0.0, 0.0, 0.0, 0.0])
        share_pct = 100 * power / total if total else 0.0
        lines.append(f"{label:<48} {count:>7} {internal * 1e3:>10.4f} {switching * 1e3:>10.4f} "
                     f"{leakage * 1e3:>10.5f} {power * 1e3:>10.4f} {share_pct:>6.1f}%")
    count = sum(entry[0] for (group, threshold), entry in sums.items() if threshold == "all" and group != "macros")
    lines.append(f"{'standard cells':<48} {count:>7} " + figures(cells) + f" {100.0:>6.1f}%")
    lines.append(f"{'report_power, standard cells':<48} {'':>7} " + figures(expected))
    macros = sums.get(("macros", "all"), [0, 0.0, 0.0, 0.0, 0.0])
    lines.append(f"{'macros, not in the figures above':<48} {macros[0]:>7} " + figures(macros[1:]))
    return lines


def leakage_table(all_sums, reports):
    lines = ["Leakage at the typical corner by threshold voltage, at the workload's cell states (uW)",
             f"{'Group':<48} " + " ".join(f"{threshold:>7} {'uW':>8}" for threshold in THRESHOLDS)
             + f" {'all':>7} {'uW':>8} {'idle uW':>8}"]
    sums = all_sums["workload"]
    idle = all_sums["idle"]
    columns = defaultdict(float)
    counts = defaultdict(int)
    for key, label in GROUPS:
        fields = []
        for threshold in THRESHOLDS + ("all",):
            count, _, _, leakage, _ = sums.get((key, threshold), [0, 0.0, 0.0, 0.0, 0.0])
            fields.append(f"{count:>7} {leakage * 1e6:>8.3f}")
            columns[threshold] += leakage
            counts[threshold] += count
        idle_leakage = idle.get((key, "all"), [0, 0.0, 0.0, 0.0, 0.0])[3]
        columns["idle"] += idle_leakage
        lines.append(f"{label:<48} " + " ".join(fields) + f" {idle_leakage * 1e6:>8.3f}")
    lines.append(f"{'standard cells':<48} "
                 + " ".join(f"{counts[threshold]:>7} {columns[threshold] * 1e6:>8.3f}"
                            for threshold in THRESHOLDS + ("all",))
                 + f" {columns['idle'] * 1e6:>8.3f}")
    expected = {run: sum(reports[run][group][2] for group in ("Sequential", "Combinational", "Clock", "Pad"))
                for run in RUNS}
    lines.append(f"{'report_power, standard cells':<48} " + " ".join(f"{'':>7} {'':>8}" for _ in THRESHOLDS)
                 + f" {'':>7} {expected['workload'] * 1e6:>8.3f} {expected['idle'] * 1e6:>8.3f}")
    return lines


def tsv_rows(all_sums):
    rows = ["run\tgroup\tthreshold\tcells\tinternal_mw\tswitching_mw\tleakage_uw\ttotal_mw\tshare_pct"]
    for run in RUNS:
        sums = all_sums[run]
        total = sum(entry[4] for (group, threshold), entry in sums.items() if threshold == "all" and group != "macros")
        for key, _ in GROUPS + [("macros", "")]:
            for threshold in ("all",) + THRESHOLDS:
                count, internal, switching, leakage, power = sums.get((key, threshold), [0, 0.0, 0.0, 0.0, 0.0])
                share = f"{100 * power / total:.3f}" if key != "macros" and total else ""
                rows.append(f"{run}\t{key}\t{threshold}\t{count}\t{internal * 1e3:.6f}\t{switching * 1e3:.6f}\t"
                            f"{leakage * 1e6:.4f}\t{power * 1e3:.6f}\t{share}")
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Standard-cell power and leakage of a routed layout by group.")
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--parasitics", type=Path, help="SPEF of the routed layout")
    parser.add_argument("--activity", type=Path, help="folder with workload.saif and idle.saif")
    parser.add_argument("--repairs", nargs="+", required=True, help="stage=TSV repair records, in flow order")
    parser.add_argument("--cells", type=Path, required=True, help="cell table of the technology set-up")
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--tech", type=Path)
    parser.add_argument("--timer", help="OpenROAD command line that runs a Tcl script")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reports", action="store_true", help="take the instance power already in --out")
    # report_power adds up the instances in single precision, which over 160,000
    # instances drifts from the exact sum by a few parts in 100,000 (leakage
    # most, being many small terms), so the default allows one part in 10,000.
    parser.add_argument("--tolerance", type=float, default=1e-4, help="relative disagreement allowed with report_power")
    parser.add_argument("--text", type=Path)
    parser.add_argument("--tsv", type=Path)
    parser.add_argument("--run", default="", help="name of the layout in the title")
    arguments = parser.parse_args()
    start = time.monotonic()

    # Inputs
    needed = [("layout", arguments.layout), ("netlist", arguments.netlist), ("cell table", arguments.cells)]
    needed += [(f"repair record {entry.split('=', 1)[0]}", Path(entry.split("=", 1)[-1])) for entry in arguments.repairs]
    if not arguments.reports:
        for option in ("parasitics", "activity", "sdc", "tech", "timer"):
            if getattr(arguments, option) is None:
                fail(f"--{option} is needed to run the timer")
        needed += [("parasitics", arguments.parasitics), ("constraints", arguments.sdc), ("technology", arguments.tech)]
        needed += [(f"{run} activity", arguments.activity / f"{run}.saif") for run in RUNS]
    missing = [f"no {what} {path}" for what, path in needed if not path.is_file()]
    if missing:
        fail(", ".join(missing))
    arguments.out.mkdir(parents=True, exist_ok=True)

    if not arguments.reports:
        measure(arguments)
    measured = time.monotonic()

    # Groups of every instance
    netlist, inputs, _ = read_netlist(arguments.netlist)
    if not netlist:
        fail(f"no instances read from {arguments.netlist}")
    steps = read_repairs(arguments.repairs)
    causes = classify(netlist, inputs, steps)
    kinds = read_cells(arguments.cells)
    placed = read_def_names(arguments.layout)

    reports = {run: read_report(arguments.out / f"{run}.power.rpt") for run in RUNS}
    all_sums = {}
    errors = []
    for run in RUNS:
        rows = read_instances(arguments.out / f"{run}.instances.tsv")
        absent = sorted(placed - rows.keys())
        extra = sorted(rows.keys() - placed)
        if absent or extra:
            fail(f"{run} instance power covers {len(rows)} instances, the layout has {len(placed)} "
                 f"({len(absent)} without power, such as {absent[:3]}; {len(extra)} not placed, such as {extra[:3]})")
        groups = {}
        thresholds = {}
        unknown = []
        for name, (cell, _) in rows.items():
            try:
                groups[name] = group_of(name, cell, netlist, causes, steps, kinds)
                thresholds[name] = "" if groups[name] == "macros" else threshold_of(cell)
            except LookupError as error:
                unknown.append(str(error))
        if unknown:
            fail(f"{len(unknown)} instances cannot be classified: " + "; ".join(unknown[:5]))
        all_sums[run] = tally(rows, groups, thresholds)
        cells, expected, disagreements = agree(run, all_sums[run], reports[run], arguments.tolerance)
        errors += disagreements
        all_sums[run + " totals"] = (cells, expected)

    # Tables
    title = f"Power by group of {arguments.run or arguments.layout}"
    lines = [title, ""]
    for run in RUNS:
        cells, expected = all_sums[run + " totals"]
        lines += power_table(run, all_sums[run], cells, expected, read_share(arguments.out / f"{run}.annotation.rpt"))
        lines.append("")
    lines += leakage_table(all_sums, reports)
    lines.append("")
    lines.append(f"Timer {measured - start:.0f} s, grouping {time.monotonic() - measured:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.text:
        arguments.text.write_text(text)
    if arguments.tsv:
        arguments.tsv.write_text("\n".join(tsv_rows(all_sums)) + "\n")
    if errors:
        fail("totals disagree with report_power: " + "; ".join(errors))


if __name__ == "__main__":
    main()
