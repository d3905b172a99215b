#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : hold the placed block to its floorplan
# ============================================================================

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

PORT_EDGES = [
    ("west", ["request_*", "replicate_*"]),
    ("south", ["lane*"]),
    ("north", ["reply_*"]),
    ("east", ["clk", "rst_n", "tick_clk", "tick_rst_n", "scan_en", "test_mode",
              "scan_in*", "scan_out*"]),
]
UTILIZATION_TOLERANCE = 1.0
TOP_SIGNAL_LAYER = "M7"
SHORT_ROW_UM = 14.0
SCAN_CHAINS = 17
QUEUE_NORTH_GAP_UM = 0.5
BANK_ALIGN_UM = 0.1

# Die area goal of signoff/lamphuna_maa.limits.toml, unless the outline's
# settings give a goal of their own (die_area_goal)
DIE_AREA_GOAL_UM2 = 32600

# Order of the macros of a set from south to north, for the west and the
# east set of a bank, unless the outline's settings stagger them
# (set_stacks)
DEFAULT_STACKS = (("pending", "nack", "context"), ("pending", "nack", "context"))

failures = []


def report(ok, text):
    print(("ok:   " if ok else "FAIL: ") + text)
    if not ok:
        failures.append(text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths):
    """The plain 'set name value' lines of Tcl settings files, the later file winning."""
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
            if match:
                name = match.group(1).replace("::tech(", "").rstrip(")")
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                values[name] = value
                continue
            match = re.match(r"\s*unset\s+(.+?)\s*$", line)
            if match:
                for name in match.group(1).split():
                    if name != "-nocomplain":
                        values.pop(name, None)
    return values


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        text = Path(path).read_text()
        for name, kind in re.findall(r"^LAYER\s+(\S+)\s.*?TYPE\s+(\S+)\s*;", text, re.M | re.S):
            if kind == "ROUTING" and name not in layers:
                layers.append(name)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).split() if kind else [],
            }
    return masters, layers


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    components = []
    masters = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        named = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if named:
            masters.append(named.group(2))
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and place:
            pins.append({
                "name": name.group(1).replace("\\", ""),
                "x": int(place.group(1)) / units,
                "y": int(place.group(2)) / units,
                "layer": layer.group(1) if layer else "",
                "use": use.group(1) if use else "SIGNAL",
            })
    return {"die": die, "rows": rows, "components": components, "masters": masters, "pins": pins}


def read_abstract_pins(path):
    """Signal pins of a LEF abstract as edge, place along the edge and name."""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        return None, [f"{path} gives no block size"]
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    unread = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(?:POWER|GROUND)\s*;", body):
            continue
        shape = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body)
        if not shape:
            unread.append(f"pin {name} of {path} has no shape")
            continue
        x0, y0, x1, y1 = (float(value) for value in shape.groups())
        if x0 <= 0.0:
            pins.append(("west", (y0 + y1) / 2, name))
        elif x1 >= width:
            pins.append(("east", (y0 + y1) / 2, name))
        elif y0 <= 0.0:
            pins.append(("south", (x0 + x1) / 2, name))
        elif y1 >= height:
            pins.append(("north", (x0 + x1) / 2, name))
        else:
            unread.append(f"pin {name} of {path} touches no edge")
    if not pins:
        unread.append(f"{path} has no signal pins")
    return pins, unread


def box(component, masters):
    name, master, x, y, orient = component
    size = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + size["height"], y + size["width"])
    return (x, y, x + size["width"], y + size["height"])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(layout, masters, settings):
    margin = float(settings["core_margin"])
    lx, ly, ux, uy = layout["die"]
    core = (ux - lx - 2 * margin) * (uy - ly - 2 * margin)
    used = sum(masters[name]["width"] * masters[name]["height"] for name in layout["masters"])
    share = 100.0 * used / core
    target = 100.0 * float(settings["core_utilization"])
    report(abs(share - target) <= UTILIZATION_TOLERANCE,
           f"utilization at floorplan {share:.2f}% (target {target:.1f}%, "
           f"core {ux - lx - 2 * margin:.2f} x {uy - ly - 2 * margin:.2f} um)")
    if "core_size" in settings:
        width, height = (float(value) for value in settings["core_size"].split())
        report(abs(ux - lx - 2 * margin - width) < 0.01 and abs(uy - ly - 2 * margin - height) < 0.01,
               f"core is the fixed outline of {width:.3f} x {height:.3f} um")
    area = (ux - lx) * (uy - ly)
    goal = int(settings.get("die_area_goal", DIE_AREA_GOAL_UM2))
    report(area <= goal,
           f"die {ux - lx:.3f} x {uy - ly:.3f} um, {area:,.0f} um2, at most {goal:,} um2")


