#!/usr/bin/env python3
# ============================================================================
# view_liberty.py : hand-off Liberty view from the views of each mode
# ============================================================================

import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

# Constraints and late delays take the larger figure of the two modes, early
# delays and the shorter clock path the smaller.
LARGER = ("setup", "hold", "recovery", "removal", "min_pulse_width", "minimum_period",
          "max_clock_tree_path")


class Node:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.children = []
        self.attributes = {}


def parse(lines):
    root = Node("file", "", -1)
    stack = [root]
    for number, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            node = Node(match.group(1), match.group(2), number)
            stack[-1].children.append(node)
            stack.append(node)
            continue
        stripped = line.strip()
        if stripped == "}":
            stack[-1].end = number
            stack.pop()
            continue
        attribute = re.match(r"^\s*(\w+)\s*:\s*(.*?);\s*$", line)
        if attribute:
            stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip('"')
    if len(stack) != 1:
        sys.exit("view_liberty: unbalanced braces")
    return root


def find(node, kind):
    for child in node.children:
        if child.kind == kind:
            return child
    return None


def pins_of(cell):
    pins = {}
    for child in cell.children:
        if child.kind == "pin":
            pins[child.name] = child
        elif child.kind == "bus":
            for member in child.children:
                if member.kind == "pin":
                    pins[member.name] = member
    return pins


def arc_key(timing):
    early = "sdf_cond" in timing.attributes
    return (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""), early)


def arcs_of(pin):
    return {arc_key(child): child for child in pin.children if child.kind == "timing"}


def templates_of(library):
    found = {}
    for child in library.children:
        if child.kind == "lu_table_template":
            found[child.name] = child
    return found


def text_of(lines, node):
    return lines[node.start:node.end + 1]


def table_numbers(lines, table):
    body = "".join(lines[table.start + 1:table.end])
    return [float(value) for value in NUMBER.findall(body.split("values", 1)[-1])] if "values" in body else []


def template_index(lines, templates, name):
    node = templates.get(name)
    if node is None:
        return None
    return "".join(line.strip() for line in text_of(lines, node)[1:-1])


def worse(key, first, second):
    related, kind, early = key
    # The minimum period is that of the base mode, the one that runs the
    # clock at the grade. The shift clock runs at 10 ns, and its longest
    # scan link (703.7 ps in the compact) would otherwise stand in the view
    # as a limit of the functional clock.
    if kind == "minimum_period":
        return first
    larger = any(word in kind for word in LARGER) or (not early and "clock_tree" not in kind)
    if kind == "min_clock_tree_path":
        larger = False
    return max(first, second) if larger else min(first, second)


def merge_arc(key, base_lines, base_arc, base_templates, other_lines, other_arc, other_templates):
    merged = list(text_of(base_lines, base_arc))
    changed = 0
    other_tables = {child.kind: child for child in other_arc.children}
    for table in base_arc.children:
        twin = other_tables.get(table.kind)
        if twin is None:
            continue
        if template_index(base_lines, base_templates, table.name) != \
                template_index(other_lines, other_templates, twin.name):
            return merged, -1
        first = table_numbers(base_lines, table)
        second = table_numbers(other_lines, twin)
        if len(first) != len(second):
            return merged, -1
        values = [worse(key, a, b) for a, b in zip(first, second)]
        if values == first:
            continue
        changed += sum(1 for a, b in zip(values, first) if abs(a - b) > 0.005)
        # Rewrite the numbers of the values statement in place
        offset = table.start - base_arc.start
        body = merged[offset + 1:offset + 1 + table.end - table.start - 1]
        joined = "\n".join(body)
        head, tail = joined.split("values", 1)
        replacement = iter(values)
        tail = NUMBER.sub(lambda match: f"{next(replacement):g}", tail)
        merged[offset + 1:offset + 1 + len(body)] = (head + "values" + tail).split("\n")
    return merged, changed


def read_derates(path):
    derates = {}
    for line in open(path):
        words = line.split()
        if words[:1] != ["set_timing_derate"] or "[" in line:
            continue
        value = float(words[-1])
        kinds = [word for word in words if word in ("-cell_delay", "-net_delay")] or ["-cell_delay", "-net_delay"]
        for bound in ("-early", "-late"):
            if bound in words:
                for kind in kinds:
                    derates[(bound, kind)] = value
    early = {derates.get(("-early", kind), 1.0) for kind in ("-cell_delay", "-net_delay")}
    late = {derates.get(("-late", kind), 1.0) for kind in ("-cell_delay", "-net_delay")}
    if len(early) != 1 or len(late) != 1:
        sys.exit(f"view_liberty: cell and net derates differ in {path}, so no one factor stands for them")
    return early.pop(), late.pop()


def derate_view(lines, cell, early, late):
    """Scales the delays that the timer wrote without derates."""
    scaled = 0
    for pin in pins_of(cell).values():
        for arc in (child for child in pin.children if child.kind == "timing"):
            kind = arc.attributes.get("timing_type", "combinational")
            if kind == "min_clock_tree_path":
                factor = early
            elif kind == "max_clock_tree_path":
                factor = late
            elif pin.attributes.get("direction") == "output" and not any(word in kind for word in LARGER):
                factor = early if "sdf_cond" in arc.attributes else late
            else:
                continue
            for table in arc.children:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                for number in range(table.start + 1, table.end):
                    line = lines[number]
                    if "values" in line:
                        head, tail = line.split("values", 1)
                        line = head + "values" + NUMBER.sub(lambda match: f"{float(match.group()) * factor:.2f}", tail)
                    elif not line.strip().startswith("}"):
                        line = NUMBER.sub(lambda match: f"{float(match.group()) * factor:.2f}", line)
                    lines[number] = line
            scaled += 1
    return scaled


