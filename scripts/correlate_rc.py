#!/usr/bin/env python3
# ============================================================================
# correlate_rc.py : estimated against extracted capacitance by layer
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Wire capacitance (fF) and resistance (ohm) of each net."""
    if not path.is_file():
        sys.exit(f"correlate_rc: no parasitics {path}")
    names = {}
    nets = {}
    cap_unit = res_unit = 1.0
    net = None
    section = None
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif head.startswith("*") and head[1:].isdigit() and len(words) == 2 and net is None:
                names[head] = plain(words[1])
            elif head == "*D_NET":
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_unit, 0.0]
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = head
            elif head == "*END":
                net = section = None
            elif section == "*RES" and net is not None and len(words) == 4:
                nets[net][1] += float(words[3]) * res_unit
    if not nets:
        sys.exit(f"correlate_rc: no nets in {path}")
    return nets


def read_lengths(path, tool):
    """Length by layer of each net, from the rows of one tool (grt or drt)."""
    if not path.is_file():
        sys.exit(f"correlate_rc: no wire lengths {path}")
    lengths = {}
    columns = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "tool":
            columns = [word[:-3] for word in words[5:] if word.endswith("_wl")]
        elif words[0].rstrip(":") == tool and columns:
            values = [float(value) for value in words[5:5 + len(columns)]]
            lengths[plain(words[1])] = dict(zip(columns, values))
    if not lengths:
        sys.exit(f"correlate_rc: no {tool} lengths in {path}")
    return lengths


def kit_values(path, settings):
    """Layer and signal wire values that the flow sets, in kilo-ohm and fF per micron.

    The kit's file comes first, and the block settings' wire_layer_rc list
    replaces its layer values where it gives them.
    """
    if path is None:
        return {}, None
    if not path.is_file():
        sys.exit(f"correlate_rc: no wire values {path}")
    text = path.read_text()
    layers = {layer: (float(capacitance), float(resistance)) for layer, resistance, capacitance in
              re.findall(r"set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)}
    signal = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    signal = (float(signal.group(2)), float(signal.group(1))) if signal else None
    for path in settings:
        text = re.sub(r"#.*", "", path.read_text())
        block = re.search(r"set\s+wire_layer_rc\s+\{(.*?)\}", text, re.S)
        if block:
            words = block.group(1).split()
            for layer, resistance, capacitance in zip(words[0::3], words[1::3], words[2::3]):
                layers[layer] = (float(capacitance), float(resistance))
    return layers, signal


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def fit(rows, layers):
    """Per-layer value that best explains each net's total from its lengths."""
    matrix = numpy.array([[length.get(layer, 0.0) for layer in layers] for length, _ in rows])
    totals = numpy.array([total for _, total in rows])
    solution, *_ = numpy.linalg.lstsq(matrix, totals, rcond=None)
    return {layer: max(value, 0.0) for layer, value in zip(layers, solution)}