def check_pins(layout, signal_layers):
    lx, ly, ux, uy = layout["die"]
    wrong = []
    count = 0
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        distances = {"west": pin["x"] - lx, "east": ux - pin["x"],
                     "south": pin["y"] - ly, "north": uy - pin["y"]}
        edge = min(distances, key=distances.get)
        expected = [side for side, patterns in PORT_EDGES
                    if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]
        if expected != [edge]:
            wrong.append(f"pin {pin['name']} on the {edge} edge, expected {' or '.join(expected) or 'none'}")
        if signal_layers and pin["layer"] and pin["layer"] not in signal_layers:
            wrong.append(f"pin {pin['name']} on {pin['layer']}, above the signal layers")
    for line in wrong[:20]:
        print("      " + line)
    report(count > 0 and not wrong, f"pin edges and layers of {count} ports, {len(wrong)} wrong")


def check_pin_order(layout, path):
    """Pins of each edge in the order of the abstract's pins along that edge."""
    if not path:
        report(False, "pin order not checked: no abstract LEF")
        return
    source, unread = read_abstract_pins(path)
    for line in unread[:20]:
        print("      " + line)
    if unread:
        report(False, f"pin order not checked: {len(unread)} pins of {path} unread")
        return
    lx, ly, ux, uy = layout["die"]
    placed = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        distances = {"west": pin["x"] - lx, "east": ux - pin["x"],
                     "south": pin["y"] - ly, "north": uy - pin["y"]}
        edge = min(distances, key=distances.get)
        placed.append((edge, pin["y"] if edge in ("west", "east") else pin["x"], pin["name"]))

    wrong = []
    for edge, start in (("west", "south"), ("south", "west"), ("east", "south"), ("north", "west")):
        here = [name for side, _, name in sorted(placed, key=lambda p: (p[1], p[2])) if side == edge]
        there = [name for side, _, name in sorted(source, key=lambda p: (p[1], p[2])) if side == edge]
        here_names, there_names = set(here), set(there)
        extra = [name for name in here if name not in there_names]
        lacking = [name for name in there if name not in here_names]
        if extra:
            wrong.append(f"{len(extra)} pins on the {edge} edge are elsewhere in {path}, first {extra[0]}")
        if lacking:
            wrong.append(f"{len(lacking)} pins of the {edge} edge in {path} are elsewhere, first {lacking[0]}")
        here = [name for name in here if name not in extra]
        there = [name for name in there if name not in lacking]
        for number, (ours, theirs) in enumerate(zip(here, there), 1):
            if ours != theirs:
                wrong.append(f"pin {ours} is number {number} from the {start} end of the {edge} edge, "
                             f"where {path} has {theirs}")
                break
    for line in wrong:
        print("      " + line)
    report(bool(placed) and not wrong,
           f"order of {len(placed)} pins along each edge as in {path}, {len(wrong)} wrong")


