#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift a pattern through every scan chain
# ============================================================================

import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

# Test ports and their level during shift. The resets stay inactive, and
# test_mode opens every clock gate and bypasses the reset synchronizers.
HELD = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "tick_rst_n": 1}
CLOCKS = ["clk", "tick_clk"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def chain_lengths(listing, count):
    if not listing.is_file():
        sys.exit(f"scan_shift: no chain listing {listing}")
    lengths = Counter()
    for line in listing.read_text().splitlines():
        words = line.split("\t")
        if words[0].isdigit():
            lengths[int(words[0])] += 1
    return [lengths[chain] for chain in range(count)]


def chain_members(listing):
    members = {}
    for line in listing.read_text().splitlines():
        words = line.split("\t")
        if words[0].isdigit() and len(words) == 3:
            members[words[2]] = int(words[0])
    return members


# Every flop of the netlist by instance name, escapes taken off as in the
# chain listing, with its cell.
def netlist_flops(text):
    flops = {}
    for cell, name in re.findall(r"^\s*((?:SDF|DFF)\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        flops[name.lstrip("\\")] = cell
    return flops


def top_ports(netlist, top):
    if not netlist.is_file():
        sys.exit(f"scan_shift: no netlist {netlist}")
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"scan_shift: no module {top} in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, width, name))
    names = {name for _, _, name in ports}
    for needed in list(HELD) + CLOCKS + ["scan_in", "scan_out"]:
        if needed not in names:
            sys.exit(f"scan_shift: {top} has no port {needed}")
    return ports


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def bench(top, ports, lengths, margin):
    count = len(lengths)
    cycles = max(lengths) + margin
    lines = ["`timescale 1ns/1ps", "module own_scan_bench;"]
    for direction, width, name in ports:
        kind = "logic" if width == 1 else f"logic [{width - 1}:0]"
        start = "" if direction == "output" else f" = {width}'d{HELD.get(name, 0)}"
        lines.append(f"  {kind} {name}{start};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lengths_text = ", ".join(str(length) for length in lengths)
    lines.append(f"""
  int length [{count}] = '{{{lengths_text}}};
  logic [{count - 1}:0] sent [{cycles}];
  int checked [{count}];
  int wrong [{count}];
  int unknown [{count}];
  int unknown_high [{count}];
  logic [31:0] state [{count}];

  // Each chain gets its own pseudo-random stream. Every flop takes the
  // inverse of its scan input, so a chain of odd length inverts.
  initial begin
    for (int chain = 0; chain < {count}; chain++) begin
      state[chain] = 32'h1F3D_5B79 ^ (32'(chain) * 32'h9E37_79B9);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      unknown_high[chain] = 0;
    end
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      for (int chain = 0; chain < {count}; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #5.0;
      clk = 1'b1;
      tick_clk = 1'b1;
      #1.0;
      for (int chain = 0; chain < {count}; chain++)
        if (length[chain] > 0 && cycle >= length[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (sent[cycle - length[chain] + 1][chain] ^ length[chain][0])
              unknown_high[chain]++;
          end
          else if (scan_out[chain] !== (sent[cycle - length[chain] + 1][chain] ^ length[chain][0]))
            wrong[chain]++;
        end
      #4.0;
      clk = 1'b0;
      tick_clk = 1'b0;
    end
    for (int chain = 0; chain < {count}; chain++)
      $display("SCAN chain %0d length %0d checked %0d wrong %0d unknown %0d high %0d", chain, length[chain],
               checked[chain], wrong[chain], unknown[chain], unknown_high[chain]);
    $finish;
  end
endmodule
""")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--simulator", required=True, help="simulator command, sources and options follow")
    parser.add_argument("--sources", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="lamphuna_maa")
    parser.add_argument("--chains", type=Path, required=True, help="chain listing: chain, position, instance")
    parser.add_argument("--count", type=int, default=17, help="number of chains the netlist must have")
    parser.add_argument("--margin", type=int, default=64, help="bits checked beyond the longest chain")
    parser.add_argument("--keep", nargs="*", default=[], help="patterns of the flops that stay off the chains")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--row", type=Path)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    for source in arguments.sources:
        if not Path(source).exists():
            sys.exit(f"scan_shift: no model {source}")
    lengths = chain_lengths(arguments.chains, arguments.count)
    ports = top_ports(arguments.netlist, arguments.top)
    arguments.out.mkdir(parents=True, exist_ok=True)
    bench_file = arguments.out / "scan_bench.sv"
    bench_file.write_text(bench(arguments.top, ports, lengths, arguments.margin))

    command = shlex.split(arguments.simulator) + arguments.sources + [
        str(arguments.netlist), str(bench_file), "--top", "own_scan_bench"]
    log = arguments.out / "scan.log"
    (arguments.out / "scan.cmd").write_text(shlex.join(command) + "\n")
    with log.open("w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    results = {int(chain): (int(length), int(checked), int(wrong), int(unknown), int(high))
               for chain, length, checked, wrong, unknown, high in
               re.findall(r"^SCAN chain (\d+) length (\d+) checked (\d+) wrong (\d+) unknown (\d+) high (\d+)",
                          log.read_text(), re.M)}
    if status != 0 or len(results) != arguments.count:
        sys.exit(f"scan_shift: the simulation failed (exit {status}), see {log}")

    failed = []
    print(f"{'chain':>5} {'flops':>6} {'checked':>8} {'wrong':>6} {'unknown':>8}")
    for chain in range(arguments.count):
        length, checked, wrong, unknown, high = results[chain]
        print(f"{chain:5d} {length:6d} {checked:8d} {wrong:6d} {unknown:8d}")
        if length == 0:
            failed.append(f"chain {chain} has no flops")
        elif unknown and unknown == high and not wrong:
            # An output unknown exactly where a 1 is due points to a second driver holding it low.
            failed.append(f"chain {chain} reads unknown exactly where a 1 is due, as if a second driver held "
                          f"scan_out[{chain}] low")
        elif wrong or unknown or checked < arguments.margin:
            failed.append(f"chain {chain} gave {wrong} wrong and {unknown} unknown bits")
    for reason in failed:
        print(f"scan_shift: {reason}")

    # Coverage: a flop is in a chain unless a kept pattern names it
    flops = netlist_flops(arguments.netlist.read_text())
    members = chain_members(arguments.chains)
    muxed = [name for name in members if flops.get(name, "").startswith("DFF")]
    kept = [name for name in flops if name not in members
            and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.keep)]
    loose = sorted(name for name in flops if name not in members and name not in kept)
    stale = sorted(name for name in members if name not in flops)
    first_match = [next(p for p in arguments.keep if fnmatch.fnmatchcase(name, p)) for name in kept]
    by_pattern = ", ".join(f"{first_match.count(pattern)} {pattern}" for pattern in arguments.keep)
    print(f"scan_shift: {len(members)} flops in chains, {len(muxed)} of them behind a scan mux, "
          f"{len(kept)} kept off by pattern ({by_pattern or 'none'})")
    uncovered = []
    if loose:
        uncovered.append(f"{len(loose)} flops on no chain, such as {loose[0]}")
    if stale:
        uncovered.append(f"{len(stale)} chain flops not in the netlist, such as {stale[0]}")
    for reason in uncovered:
        print(f"scan_shift: {reason}")
    failed += uncovered

    verdict = "FAIL" if failed else "pass"
    good = arguments.count - len({reason.split()[1] for reason in failed if reason.startswith("chain")})
    print(f"scan_shift: {good} of {arguments.count} chains shift: {verdict}")
    if arguments.row:
        arguments.row.write_text(f"scan_shift\t{good} of {arguments.count} chains, {len(members)} flops, "
                                 f"{len(loose)} loose\tall {arguments.count}, none loose\t"
                                 f"{verdict}\t{arguments.run}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