def main():
    parser = argparse.ArgumentParser(description="Hand-off Liberty view from the views of each mode.")
    parser.add_argument("base", metavar="MODE=FILE", help="view of the mode whose arcs all others join")
    parser.add_argument("others", nargs="*", metavar="MODE=FILE", help="views of the other modes")
    parser.add_argument("--derates", required=True, help="constraints as the timer wrote them, for the derates")
    parser.add_argument("--generator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrapper", help="Verilog wrapper that instantiates the cell")
    args = parser.parse_args()

    base_mode, base_path = args.base.split("=", 1)
    base_lines = open(base_path).read().splitlines()
    base_root = parse(base_lines)
    library = find(base_root, "library")
    if library is None:
        sys.exit(f"view_liberty: no library in {base_path}")
    cell = find(library, "cell")
    base_templates = templates_of(library)
    base_pins = pins_of(cell)

    # The timer leaves the derates out of the clock-to-output and clock tree
    # arcs, though it keeps them in the input checks, so those arcs are scaled
    # here by the constraints' own factors.
    early, late = read_derates(args.derates)
    scaled = derate_view(base_lines, cell, early, late)

    # Arcs of the other modes
    insert_after = {}
    added_templates = []
    report = []
    for item in args.others:
        mode, path = item.split("=", 1)
        other_lines = open(path).read().splitlines()
        other_library = find(parse(other_lines), "library")
        other_cell = find(other_library, "cell")
        derate_view(other_lines, other_cell, early, late)
        other_templates = templates_of(other_library)
        other_pins = pins_of(other_cell)
        missing = sorted(set(other_pins) - set(base_pins))
        if missing:
            sys.exit(f"view_liberty: {mode} view has pins that the base lacks: {' '.join(missing[:5])}")
        counts = {"added": 0, "worse": 0, "grid": 0, "only_base": 0}
        for name, pin in base_pins.items():
            base_arcs = arcs_of(pin)
            other_arcs = arcs_of(other_pins[name])
            counts["only_base"] += len(set(base_arcs) - set(other_arcs))
            for key, arc in other_arcs.items():
                if key in base_arcs:
                    merged, changed = merge_arc(key, base_lines, base_arcs[key], base_templates,
                                                other_lines, arc, other_templates)
                    if changed < 0:
                        counts["grid"] += 1
                    elif changed:
                        counts["worse"] += 1
                        for offset, line in enumerate(merged):
                            base_lines[base_arcs[key].start + offset] = line
                    continue
                block = text_of(other_lines, arc)
                renamed = []
                for line in block:
                    table = GROUP.match(line)
                    if table and table.group(2) in other_templates:
                        new_name = f"{mode}_{table.group(2)}"
                        if new_name not in added_templates:
                            added_templates.append(new_name)
                            template_text = text_of(other_lines, other_templates[table.group(2)])
                            insert_after.setdefault(max(t.end for t in base_templates.values()), []).extend(
                                [template_text[0].replace(f"({table.group(2)})", f"({new_name})")]
                                + template_text[1:])
                        line = line.replace(f"({table.group(2)})", f"({new_name})")
                    renamed.append(line)
                insert_after.setdefault(pin.end - 1, []).extend(renamed)
                counts["added"] += 1
        report.append(f"view_liberty: {mode}: {counts['added']} arcs added, {counts['worse']} taken as worse, "
                      f"{counts['only_base']} only in {base_mode}, {counts['grid']} on other grids")
        if counts["grid"]:
            sys.exit(f"view_liberty: {mode} view has {counts['grid']} arcs on other table grids")

    # Output
    modes = " and ".join([base_mode] + [item.split("=", 1)[0] for item in args.others])
    with open(args.out, "w") as out:
        out.write(f"/* Generated by {args.generator} from the routed block. Do not edit. */\n")
        out.write(f"/* Each arc is the worse of the modes' views ({modes}). */\n")
        for number, line in enumerate(base_lines):
            if number == 0 and line.startswith("/* generated-by"):
                continue
            if number == library.start + 1 and line.strip() == 'comment : "";':
                line = f'  comment : "Generated by {args.generator} from the routed block";'
            out.write(line + "\n")
            for extra in insert_after.get(number, []):
                out.write(extra + "\n")
    print(f"view_liberty: {scaled} arcs scaled by the derates {early:g} and {late:g}")
    for line in report:
        print(line)

    if args.wrapper:
        write_wrapper(args.wrapper, library, cell)


def write_wrapper(path, library, cell):
    widths = {}
    for child in library.children:
        if child.kind == "type":
            widths[child.name] = (int(child.attributes["bit_from"]), int(child.attributes["bit_to"]))
    ports = []
    for child in cell.children:
        if child.kind == "pin":
            ports.append((child.name, child.attributes.get("direction"), None))
        elif child.kind == "bus":
            ports.append((child.name, child.attributes.get("direction"), widths[child.attributes["bus_type"]]))
    with open(path, "w") as out:
        out.write(f"module {cell.name}_wrapper (\n")
        out.write(",\n".join(f"  {name}" for name, direction, width in ports) + "\n);\n")
        for name, direction, width in ports:
            span = f"[{width[0]}:{width[1]}] " if width else ""
            out.write(f"  {direction} {span}{name};\n")
        out.write(f"  {cell.name} block (\n")
        out.write(",\n".join(f"    .{name}({name})" for name, direction, width in ports) + "\n  );\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    main()
