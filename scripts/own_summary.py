#!/usr/bin/env python3
# ============================================================================
# own_summary.py : table of the own checks' results
# ============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Table of the own checks' results.")
    parser.add_argument("--rows", type=Path, required=True, help="folder of NAME.row files")
    parser.add_argument("--expect", nargs="+", required=True, help="NAME=KEY of every check that must report")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    table = [("check", "figure", "limit", "verdict", "run")]
    failed = 0
    unjudged = 0
    for entry in arguments.expect:
        name, _, key = entry.partition("=")
        row = arguments.rows / f"{name}.row"
        if row.is_file() and row.read_text().strip():
            fields = row.read_text().strip().split("\t")
            fields += [""] * (5 - len(fields))
        else:
            fields = [key, "no figure", "", "FAIL", f"did not run to its end, see {name}.log"]
        if fields[3] == "n/a":
            unjudged += 1
        elif fields[3] != "pass":
            failed += 1
        table.append(tuple(fields[:5]))

    widths = [max(len(row[column]) for row in table) for column in range(5)]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"\nown checks: {len(table) - 1 - failed - unjudged} passed, {failed} failed, {unjudged} without a limit")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
