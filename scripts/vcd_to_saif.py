#!/usr/bin/env python3
# ============================================================================
# vcd_to_saif.py : pin activity of a flat netlist from its net dump
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_count import instances  # noqa: E402


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

def read_dump(path, scope, start, end):
    """Time high, time low and toggles of each bit in the scope, over [start, end]."""
    if not path.is_file():
        sys.exit(f"vcd_to_saif: no dump {path}")
    codes = defaultdict(list)
    depth = []
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth.append(words[2])
            elif words[0] == "$upscope":
                depth.pop()
            elif words[0] == "$var" and depth == scope:
                width, code, name = int(words[2]), words[3], words[4]
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    low = int(words[5].strip("[]").split(":")[-1])
                if width == 1:
                    codes[code].append([name])
                else:
                    codes[code].append([f"{name}[{low + bit}]" for bit in range(width)])
            elif words[0] == "$enddefinitions":
                break
        if not codes:
            sys.exit(f"vcd_to_saif: no signal under scope {'.'.join(scope)} in {path}")

        # state per code: value string, time of the last change, high time per bit, toggles per bit
        state = {}
        for code, names in codes.items():
            width = len(names[0])
            state[code] = ["x" * width, start, [0] * width, [0] * width, [0] * width]
        now = start

        def change(code, value):
            entry = state.get(code)
            if entry is None:
                return
            old, since, high, low, toggles = entry
            width = len(old)
            value = value.rjust(width, "0" if value[0] in "01" else value[0])[-width:]
            elapsed = max(0, min(now, end) - max(since, start))
            for bit in range(width):
                previous = old[width - 1 - bit]
                if previous == "1":
                    high[bit] += elapsed
                elif previous == "0":
                    low[bit] += elapsed
                if now > start and now <= end and previous in "01" and value[width - 1 - bit] in "01" \
                        and previous != value[width - 1 - bit]:
                    toggles[bit] += 1
            entry[0] = value
            entry[1] = now

        for line in stream:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now > end:
                    break
            elif head in "01xzXZ":
                change(line[1:].strip(), head.lower())
            elif head in "bB":
                value, code = line[1:].split()
                change(code, value.lower())

    now = end
    for code in state:
        change(code, state[code][0])
    activity = {}
    for code, names in codes.items():
        _, _, high, low, toggles = state[code]
        for group in names:
            for bit, name in enumerate(group):
                activity[name] = (low[bit], high[bit], toggles[bit])
    return activity


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------

def saif_name(name):
    """A netlist name as the timer finds it in a SAIF file, with its brackets escaped."""
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"([\[\]])", r"\\\1", name)


def bits(pins):
    """Pin and net of each bit, with a concatenation split MSB first."""
    for pin, net in pins.items():
        if net.startswith("{"):
            parts = [part.strip() for part in net.strip("{}").split(",")]
            for index, part in enumerate(parts):
                yield f"{pin}[{len(parts) - 1 - index}]", part
        else:
            yield pin, net


def write_saif(path, netlist, activity, scope, duration):
    missing = 0
    annotated = 0
    lines = []
    for cell, instance, pins in instances(netlist):
        entries = []
        for pin, net in bits(pins):
            net = net[1:] if net.startswith("\\") else net
            if net in ("", "1'b0", "1'b1", "1'h0", "1'h1"):
                continue
            if net not in activity:
                missing += 1
                continue
            low, high, toggles = activity[net]
            entries.append(f"   ({pin} (T0 {low}) (T1 {high}) (TX {duration - low - high}) (TC {toggles}) (IG 0))")
            annotated += 1
        if entries:
            lines.append(f"  (INSTANCE {saif_name(instance)}\n   (NET\n" + "\n".join(entries) + "\n   )\n  )")
    ports = [f"   ({saif_name(name)} (T0 {low}) (T1 {high}) (TX {duration - low - high}) (TC {toggles}) (IG 0))"
             for name, (low, high, toggles) in activity.items()]
    with path.open("w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        stream.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for level, name in enumerate(scope):
            stream.write(" " * level + f"(INSTANCE {name}\n")
        stream.write("  (NET\n" + "\n".join(ports) + "\n  )\n")
        stream.write("\n".join(lines) + "\n")
        stream.write(")" * len(scope) + "\n)\n")
    return annotated, missing


def main():
    parser = argparse.ArgumentParser(description="Pin activity of a flat netlist from its net dump.")
    parser.add_argument("dump", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--scope", required=True, help="scope of the netlist's top in the dump, dot separated")
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    parser.add_argument("--saif", type=Path, required=True)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        sys.exit(f"vcd_to_saif: no netlist {arguments.netlist}")
    if arguments.to_ps <= arguments.from_ps:
        sys.exit("vcd_to_saif: the window is empty")
    scope = arguments.scope.split(".")
    activity = read_dump(arguments.dump, scope, arguments.from_ps, arguments.to_ps)
    duration = arguments.to_ps - arguments.from_ps
    annotated, missing = write_saif(arguments.saif, arguments.netlist, activity, scope, duration)
    print(f"vcd_to_saif: {len(activity)} signals, {annotated} pins written, {missing} pins on nets not dumped")
    if missing:
        sys.exit(f"vcd_to_saif: {missing} pins are on nets that the dump lacks")


if __name__ == "__main__":
    main()
