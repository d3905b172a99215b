#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed block against open sign-off items
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_pending(path, design):
    """Keys of the pending list that name this design, without their reason."""
    keys = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].startswith(design + ":"):
            keys.add(fields[0])
    return keys


def read_wiring(path):
    text = Path(path).read_text()
    counts = {}
    for name, pattern in (("unrouted", r"^unrouted nets (\d+)$"),
                          ("violations", r"^router violations (\d+)$")):
        found = re.search(pattern, text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path}: no line '{pattern}'")
        counts[name] = int(found.group(1))
    counts["nets"] = re.findall(r"^unrouted (\S+)$", text, re.MULTILINE)
    return counts


def read_timing(path):
    text = Path(path).read_text()
    slacks = {}
    for side in ("max", "min"):
        found = re.search(rf"^worst slack {side} (-?[\d.]+)$", text, re.MULTILINE)
        if not found:
            raise ValueError(f"{path}: no worst {side} slack")
        slacks[side] = float(found.group(1))
    return slacks


def read_electrical(path):
    # Violators listed under the max slew, capacitance and fanout headings
    text = Path(path).read_text()
    pins = []
    heading = None
    for line in text.splitlines():
        if re.match(r"^max (slew|capacitance|fanout)$", line):
            heading = line.split()[1]
        elif heading and line.endswith("(VIOLATED)"):
            pins.append(f"{line.split()[0]} ({heading})")
        elif heading and line and not line.startswith(("Pin", "-", " ")) and "VIOLATED" not in line:
            heading = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="Fail on routing or slack misses that are not pending.")
    parser.add_argument("--wiring", required=True, help="unrouted nets and router violations")
    parser.add_argument("--timing", required=True, help="worst setup and hold slack")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending, args.design)
        wiring = read_wiring(args.wiring)
        slacks = read_timing(args.timing)
        electrical = read_electrical(args.timing)
    except (OSError, ValueError) as error:
        print(f"check_route: cannot run: {error}")
        return 1

    failures = []
    routing_open = f"{args.design}:routing" in pending
    slack_open = f"{args.design}:slack" in pending
    electrical_open = f"{args.design}:electrical" in pending

    if wiring["unrouted"] > 0 and not routing_open:
        names = ", ".join(wiring["nets"][:5])
        failures.append(f"{wiring['unrouted']} unrouted nets ({names})")
    if wiring["violations"] > 0 and not routing_open:
        failures.append(f"{wiring['violations']} router violations")
    for side, check in (("max", "setup"), ("min", "hold")):
        if slacks[side] < 0 and not slack_open:
            failures.append(f"{check} slack {slacks[side]:+.1f} ps")
    if electrical and not electrical_open:
        failures.append(f"{len(electrical)} electrical violators ({', '.join(electrical[:3])})")

    print(f"check_route: {wiring['unrouted']} unrouted nets, {wiring['violations']} router violations, "
          f"setup {slacks['max']:+.1f} ps, hold {slacks['min']:+.1f} ps, "
          f"{len(electrical)} slew, capacitance or fanout violators")
    for failure in failures:
        print(f"check_route: FAIL {failure}, not in {args.pending}")
    if not failures:
        print("check_route: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
