#!/usr/bin/env python3
# ============================================================================
# endpoint_table.py : failing setup endpoints by unit and cause
# ============================================================================

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

CAUSES = ("port", "macro arc", "clock arrival", "wire length", "logic depth")
BINS = (-60, -40, -20, -10, -5, 0, 5, 10, 20, 40, 60)


def read_table(path):
    if not path.is_file():
        sys.exit(f"endpoint_table: no table {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    needed = {"end", "start", "slack", "skew", "logic", "buffer", "wire", "gates", "distance"}
    if rows and not needed <= set(rows[0]):
        sys.exit(f"endpoint_table: {path} lacks the columns {sorted(needed - set(rows[0]))}")
    for row in rows:
        for key in ("slack", "skew", "logic", "buffer", "wire", "distance", "launch", "setup"):
            try:
                row[key] = float(row[key])
            except (KeyError, ValueError):
                sys.exit(f"endpoint_table: unreadable {key} in {path}: {row.get(key)!r}")
        row["gates"] = int(row["gates"])
    return rows


def unit(name):
    """The unit of a cell or port name: bank units keep their bank."""
    name = name.replace("\\", "")
    match = re.match(r"banks\[(\d+)\]\.(\w+)", name)
    if match:
        return f"bank {match.group(1)} {match.group(2)}"
    if "/" not in name and "." not in name:
        return "ports"
    return re.split(r"[.\[/]", name)[0]


# The deficit of a path is put down to one cause, taken in this order: a
# port or macro at either end, a capture clock more than the skew bound
# ahead of the launch, wire and repeaters over a quarter of the path, and
# else the logic itself.
def cause(row, skew_bound):
    ends = (row["start"], row["end"])
    if any("/" not in name for name in ends):
        return "port"
    if any(".macro/" in name.replace("\\", "") for name in ends):
        return "macro arc"
    if row["skew"] < -skew_bound:
        return "clock arrival"
    path = row["logic"] + row["buffer"] + row["wire"]
    if path > 0 and (row["buffer"] + row["wire"]) / path > 0.25:
        return "wire length"
    return "logic depth"


def histogram(rows):
    counts = [0] * (len(BINS) + 1)
    for row in rows:
        index = sum(1 for edge in BINS if row["slack"] >= edge)
        counts[index] += 1
    labels = [f"< {BINS[0]}"] + [f"{low} to {high}" for low, high in zip(BINS, BINS[1:])] + [f">= {BINS[-1]}"]
    return list(zip(labels, counts))


def main():
    parser = argparse.ArgumentParser(description="Failing setup endpoints by unit and cause.")
    parser.add_argument("--table", action="append", required=True, help="LABEL=TSV, the first one judged")
    parser.add_argument("--short-of", type=float, default=5.0, help="slack that an end needs, in ps")
    parser.add_argument("--skew-bound", type=float, default=20.0, help="clock arrival that counts, in ps")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    tables = []
    for item in arguments.table:
        label, _, path = item.partition("=")
        tables.append((label, read_table(Path(path))))
    label, rows = tables[0]

    failing = [row for row in rows if row["slack"] < arguments.short_of]
    print(f"endpoint_table: {arguments.run}, {label}, {len(failing)} ends under +{arguments.short_of:g} ps, "
          f"{sum(1 for row in rows if row['slack'] < 0)} under 0")
    print()

    counts = collections.Counter((unit(row["end"]), cause(row, arguments.skew_bound)) for row in failing)
    units = sorted({key[0] for key in counts})
    width = max([len("unit")] + [len(name) for name in units])
    print(f"{'unit':<{width}}  " + "  ".join(f"{name:>13}" for name in CAUSES) + f"  {'all':>6}")
    for name in units:
        line = [counts[(name, kind)] for kind in CAUSES]
        print(f"{name:<{width}}  " + "  ".join(f"{value:>13}" for value in line) + f"  {sum(line):>6}")
    totals = [sum(counts[(name, kind)] for name in units) for kind in CAUSES]
    print(f"{'all':<{width}}  " + "  ".join(f"{value:>13}" for value in totals) + f"  {sum(totals):>6}")
    print()

    print("slack (ps)    " + "  ".join(f"{other:>8}" for other, _ in tables))
    grids = [histogram(table) for _, table in tables]
    for index, (bin_label, _) in enumerate(grids[0]):
        print(f"{bin_label:<13} " + "  ".join(f"{grid[index][1]:>8}" for grid in grids))
    print(f"{'ends listed':<13} " + "  ".join(f"{len(table):>8}" for _, table in tables))
    print()

    print(f"worst {arguments.worst} ends ({label}): slack, skew, launch, logic, buffer, wire, gates, distance")
    for row in sorted(rows, key=lambda item: item["slack"])[:arguments.worst]:
        print(f"{row['slack']:7.1f} {row['skew']:7.1f} {row['launch']:6.1f} {row['logic']:6.1f} "
              f"{row['buffer']:6.1f} {row['wire']:6.1f} {row['gates']:3d} {row['distance']:6.1f} um  "
              f"{row['start'].replace(chr(92), '')} -> {row['end'].replace(chr(92), '')}  "
              f"[{cause(row, arguments.skew_bound)}]")


if __name__ == "__main__":
    main()