def check_pin_stretches(layout, masters, settings):
    """West pins beside their band, lane and reply pins at the middle of their edge."""
    field = field_span(layout, masters, settings)
    queues = [box(c, masters) for c in layout["components"] if c[1] == settings["reply_queue_master"]]
    if field is None or len(queues) != 1:
        report(False, "pin stretches not checked: no macro field or reply queue")
        return
    queue_west = queues[0][0] - float(settings["macro_halo_x"])
    queue_east = queues[0][2] + float(settings["macro_halo_x"])
    lx, _, ux, _ = layout["die"]
    middle = (lx + ux) / 2
    core_width = ux - lx - 2 * float(settings["core_margin"])
    lane_half = float(settings["lane_span_share"]) * core_width / 2
    reply_half = float(settings["reply_span_share"]) * core_width / 2
    field_bottom, field_top = field
    rules = [
        ("request_*", lambda p: p["y"] < field_bottom, "beside the south band"),
        ("replicate_*", lambda p: p["y"] > field_top, "beside the north band"),
        ("lane*", lambda p: abs(p["x"] - middle) <= lane_half + 0.5, "in the middle of the south edge"),
        ("reply_*", lambda p: abs(p["x"] - middle) <= reply_half + 0.5, "in the middle of the north edge"),
        ("reply_*", lambda p: not queue_west < p["x"] < queue_east, "clear of the reply queue"),
    ]
    wrong = []
    count = 0
    for pattern, rule, place in rules:
        for pin in layout["pins"]:
            if fnmatch.fnmatchcase(pin["name"], pattern):
                count += 1
                if not rule(pin):
                    wrong.append(f"pin {pin['name']} at ({pin['x']:.2f}, {pin['y']:.2f}) is not {place}")
    for line in wrong[:20]:
        print("      " + line)
    report(count > 0 and not wrong,
           f"{count} request, re-replication, lane and reply pins in their stretches, {len(wrong)} wrong")


def check_layers(tech, layers):
    bottom, top = tech["signal_layers"].split()
    clock_bottom, clock_top = tech["clock_layers"].split()
    limit = layers.index(TOP_SIGNAL_LAYER)
    ok = layers.index(top) <= limit and layers.index(clock_top) <= limit
    report(ok, f"signal layers {bottom}-{top}, clock layers {clock_bottom}-{clock_top}, "
               f"none above {TOP_SIGNAL_LAYER}")
    return layers[:limit + 1]


def macro_roles(layout, masters, settings):
    bank_pattern = re.compile(settings["bank_pattern"])
    set_pattern = re.compile(settings["set_pattern"])
    roles = {}
    queue = None
    for component in layout["components"]:
        if "BLOCK" not in masters[component[1]]["class"]:
            continue
        if component[1] == settings["reply_queue_master"]:
            queue = component
            continue
        bank = bank_pattern.search(component[0])
        macro_set = set_pattern.search(component[0])
        role = [r for r in ("pending", "nack", "context") if re.search(settings[r + "_pattern"], component[0])]
        if bank and macro_set and len(role) == 1:
            roles[(int(bank.group(1)), int(macro_set.group(1)), role[0])] = component
        else:
            report(False, f"macro {component[0]} has no bank, set or role")
    return roles, queue


def field_span(layout, masters, settings):
    """South and north edges of the bank macros, or None without them."""
    boxes = [box(c, masters) for c in layout["components"]
             if "BLOCK" in masters[c[1]]["class"] and c[1] != settings["reply_queue_master"]]
    if not boxes:
        return None
    return min(b[1] for b in boxes), max(b[3] for b in boxes)


def set_stacks(settings):
    """Macro order of the west and the east set of a bank, south to north."""
    if "set_stacks" not in settings:
        return DEFAULT_STACKS
    stacks = tuple(tuple(group.split()) for group in re.findall(r"\{([^{}]*)\}", settings["set_stacks"]))
    if len(stacks) != 2 or any(sorted(stack) != ["context", "nack", "pending"] for stack in stacks):
        report(False, f"set_stacks '{settings['set_stacks']}' is not two orders of pending, nack and context")
        return DEFAULT_STACKS
    return stacks


ROLE_NAMES = {"pending": "pending", "nack": "NACK", "context": "context"}


def tier_name(index, tiers):
    if tiers == 1:
        return "field"
    if tiers == 2:
        return ("south tier", "north tier")[index]
    return f"tier {index}"


