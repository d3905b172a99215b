#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle against full-load standard-cell power
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from vcd_to_saif import read_dump, write_saif  # noqa: E402

SCOPE = "own_power_harness.tb.dut"

# The bench writes no files, so this harness around it dumps the nets of the
# netlist's top. Only the top's nets are dumped: each pin takes the activity
# of its net later, which keeps the dump a hundred times smaller than one
# of every cell's insides.
HARNESS = """\
`timescale 1ns/1ps
module own_power_harness;
  maa_tb tb ();
  real   from_ns       = -1.0;
  real   to_ns         = 1.0e9;
  int    settle_cycles = 1000;
  int    window_cycles = 3000;
  string dump_path     = "activity.vcd";

  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    void'($value$plusargs("power_settle_cycles=%d", settle_cycles));
    void'($value$plusargs("power_window_cycles=%d", window_cycles));
    void'($value$plusargs("power_vcd=%s", dump_path));
    if (from_ns >= 0.0) begin
      #(from_ns);
      $dumpfile(dump_path);
      $dumpvars(1, tb.dut);
      $display("POWER window from %0t", $realtime);
      #(to_ns - from_ns);
    end else begin
      wait (tb.rst_n === 1'b1);
      repeat (settle_cycles) @(posedge tb.clk);
      $dumpfile(dump_path);
      $dumpvars(1, tb.dut);
      $display("POWER window from %0t", $realtime);
      repeat (window_cycles) @(posedge tb.clk);
    end
    $display("POWER window to %0t", $realtime);
    $dumpflush;
    $finish;
  end
endmodule
"""


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def simulate(arguments, run, plusargs):
    dump = arguments.out / f"{run}.vcd"
    log = arguments.out / f"{run}.sim.log"
    dump.unlink(missing_ok=True)
    command = shlex.split(arguments.simulator) + arguments.sources + [
        str(arguments.netlist), str(arguments.out / "harness.sv"), "--top", "own_power_harness",
        f"+test={run}", f"+period_ns={arguments.period_ns}", f"+power_vcd={dump}"] + plusargs
    (arguments.out / f"{run}.sim.cmd").write_text(shlex.join(command) + "\n")
    with log.open("w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if not dump.is_file():
        sys.exit(f"idle_power: the {run} run wrote no dump (exit {status}), see {log}")
    return dump, text


def figure(text, name, log):
    match = re.search(rf"^FIGURE {name} (\d+)", text, re.M)
    if not match:
        sys.exit(f"idle_power: no FIGURE {name} in {log}")
    return int(match.group(1))


def window(text, log):
    found = re.findall(r"^POWER window (from|to) (\d+)", text, re.M)
    bounds = dict(found)
    if "from" not in bounds or "to" not in bounds:
        sys.exit(f"idle_power: the harness did not close its window, see {log}")
    return int(bounds["from"]), int(bounds["to"])


def standard_cell_mw(report):
    """Sequential, combinational and clock power of a report, in mW."""
    if not report.is_file():
        sys.exit(f"idle_power: no power report {report}")
    groups = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4]) * 1e3
    if "Total" not in groups:
        sys.exit(f"idle_power: no totals in {report}")
    return groups["Sequential"] + groups["Combinational"] + groups["Clock"], groups


def annotated_share(report):
    text = report.read_text()
    counts = {key: int(value) for key, value in re.findall(r"^(saif|unannotated)\s+(\d+)", text, re.M)}
    total = counts.get("saif", 0) + counts.get("unannotated", 0)
    return counts.get("saif", 0) / total if total else 0.0


# ----------------------------------------------------------------------------
# Analysis and verdict
# ----------------------------------------------------------------------------

def record_activity(arguments):
    (arguments.out / "activity.tsv").write_text(f"period_ns\t{arguments.period_ns}\n")

    # Workload: a window of sustained traffic, 1000 cycles after reset
    dump, text = simulate(arguments, "workload", [])
    start, end = window(text, arguments.out / "workload.sim.log")
    activity = read_dump(dump, SCOPE.split("."), start, end)
    write_saif(arguments.out / "workload.saif", arguments.netlist, activity, SCOPE.split("."), end - start)
    print(f"idle_power: workload window {start / 1e3:.0f} to {end / 1e3:.0f} ns")

    # Idle: the run's own idle window, and the run must pass
    dump, text = simulate(arguments, "idle", ["+power_from_ns=0"])
    log = arguments.out / "idle.sim.log"
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL|\$error|ERROR", text):
        sys.exit(f"idle_power: the idle run failed on the netlist, see {log}")
    start, end = figure(text, "idle_start_ns", log) * 1000, figure(text, "idle_end_ns", log) * 1000
    activity = read_dump(dump, SCOPE.split("."), start, end)
    write_saif(arguments.out / "idle.saif", arguments.netlist, activity, SCOPE.split("."), end - start)
    print(f"idle_power: idle window {start / 1e3:.0f} to {end / 1e3:.0f} ns")


