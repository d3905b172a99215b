#!/usr/bin/env python3
# ============================================================================
# view_compare.py : port timing of the Liberty views against the block
# ============================================================================

import argparse
import sys


def read_probes(path):
    rows = {}
    arrivals = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "mean_arrival":
            arrivals[fields[1]] = float(fields[2])
        elif fields[0] == "port":
            rows[(fields[1], fields[3])] = (fields[2], float(fields[4]))
        else:
            sys.exit(f"view_compare: cannot read {path}: {line.strip()}")
    return rows, arrivals


def main():
    parser = argparse.ArgumentParser(description="Port timing of the Liberty views against the block.")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "BLOCK", "VIEW"), help="corner name and its two probe tables")
    parser.add_argument("--pins", required=True, help="pin map of the abstract")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edges = {}
    for line in [line for line in open(args.pins).read().splitlines() if line and not line.startswith("#")][1:]:
        fields = line.split("\t")
        edges[fields[0]] = fields[3]

    table = {}
    arrivals = {}
    faults = []
    names = []
    for name, block_path, view_path in args.corner:
        names.append(name)
        block, arrivals[name] = read_probes(block_path)
        view, _ = read_probes(view_path)
        if set(block) != set(view):
            faults.append(f"{name}: the probes differ between the block and the view")
        for key in block:
            if key not in view:
                continue
            difference = view[key][1] - block[key][1]
            table.setdefault(key, {})[name] = (view[key][1], block[key][1], difference)
            if abs(difference) > args.tolerance:
                faults.append(f"{name}: {key[0]} {key[1]} is {view[key][1]:.2f} ps in the view and "
                              f"{block[key][1]:.2f} ps in the block")

    with open(args.out, "w") as out:
        out.write("port\tedge\tcheck\t" + "\t".join(f"{name}_view\t{name}_block" for name in names) + "\n")
        for key in table:
            cells = []
            for name in names:
                view_value, block_value, difference = table[key].get(name, (float("nan"),) * 3)
                cells.append(f"{view_value:.1f}\t{block_value:.1f}")
            out.write(f"{key[0]}\t{edges.get(key[0], '?')}\t{key[1]}\t" + "\t".join(cells) + "\n")
        for name in names:
            for clock, value in sorted(arrivals[name].items()):
                out.write(f"# mean arrival {clock} {name} {value:.1f}\n")

    worst = max((abs(cell[2]) for row in table.values() for cell in row.values()), default=float("nan"))
    print(f"view_compare: {len(table)} port checks at {len(names)} corners, largest difference {worst:.2f} ps "
          f"(limit {args.tolerance:g} ps)")
    if faults:
        for fault in faults:
            print(f"view_compare: FAIL {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