def check_macros(layout, masters, settings):
    roles, queue = macro_roles(layout, masters, settings)
    columns = sorted({(bank, macro_set) for bank, macro_set, _ in roles})
    banks = sorted({bank for bank, _ in columns})
    sets = sorted({macro_set for _, macro_set in columns})
    complete = banks == list(range(len(banks))) and \
        len(columns) == len(banks) * len(sets) and len(roles) == 3 * len(columns)
    report(bool(roles) and complete and len(columns) % 2 == 0 and queue is not None,
           f"{len(roles)} bank macros in {len(columns)} sets of banks {banks}, "
           f"sets {sets} each, and a reply queue")
    if not roles:
        return
    wrong = []
    spans = []
    heights = {}
    stacks = set_stacks(settings)
    set_boxes = {}
    margin = float(settings["core_margin"])
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    lx, _, ux, uy = layout["die"]
    for index, column in enumerate(columns):
        bank, macro_set = column
        # Two sets of a bank form a pair, so the orientation follows the set.
        west = (macro_set if len(sets) == 2 else bank) % 2 == 0
        expected = "FN" if west else "N"
        order = stacks[0 if west else 1]
        stack = [roles.get(column + (role,)) for role in order]
        if None in stack:
            wrong.append(f"bank {bank} set {macro_set} lacks a macro")
            continue
        for component in stack:
            if component[4] != expected:
                wrong.append(f"{component[0]} is {component[4]}, expected {expected} for set {macro_set}")
        boxes = [box(c, masters) for c in stack]
        set_boxes[column] = boxes
        if not (boxes[0][3] <= boxes[1][1] + 1e-3 and boxes[1][3] <= boxes[2][1] + 1e-3):
            wrong.append(f"bank {bank} set {macro_set} is not stacked "
                         f"{', '.join(ROLE_NAMES[role] for role in order)} from south to north")
        back = [b[0] for b in boxes] if west else [b[2] for b in boxes]
        if max(back) - min(back) > 0.1:
            wrong.append(f"bank {bank} set {macro_set} macros do not share their back edge")
        spans.append((min(b[0] for b in boxes), max(b[2] for b in boxes), column))
        heights[column] = (min(b[1] for b in boxes), max(b[3] for b in boxes))

    # Tiers of banks, the south tier first
    tiers = int(settings["field_tiers"])
    tier_wrong = []
    if tiers < 1 or len(banks) % tiers:
        report(False, f"{len(banks)} banks do not fill {tiers} tiers of the field")
        tiers = 1
    tier_banks = len(banks) // tiers
    tier_spans = [[s for s in spans if s[2][0] // tier_banks == tier] for tier in range(tiers)]

    # Within each tier
    least = SHORT_ROW_UM + 2 * halo_x
    narrowest = []
    for tier, members in enumerate(tier_spans):
        name = tier_name(tier, tiers)
        if [column for _, _, column in sorted(members)] != [column for _, _, column in members]:
            wrong.append("sets are not in order of bank and set from west to east"
                         + (f" in the {name}" if tiers > 1 else ""))
        if members:
            west_gap = min(s[0] for s in members) - (lx + margin)
            east_gap = (ux - margin) - max(s[1] for s in members)
            if max(west_gap, east_gap) > 0.5:
                wrong.append(f"{name} stands {west_gap:.2f} um from the west and {east_gap:.2f} um "
                             f"from the east core edge")
        # The channel is the gap between macros of the two sets that face
        # each other, at the same height.
        for west_set, east_set in zip(members[0::2], members[1::2]):
            gaps = [e[0] - w[2] for w in set_boxes.get(west_set[2], []) for e in set_boxes.get(east_set[2], [])
                    if w[1] < e[3] - 1e-3 and e[1] < w[3] - 1e-3]
            channel = min(gaps) if gaps else east_set[0] - west_set[1]
            if channel < least - 1e-3:
                wrong.append(f"channel between sets {west_set[2]} and {east_set[2]} is {channel:.2f} um, "
                             f"under {least:.2f} um")
            narrowest.append(channel)

    # Across tiers
    extents = []
    for members in tier_spans:
        bounds = [heights[column] for _, _, column in members]
        extents.append((min(b[0] for b in bounds), max(b[1] for b in bounds)) if bounds else None)

    # A gap wider than the two keep-outs would leave a strip of rows between
    # the tiers, which the field does not plan for.
    widest = 2 * halo_y
    for tier in range(1, tiers):
        if extents[tier] is None or extents[tier - 1] is None:
            continue
        upper, lower = tier_name(tier, tiers), tier_name(tier - 1, tiers)
        gap = extents[tier][0] - extents[tier - 1][1]
        if gap < -1e-3:
            tier_wrong.append(f"{upper} overlaps the {lower} by {-gap:.2f} um")
        elif gap > widest + 1e-3:
            tier_wrong.append(f"{upper} stands {gap:.2f} um above the {lower}, over {widest:.2f} um")
    sides = {}
    for west_edge, east_edge, (bank, _) in spans:
        low, high = sides.get(bank, (east_edge, west_edge))
        sides[bank] = (min(low, west_edge), max(high, east_edge))
    for bank in banks:
        upper = bank + tier_banks
        if upper in sides and bank in sides and tiers > 1:
            west_shift = sides[upper][0] - sides[bank][0]
            east_shift = sides[upper][1] - sides[bank][1]
            if max(abs(west_shift), abs(east_shift)) > BANK_ALIGN_UM:
                tier_wrong.append(f"bank {upper} is not directly above bank {bank}, its west and east "
                                  f"edges {west_shift:+.2f} and {east_shift:+.2f} um off")

    # Reply queue
    if queue:
        field_top = max(box(c, masters)[3] for c in roles.values())
        queue_box = box(queue, masters)
        middle = (queue_box[0] + queue_box[2]) / 2
        if queue_box[1] < field_top - 1e-3 or abs(middle - (lx + ux) / 2) > 0.1 * (ux - lx):
            wrong.append(f"reply queue {queue[0]} is not north of the field near the middle")
        north_gap = (uy - margin) - queue_box[3]
        if not -1e-3 <= north_gap <= QUEUE_NORTH_GAP_UM:
            wrong.append(f"reply queue {queue[0]} stands {north_gap:.2f} um from the north core edge, "
                         f"not within {QUEUE_NORTH_GAP_UM} um")
    for line in wrong:
        print("      " + line)
    report(not wrong, "macro orientation by set, stacking ("
                      + " / ".join(", ".join(ROLE_NAMES[role] for role in order) for order in stacks)
                      + "), order, flush field, channels "
                      + (f"(narrowest {min(narrowest):.2f} um, at least {least:.2f}) " if narrowest else "")
                      + "and reply queue")
    if tiers > 1:
        for line in tier_wrong:
            print("      " + line)
        report(not tier_wrong, f"{tiers} tiers of {tier_banks} banks, each on the one below, "
                               f"bank b + {tier_banks} directly above bank b")


def check_keepouts(layout, masters, settings):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    zones = []
    cells = []
    for component in layout["components"]:
        kind = masters[component[1]]["class"]
        if "BLOCK" in kind:
            x0, y0, x1, y1 = box(component, masters)
            zones.append((x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y, component[0]))
        else:
            cells.append(box(component, masters) + (component[0],))

    # Keep-outs overlap where the reply queue stands close to the field, so
    # each cell names every keep-out that it enters.
    inside = []
    for x0, y0, x1, y1, name in cells:
        entered = [macro for zx0, zy0, zx1, zy1, macro in zones
                   if x0 < zx1 - 1e-3 and x1 > zx0 + 1e-3 and y0 < zy1 - 1e-3 and y1 > zy0 + 1e-3]
        if entered:
            inside.append(f"{name} inside the keep-out of {', '.join(entered)}")
    for line in inside[:20]:
        print("      " + line)
    report(zones and not inside, f"{len(cells)} cells outside the keep-outs "
                                 f"of {len(zones)} macros ({halo_x} x {halo_y} um)")


def check_taps(layout, masters, settings):
    reach = float(settings["tap_reach"])
    pieces = {}
    for x0, y, x1 in layout["rows"]:
        pieces.setdefault(round(y, 3), []).append((x0, x1))
    taps = {}
    cells = []
    for component in layout["components"]:
        kind = masters[component[1]]["class"]
        if "BLOCK" in kind:
            continue
        x0, y0, x1, _ = box(component, masters)
        row = round(y0, 3)
        if "WELLTAP" in kind:
            taps.setdefault(row, []).append((x0 + x1) / 2)
        else:
            cells.append((component[0], (x0 + x1) / 2, row))
    for row in taps.values():
        row.sort()
    heights = sorted(pieces)
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0

    def near(row, x, low, high):
        line = taps.get(round(row, 3), [])
        start = bisect.bisect_left(line, max(low, x - reach))
        return start < len(line) and line[start] <= min(high, x + reach)

    far = []
    short = []
    for name, x, row in cells:
        piece = next(((a, b) for a, b in pieces.get(row, []) if a - 1e-3 <= x <= b + 1e-3), None)
        if piece is None:
            far.append(f"{name} stands on no row")
            continue
        if piece[1] - piece[0] < SHORT_ROW_UM:
            short.append(f"{name} on a row piece of {piece[1] - piece[0]:.2f} um")
        here = near(row, x, *piece)
        below = here or near(row - pitch, x, *piece)
        above = here or near(row + pitch, x, *piece)
        if not (below and above):
            far.append(f"{name} at x {x:.2f} y {row:.2f} is over {reach} um from a tap")
    for line in (short + far)[:20]:
        print("      " + line)
    report(bool(cells) and not far and not short,
           f"{len(cells)} cells within {reach} um of a tap along both wells, none on rows "
           f"under {SHORT_ROW_UM} um ({len(far)} far, {len(short)} on short rows)")

    # Row pieces left between the macros' keep-outs
    short_pieces = [(x0, y, x1) for x0, y, x1 in layout["rows"] if x1 - x0 < SHORT_ROW_UM - 1e-3]
    untapped = [(x0, y, x1) for x0, y, x1 in layout["rows"]
                if not any(x0 - 1e-3 <= x <= x1 + 1e-3 for x in taps.get(round(y, 3), []))]
    for x0, y, x1 in (short_pieces[:10] + untapped[:10]):
        print(f"      row piece of {x1 - x0:.2f} um at x {x0:.2f} y {y:.2f}"
              + (f", under the {SHORT_ROW_UM} um that a tapped row needs" if x1 - x0 < SHORT_ROW_UM - 1e-3
                 else ", without a tap"))
    widths = [x1 - x0 for x0, _, x1 in layout["rows"]]
    report(bool(widths) and not short_pieces and not untapped,
           f"{len(widths)} row pieces, shortest {min(widths, default=0.0):.2f} um, "
           f"{len(short_pieces)} under {SHORT_ROW_UM} um, {len(untapped)} without a tap")


def check_spares(layout, masters, settings, chains_path):
    """Every point of the bands and channels lies within reach of a spare cell."""
    prefix = settings["spare_prefix"] + "_"
    reach = float(settings["spare_reach"])
    spares = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)
              for b in (box(c, masters) for c in layout["components"] if c[0].startswith(prefix))]
    roles, _ = macro_roles(layout, masters, settings)
    span = field_span(layout, masters, settings)
    if not spares or not roles or span is None:
        report(False, f"spare cells not checked: {len(spares)} spare cells, "
                      f"{len(roles)} bank macros")
        return
    margin = float(settings["core_margin"])
    lx, ly, ux, uy = layout["die"]
    core = (lx + margin, ly + margin, ux - margin, uy - margin)
    field_bottom, field_top = span

    # Regions: the two bands over the core width, and each channel up its own bank
    regions = [("south band", core[0], core[1], core[2], field_bottom),
               ("north band", core[0], field_top, core[2], core[3])]
    columns = {}
    for (bank, macro_set, _), component in roles.items():
        left, bottom, right, top = box(component, masters)
        west, south, east, north = columns.get((bank, macro_set), (right, top, left, bottom))
        columns[(bank, macro_set)] = (min(west, left), min(south, bottom), max(east, right), max(north, top))
    # A channel runs from the narrowest macro of the west set to that of the
    # east set, so that it takes in the room beside the narrower macros;
    # points on a macro are not counted.
    narrow = {}
    for (bank, macro_set, _), component in roles.items():
        left, _, right, _ = box(component, masters)
        west, east = narrow.get((bank, macro_set), (right, left))
        narrow[(bank, macro_set)] = (min(west, right), max(east, left))
    for bank in sorted({bank for bank, _ in columns}):
        if (bank, 0) in columns and (bank, 1) in columns:
            west_set, east_set = columns[(bank, 0)], columns[(bank, 1)]
            regions.append((f"channel of bank {bank}", narrow[(bank, 0)][0], min(west_set[1], east_set[1]),
                            narrow[(bank, 1)][1], max(west_set[3], east_set[3])))
    macro_boxes = [box(component, masters) for component in roles.values()]

    step = 2.0
    worst = (0.0, "", 0.0, 0.0)
    uncovered = []
    for name, x0, y0, x1, y1 in regions:
        x = x0
        while x <= x1 + 1e-6:
            y = y0
            while y <= y1 + 1e-6:
                if any(mx0 < x < mx1 and my0 < y < my1 for mx0, my0, mx1, my1 in macro_boxes):
                    y += step
                    continue
                distance = min(((x - sx) ** 2 + (y - sy) ** 2) ** 0.5 for sx, sy in spares)
                if distance > worst[0]:
                    worst = (distance, name, x, y)
                if distance > reach and (not uncovered or uncovered[-1][0] != name):
                    uncovered.append((name, x, y, distance))
                y += step
            x += step
    for name, x, y, distance in uncovered:
        print(f"      point x {x:.1f} y {y:.1f} um in the {name} is {distance:.1f} um from the nearest spare")

    on_chains = []
    if chains_path:
        for line in Path(chains_path).read_text().splitlines()[1:]:
            instance = line.split("\t")[-1]
            if instance.startswith(prefix):
                on_chains.append(instance)
    report(not uncovered and not on_chains,
           f"{len(spares)} spare cells, every point of {len(regions)} bands and channels within "
           f"{reach} um of one (worst {worst[0]:.1f} um in the {worst[1]}), {len(on_chains)} on scan chains")


