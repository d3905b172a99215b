#!/usr/bin/env python3
# ============================================================================
# route_drift.py : stage setup slack against sign-off
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path


def stage_slack(report):
    """Worst setup slack of a stage report, in ps."""
    if not report.is_file():
        sys.exit(f"route_drift: no stage report {report}")
    match = re.search(r"^worst slack max (-?[\d.]+)", report.read_text(), re.M)
    if not match:
        sys.exit(f"route_drift: no setup slack in {report}")
    return float(match.group(1))


def signoff_slack(reports):
    """Worst setup slack of the first sign-off report that has one, in ps."""
    for report in reports:
        if not report.is_file():
            continue
        data = json.loads(report.read_text())
        figures = data.get("figures", {})
        if "setup_slack_ns" in figures:
            per_mode = {key[len("setup_slack_"):-3]: 1e3 * value for key, value in figures.items()
                        if key.startswith("setup_slack_") and key != "setup_slack_ns"}
            return report, 1e3 * figures["setup_slack_ns"], per_mode
    sys.exit("route_drift: no sign-off report with a setup slack among " + " ".join(str(r) for r in reports))


def main():
    parser = argparse.ArgumentParser(description="Stage setup slack against sign-off.")
    parser.add_argument("--stages", nargs="+", required=True, help="NAME=REPORT for each stage, in flow order")
    parser.add_argument("--signoff", type=Path, nargs="+", required=True, help="report.json files, first wins")
    parser.add_argument("--routed", type=Path, help="routed stage report, a second reference for the margins")
    parser.add_argument("--judged", default="global route", help="stage held to the limit")
    parser.add_argument("--limit-ps", type=float, default=25.0)
    parser.add_argument("--step-ps", type=float, default=5.0, help="margins are rounded up to this step")
    parser.add_argument("--rst", type=Path, help="margin table to write")
    parser.add_argument("--row", type=Path)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    stages = []
    for entry in arguments.stages:
        name, _, report = entry.partition("=")
        stages.append((name.replace("_", " "), Path(report), stage_slack(Path(report))))
    report, final, per_mode = signoff_slack(arguments.signoff)
    routed = stage_slack(arguments.routed) if arguments.routed else None

    print(f"sign-off setup WNS {final:+.1f} ps from {report}")
    for name, value in sorted(per_mode.items()):
        print(f"  {name:<20} {value:+.1f} ps")
    if routed is not None:
        print(f"routed setup WNS {routed:+.1f} ps from {arguments.routed}")

    # A margin covers the larger of the drifts to sign-off and to the routed
    # figure, rounded up to the step.
    print(f"\n{'stage':<14} {'WNS ps':>8} {'drift ps':>9} {'to routed':>10} {'margin ps':>10}")
    rows = []
    for name, _, slack in stages:
        drift = slack - final
        to_routed = slack - routed if routed is not None else float("nan")
        worst = drift if routed is None else max(drift, to_routed)
        margin = max(0.0, math.ceil(worst / arguments.step_ps) * arguments.step_ps)
        rows.append((name, slack, drift, to_routed, margin))
        print(f"{name:<14} {slack:+8.1f} {drift:+9.1f} {to_routed:+10.1f} {margin:10.0f}")

    if arguments.rst:
        border = "=============  ========  ==========  ===========  ==========="
        lines = [border, "Stage          WNS (ps)  Drift (ps)  Routed (ps)  Margin (ps)", border]
        for name, slack, drift, to_routed, margin in rows:
            lines.append(f"{name.capitalize():<13}  {slack:+8.1f}  {drift:+10.1f}  {to_routed:+11.1f}  {margin:11.0f}")
        if routed is not None:
            lines.append(f"{'Routed':<13}  {routed:+8.1f}  {routed - final:+10.1f}  {'':>11}  {'':>11}")
        lines.append(f"{'Sign-off':<13}  {final:+8.1f}  {'':>10}  {'':>11}  {'':>11}")
        lines.append(border)
        arguments.rst.write_text("\n".join(lines) + "\n")

    judged = [row for row in rows if row[0] == arguments.judged]
    if not judged:
        sys.exit(f"route_drift: no stage named {arguments.judged}")
    gap = abs(judged[0][2])
    passed = gap <= arguments.limit_ps
    verdict = "pass" if passed else "FAIL"
    print(f"\nroute_drift: {arguments.judged} WNS is {gap:.1f} ps from sign-off, limit {arguments.limit_ps:.0f} ps: "
          f"{verdict}")
    if arguments.row:
        arguments.row.write_text(f"route_wns_drift_ps\t{gap:.1f} ps\t<= {arguments.limit_ps:.0f} ps\t{verdict}\t"
                                 f"{arguments.run}\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