def main():
    parser = argparse.ArgumentParser(description="Estimated against extracted capacitance by layer.")
    parser.add_argument("--timer", help="OpenROAD command line that runs a Tcl script")
    parser.add_argument("--def", dest="layout", type=Path)
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--tech", type=Path)
    parser.add_argument("--settings", type=Path, nargs="+", default=[],
                        help="block settings with clock_wire_layer and route_adjustments")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="extracted parasitics of the layout")
    parser.add_argument("--wire-rc", type=Path, help="the kit's wire values that the flow sources")
    parser.add_argument("--flow-routes", type=Path, nargs=2, metavar=("SPEF", "LENGTHS"),
                        help="the flow's own global-route estimate and lengths, in place of a fresh global route")
    parser.add_argument("--reuse", action="store_true", help="take the estimates already in --out")
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--min-nets", type=int, default=50)
    parser.add_argument("--limit", type=float, default=0.10)
    parser.add_argument("--row", type=Path)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    if not arguments.spef.is_file():
        sys.exit(f"correlate_rc: no extracted parasitics {arguments.spef}")
    arguments.out.mkdir(parents=True, exist_ok=True)

    if not arguments.reuse:
        inputs = (arguments.layout, arguments.sdc, arguments.tech, *arguments.settings)
        if not arguments.timer or None in inputs or not arguments.settings:
            sys.exit("correlate_rc: --timer, --def, --sdc, --tech and --settings are needed to estimate")
        for path in inputs:
            if not path.is_file():
                sys.exit(f"correlate_rc: no input {path}")
        environment = dict(os.environ, OWN_TECH=str(arguments.tech), OWN_DEF=str(arguments.layout),
                           OWN_SDC=str(arguments.sdc),
                           OWN_SETTINGS=" ".join(str(path) for path in arguments.settings), OWN_OUT=str(arguments.out),
                           OWN_FLOW_ROUTES="1" if arguments.flow_routes else "")
        script = Path(__file__).resolve().parent / "correlate_rc.tcl"
        with (arguments.out / "correlate.log").open("w") as stream:
            status = subprocess.run(shlex.split(arguments.timer) + [str(script)], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0:
            sys.exit(f"correlate_rc: estimates failed (exit {status}), see {arguments.out / 'correlate.log'}")

    extracted = read_spef(arguments.spef)
    estimates = {"placement": read_spef(arguments.out / "placement.spef"),
                 "global route": read_spef(arguments.flow_routes[0] if arguments.flow_routes
                                           else arguments.out / "global_route.spef")}
    lengths = read_lengths(arguments.out / "routed_length.txt", "drt")

    # Nets over the length, grouped by the layer that holds most of their wire
    groups = defaultdict(list)
    for net, routed in lengths.items():
        if sum(routed.values()) <= arguments.min_length or net not in extracted:
            continue
        if any(net not in estimate for estimate in estimates.values()):
            continue
        layer = max(routed, key=routed.get)
        groups[layer].append(net)
    if not groups:
        sys.exit(f"correlate_rc: no routed net over {arguments.min_length} um")

    # Table by layer
    failed = []
    worst = 0.0
    table = []
    print(f"{'layer':<6} {'nets':>7} {'extracted':>11} {'placement':>11} {'error':>7} "
          f"{'global rt':>11} {'error':>7}   (fF, nets over {arguments.min_length:.0f} um by main layer)")
    for layer in LAYERS:
        nets = groups.get(layer, [])
        if not nets:
            continue
        total = sum(extracted[net][0] for net in nets)
        errors = {}
        sums = {}
        for label, estimate in estimates.items():
            sums[label] = sum(estimate[net][0] for net in nets)
            errors[label] = sums[label] / total - 1.0 if total else float("inf")
        judged = len(nets) >= arguments.min_nets
        note = "" if judged else "  too few nets to judge"
        print(f"{layer:<6} {len(nets):7d} {total:11.1f} {sums['placement']:11.1f} {100 * errors['placement']:+6.1f}% "
              f"{sums['global route']:11.1f} {100 * errors['global route']:+6.1f}%{note}")
        table.append((layer, len(nets), total, sums["placement"], errors["placement"], sums["global route"],
                      errors["global route"], judged))
        if judged:
            for label, error in errors.items():
                worst = max(worst, abs(error))
                if abs(error) > arguments.limit:
                    failed.append(f"{label} estimate on {layer} is {100 * error:+.1f}%")

    # Layer values that would make the global-route estimate agree. The
    # estimate of a net is not its length times the layer value, since the
    # estimator splits wires and vias its own way. The extracted and the
    # estimated totals are therefore each fitted against the global-route
    # lengths by layer, and the value in use is scaled by their ratio.
    routes = read_lengths(arguments.flow_routes[1] if arguments.flow_routes
                          else arguments.out / "global_length.txt", "grt")
    fitted = [net for nets in groups.values() for net in nets if net in routes]
    if not fitted:
        sys.exit("correlate_rc: no judged net has a global route")
    used = [layer for layer in LAYERS if any(routes[net].get(layer, 0.0) > 0.0 for net in fitted)]
    estimate = estimates["global route"]
    ratios = []
    for index in (0, 1):
        extracted_fit = fit([(routes[net], extracted[net][index]) for net in fitted], used)
        estimated_fit = fit([(routes[net], estimate[net][index]) for net in fitted], used)
        ratios.append({layer: extracted_fit[layer] / estimated_fit[layer] if estimated_fit[layer] > 0 else float("nan")
                       for layer in used})
    length_by_layer = {layer: sum(routes[net].get(layer, 0.0) for net in fitted) for layer in used}
    kit_layers, kit_signal = kit_values(arguments.wire_rc, arguments.settings)

    # Liberty units of the kit: kilo-ohm and femtofarad, per micron
    lines = ["# Layer RC fitted to extraction by scripts/correlate_rc.py", f"# from {arguments.run or arguments.spef}",
             "set wire_layer_rc {"]
    print(f"\n{'layer':<6} {'route um':>10} {'C fF/um':>9} {'in use':>8} {'R ohm/um':>9} {'in use':>8}   "
          f"(fitted to extraction)")
    for layer in used:
        kit_c, kit_r = kit_layers.get(layer, (float("nan"), float("nan")))
        capacitance = kit_c * ratios[0][layer]
        resistance = kit_r * ratios[1][layer]
        print(f"{layer:<6} {length_by_layer[layer]:10.0f} {capacitance:9.4f} {kit_c:8.4f} "
              f"{1e3 * resistance:9.2f} {1e3 * kit_r:8.2f}")
        lines.append(f"    {layer}  {resistance:.5e}  {capacitance:.4f}")
    lines.append("}")

    # The placement estimate has one value for every layer, scaled here by
    # the ratio of extracted to estimated totals over the same nets.
    if kit_signal:
        ratio_c = sum(extracted[net][0] for net in fitted) / sum(estimates["placement"][net][0] for net in fitted)
        ratio_r = sum(extracted[net][1] for net in fitted) / sum(estimates["placement"][net][1] for net in fitted)
        kit_c, kit_r = kit_signal
        print(f"signal  C {kit_c * ratio_c:.4f} fF/um (in use {kit_c:.4f}), "
              f"R {1e3 * kit_r * ratio_r:.2f} ohm/um (in use {1e3 * kit_r:.2f})")
        lines.append(f"# signal wire: -resistance {kit_r * ratio_r:.5e} -capacitance {kit_c * ratio_c:.4f}")
    (arguments.out / "layer_rc.tcl").write_text("\n".join(lines) + "\n")
    print(f"\ncorrelate_rc: fitted layer RC written to {arguments.out / 'layer_rc.tcl'}")

    with (arguments.out / "correlation.tsv").open("w") as stream:
        stream.write("layer\tnets\textracted_fF\tplacement_fF\tplacement_error\tglobal_route_fF\t"
                     "global_route_error\tjudged\n")
        for row in table:
            stream.write("\t".join(str(value) for value in row) + "\n")

    for reason in failed:
        print(f"correlate_rc: {reason}, over {100 * arguments.limit:.0f}%")
    verdict = "FAIL" if failed else "pass"
    print(f"correlate_rc: worst layer {100 * worst:.1f}%: {verdict}")
    if arguments.row:
        arguments.row.write_text(f"capacitance_error_pct\t{100 * worst:.1f}% worst layer\t"
                                 f"<= {100 * arguments.limit:.0f}%\t{verdict}\t{arguments.run}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