def check_chains(path, settings):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        chain, _, instance = line.split("\t")
        chains.setdefault(int(chain), []).append(instance)
    keep = settings["scan_keep"].split()
    kept = [name for names in chains.values() for name in names
            if any(fnmatch.fnmatchcase(name, p) for p in keep)]
    core = [len(chains.get(c, [])) for c in range(SCAN_CHAINS - 1)]
    ok = sorted(chains) == list(range(SCAN_CHAINS)) and all(chains.values()) and \
        max(core) - min(core) <= 1 and not kept
    report(ok, f"{len(chains)} scan chains, core chain lengths {min(core)} to {max(core)}, "
               f"timer chain {len(chains.get(SCAN_CHAINS - 1, []))}, "
               f"{len(kept)} synchronizer stages in chains")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed block against its floorplan.")
    parser.add_argument("--settings", nargs="+", action="extend", required=True)
    parser.add_argument("--tech")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--floorplan")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--pin-order")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters, layers = read_lefs(arguments.lef)
    placed = read_def(arguments.placed)

    signal_layers = []
    if arguments.tech and layers:
        signal_layers = check_layers(read_settings([arguments.tech]), layers)
    else:
        report(False, "routing layers not checked: no technology settings or LEF")
    check_pins(placed, signal_layers)
    check_pin_order(placed, arguments.pin_order)

    unknown = set(placed["masters"]) - set(masters)
    if unknown:
        report(False, f"cell sizes unknown for {len(unknown)} masters: "
                      f"utilization, macros, keep-outs and taps not checked")
    else:
        if arguments.floorplan:
            check_utilization(read_def(arguments.floorplan), masters, settings)
        else:
            report(False, "utilization not checked: no floorplan DEF")
        check_pin_stretches(placed, masters, settings)
        check_macros(placed, masters, settings)
        check_keepouts(placed, masters, settings)
        check_taps(placed, masters, settings)
        check_spares(placed, masters, settings, arguments.chains)

    if arguments.chains:
        check_chains(arguments.chains, settings)
    else:
        report(False, "scan chains not checked: no chain list")

    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