def analyse(arguments):
    inputs = [arguments.netlist, arguments.layout, arguments.sdc, arguments.tech]
    if None in inputs or not arguments.simulator or not arguments.timer or not arguments.parasitics \
            or not arguments.period_ns:
        sys.exit("idle_power: --simulator, --sources, --netlist, --def, --sdc, --tech, --timer, --parasitics "
                 "and --period-ns are needed to analyse")
    if arguments.parasitics != "placement":
        inputs.append(Path(arguments.parasitics))
    for path in inputs + [Path(source) for source in arguments.sources]:
        if not path.exists():
            sys.exit(f"idle_power: no input {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "harness.sv").write_text(HARNESS)

    if not arguments.activity:
        record_activity(arguments)
    for run in ("workload", "idle"):
        if not (arguments.out / f"{run}.saif").is_file():
            sys.exit(f"idle_power: no {run} activity in {arguments.out}")

    # Power, one session a run, side by side
    script = Path(__file__).resolve().parent / "idle_power.tcl"
    sessions = []
    for run in ("workload", "idle"):
        environment = dict(os.environ, OWN_TECH=str(arguments.tech), OWN_DEF=str(arguments.layout),
                           OWN_SDC=str(arguments.sdc), OWN_PARASITICS=arguments.parasitics, OWN_RUN=run,
                           OWN_ACTIVITY=str(arguments.out / f"{run}.saif"), OWN_SCOPE=SCOPE.replace(".", "/"),
                           OWN_OUT=str(arguments.out))
        stream = (arguments.out / f"{run}.power.log").open("w")
        sessions.append((run, stream, subprocess.Popen(shlex.split(arguments.timer) + [str(script)], env=environment,
                                                       stdout=stream, stderr=subprocess.STDOUT)))
    for run, stream, session in sessions:
        status = session.wait()
        stream.close()
        if status != 0:
            sys.exit(f"idle_power: power analysis of {run} failed (exit {status}), "
                     f"see {arguments.out / f'{run}.power.log'}")


def judge(arguments):
    figures = {}
    for run in ("workload", "idle"):
        share = annotated_share(arguments.out / f"{run}.annotation.rpt")
        if share < 0.95:
            sys.exit(f"idle_power: only {100 * share:.1f}% of the pins have {run} activity")
        figures[run], groups = standard_cell_mw(arguments.out / f"{run}.power.rpt")
        print(f"{run:<9} standard cells {figures[run]:8.3f} mW (sequential {groups['Sequential']:.3f}, "
              f"combinational {groups['Combinational']:.3f}, clock {groups['Clock']:.3f}), "
              f"macros {groups['Macro']:.3f} mW, pins annotated {100 * share:.1f}%")
    if figures["workload"] <= 0.0:
        sys.exit("idle_power: no workload power")

    ratio = figures["idle"] / figures["workload"]
    passed = ratio <= arguments.limit
    verdict = "pass" if passed else "FAIL"
    note = ", placement estimate" if arguments.parasitics == "placement" else ""
    record = arguments.out / "activity.tsv"
    if record.is_file():
        note += ", activity at " + record.read_text().split()[1] + " ns"
    print(f"idle_power_pct {100 * ratio:.1f}% of full load, limit {100 * arguments.limit:.0f}%{note}: {verdict}")
    if arguments.row:
        arguments.row.write_text(f"idle_power_pct\t{100 * ratio:.1f}%{note}\t<= {100 * arguments.limit:.0f}%\t"
                                 f"{verdict}\t{arguments.run}\n")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power.")
    parser.add_argument("--simulator", help="simulator command, sources and options follow")
    parser.add_argument("--sources", nargs="+", default=[], help="cell models, macro models and bench")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--def", dest="layout", type=Path)
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--tech", type=Path)
    parser.add_argument("--timer", help="OpenROAD command line that runs a Tcl script")
    parser.add_argument("--parasitics", help="SPEF file, or 'placement' for estimates")
    parser.add_argument("--period-ns", help="core period of the simulated activity")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reports", action="store_true", help="judge the power reports already in --out")
    parser.add_argument("--activity", action="store_true", help="take the activity files already in --out")
    parser.add_argument("--row", type=Path)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    if not arguments.reports:
        analyse(arguments)
    judge(arguments)


if __name__ == "__main__":
    main()
