#!/usr/bin/env python3
# ============================================================================
# clock_checks.py : port-register skew and clock-tree slew by corner
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]


# ----------------------------------------------------------------------------
# Limits from the constraints
# ----------------------------------------------------------------------------

def clock_periods(sdc):
    """Period of each clock an SDC creates, in ps, with its Tcl variables resolved."""
    text = sdc.read_text()
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))
    periods = {}
    for name, value in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", text):
        value = variables.get(value.lstrip("$"), value)
        periods[name] = float(value)
    return periods


def clock_path_limit(sdc):
    """Slew limit that the SDC sets on clock paths, in ps, or None."""
    text = sdc.read_text()
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))
    limits = []
    for line in text.splitlines():
        line = line.split("#")[0]
        if "set_max_transition" in line and "-clock_path" in line:
            words = [variables.get(word[1:], word) if word.startswith("$") else word for word in line.split()[1:]]
            numbers = [word for word in words if re.fullmatch(r"[\d.]+", word)]
            if not numbers:
                sys.exit(f"clock_checks: no value in '{line.strip()}' of {sdc}")
            limits.append(float(numbers[0]))
    return min(limits) if limits else None


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(arguments, mode, sdc, corner):
    table = arguments.out / f"{mode}_{corner}.tsv"
    log = arguments.out / f"{mode}_{corner}.log"
    environment = dict(os.environ, OWN_TECH=str(arguments.tech), OWN_DEF=str(arguments.layout),
                       OWN_TOP=arguments.top, OWN_SDC=str(sdc), OWN_PARASITICS=arguments.parasitics,
                       OWN_CORNER=corner,
                       OWN_EXCLUDE=" ".join(arguments.exclude), OWN_OUT=str(table))
    table.unlink(missing_ok=True)
    script = Path(__file__).resolve().parent / "clock_checks.tcl"
    with log.open("w") as stream:
        status = subprocess.run(shlex.split(arguments.timer) + [str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.is_file():
        return mode, corner, None, f"the {mode} session at {corner} failed (exit {status}), see {log}"
    return mode, corner, table, None


KINDS = ["buffer", "gate", "register", "macro"]


def read_table(table):
    registers = defaultdict(list)
    slews = []
    unread = []
    for line in table.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "register":
            registers[words[1]].append((words[2], float(words[3]), words[4] == "1"))
        elif words[0] == "slew" and words[3] in ("", "INF"):
            unread.append(words[2])
        elif words[0] == "slew":
            slews.append((words[1], words[2], float(words[3]), words[5], words[6]))
    return registers, slews, unread


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Port-register skew and clock-tree slew by corner.")
    parser.add_argument("--timer", required=True, help="OpenROAD command line that runs a Tcl script")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="layout, or a netlist (.v)")
    parser.add_argument("--top", default="lamphuna_maa", help="top module of a netlist")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True,
                        help="each mode and its SDC, the functional one first")
    parser.add_argument("--tech", type=Path, required=True)
    parser.add_argument("--parasitics", required=True, help="SPEF file, 'placement' for estimates or 'none'")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--exclude", nargs="*", default=[], help="ports without a port budget")
    parser.add_argument("--skew-pct", type=float, default=5.0)
    parser.add_argument("--skew-ps", type=float, default=30.0)
    parser.add_argument("--sessions", type=int, default=2, help="sessions side by side")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--row-skew", type=Path)
    parser.add_argument("--row-slew", type=Path)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    modes = [(name, Path(sdc)) for name, sdc in arguments.mode]
    for path in [arguments.layout, arguments.tech] + [sdc for _, sdc in modes]:
        if not path.is_file():
            sys.exit(f"clock_checks: no input {path}")
    if arguments.parasitics not in ("placement", "none") and not Path(arguments.parasitics).is_file():
        sys.exit(f"clock_checks: no parasitics {arguments.parasitics}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    jobs = [(mode, sdc, corner) for mode, sdc in modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        results = list(pool.map(lambda job: run_session(arguments, *job), jobs))
    errors = [error for *_, error in results if error]
    for error in errors:
        print(f"clock_checks: {error}")
    if errors:
        sys.exit(1)

    # Port registers against the mean arrival, functional mode
    functional, functional_sdc = modes[0]
    periods = clock_periods(functional_sdc)
    skew_failed = []
    worst_skew = 0.0
    print(f"{'corner':<8} {'clock':<9} {'registers':>9} {'mean ps':>8} {'port regs':>9} "
          f"{'insertion ps':>13} {'skew ps':>15} {'limit ps':>8}")
    for mode, corner, table, _ in results:
        if mode != functional:
            continue
        registers, _, _ = read_table(table)
        if not registers:
            sys.exit(f"clock_checks: no register arrivals in {table}")
        for clock, entries in sorted(registers.items()):
            mean = sum(arrival for _, arrival, _ in entries) / len(entries)
            on_port = [(name, arrival) for name, arrival, port in entries if port]
            if clock not in periods:
                sys.exit(f"clock_checks: no period for clock {clock} in {functional_sdc}")
            limit = min(arguments.skew_pct / 100.0 * periods[clock], arguments.skew_ps)
            if not on_port:
                print(f"{corner:<8} {clock:<9} {len(entries):9d} {mean:8.1f} {0:9d}")
                continue
            arrivals = [arrival for _, arrival in on_port]
            low, high = min(arrivals) - mean, max(arrivals) - mean
            print(f"{corner:<8} {clock:<9} {len(entries):9d} {mean:8.1f} {len(on_port):9d} "
                  f"{min(arrivals):6.1f} {max(arrivals):6.1f} {low:+7.1f} {high:+7.1f} {limit:8.1f}")
            worst_skew = max(worst_skew, abs(low), abs(high))
            outside = [(name, arrival - mean) for name, arrival in on_port if abs(arrival - mean) > limit]
            if outside:
                name, skew = max(outside, key=lambda entry: abs(entry[1]))
                skew_failed.append(f"{len(outside)} port registers of {clock} at {corner} are over {limit:.1f} ps "
                                   f"from the mean, worst {name} at {skew:+.1f} ps")
                with (arguments.out / f"outside_{clock}_{corner}.txt").open("w") as stream:
                    stream.writelines(f"{name}\t{skew:+.1f}\n" for name, skew in outside)

    # Clock-tree slews, every mode and corner
    limits = {mode: clock_path_limit(sdc) for mode, sdc in modes}
    slew_failed = [f"{sdc} sets no set_max_transition -clock_path" for mode, sdc in modes if limits[mode] is None]
    worst_slew = 0.0
    print(f"\n{'mode':<7} {'corner':<8} {'pins':>7} " + " ".join(f"{kind + ' ps':>11}" for kind in KINDS)
          + f" {'limit ps':>9}  worst pin")
    for mode, corner, table, _ in results:
        _, slews, unread = read_table(table)
        if not slews:
            sys.exit(f"clock_checks: no clock-tree pins in {table}")
        if unread:
            slew_failed.append(f"{len(unread)} clock-tree pins without a slew in {mode} at {corner}, "
                               f"such as {unread[0]}")
        clock, pin, slew, cell, _ = max(slews, key=lambda entry: entry[2])
        worst_slew = max(worst_slew, slew)
        by_kind = []
        for kind in KINDS:
            values = [entry[2] for entry in slews if entry[4] == kind]
            by_kind.append(f"{max(values):11.1f}" if values else f"{'-':>11}")
        limit = limits[mode]
        shown = f"{limit:9.1f}" if limit is not None else "     none"
        print(f"{mode:<7} {corner:<8} {len(slews):7d} " + " ".join(by_kind) + f" {shown}  {pin} ({cell}, {clock})")
        if limit is not None:
            over = [entry for entry in slews if entry[2] > limit]
            if over:
                slew_failed.append(f"{len(over)} clock-tree pins over {limit:.1f} ps in {mode} at {corner}, "
                                   f"worst {pin} at {slew:.1f} ps")
                with (arguments.out / f"slew_over_{mode}_{corner}.txt").open("w") as stream:
                    stream.writelines(f"{pin}\t{slew:.1f}\t{cell}\t{kind}\t{clock}\n"
                                      for clock, pin, slew, cell, kind in over)

    for reason in skew_failed + slew_failed:
        print(f"clock_checks: {reason}")
    skew_verdict = "FAIL" if skew_failed else "pass"
    slew_verdict = "FAIL" if slew_failed else "pass"
    judged = [limit for limit in limits.values() if limit is not None]
    print(f"clock_checks: port-register skew {worst_skew:.1f} ps: {skew_verdict}")
    print(f"clock_checks: clock-tree slew {worst_slew:.1f} ps: {slew_verdict}")
    if arguments.row_skew:
        arguments.row_skew.write_text(f"port_register_skew_ps\t{worst_skew:.1f} ps\t"
                                      f"<= min({arguments.skew_pct:.0f}% period, {arguments.skew_ps:.0f} ps)\t"
                                      f"{skew_verdict}\t{arguments.run}\n")
    if arguments.row_slew:
        limit_text = f"<= {min(judged):.0f} ps" if judged else "no -clock_path limit in an SDC"
        arguments.row_slew.write_text(f"clock_tree_slew_ps\t{worst_slew:.1f} ps\t{limit_text}\t{slew_verdict}\t"
                                      f"{arguments.run}\n")
    sys.exit(1 if skew_failed or slew_failed else 0)


if __name__ == "__main__":
    main()
