#!/usr/bin/env python3
# ============================================================================
# compare_masks.py : GDS layers changed between two layouts
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db


# ----------------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------------

def read_technology(path):
    """GDS layer number to LEF layer, from the reader's layer map, and the
    display name of each layer and datatype, from the layer properties."""
    if not path.is_file():
        sys.exit(f"compare_masks: no technology file {path}")
    tree = ElementTree.parse(path)
    lef_names = {}
    for element in tree.iter("layer-map"):
        for name, layer, _ in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            lef_names.setdefault(int(layer), name.split(".")[0])
    if not lef_names:
        sys.exit(f"compare_masks: no layer map in {path}")

    display = {}
    properties = tree.findtext("layer-properties_file")
    if properties:
        properties = path.parent / properties.strip()
        if not properties.is_file():
            sys.exit(f"compare_masks: no layer properties {properties}")
        for entry in ElementTree.parse(properties).iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and name:
                display[int(source.group(1)), int(source.group(2))] = name
    return lef_names, display


# ----------------------------------------------------------------------------
# Layout contents
# ----------------------------------------------------------------------------

def shape_key(shape):
    if shape.is_text():
        return "text " + shape.text.to_s()
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return shape.polygon.to_s()
    return shape.to_s()


class Contents:
    """Shapes and instances of every cell, keyed by names, so that two
    layouts compare whatever order their streams hold."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                       for index in layout.layer_indexes()}
        names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.shapes = {}
        self.instances = {}
        for cell in layout.each_cell():
            per_layer = {}
            for index, layer in self.layers.items():
                shapes = cell.shapes(index)
                if not shapes.is_empty():
                    per_layer[layer] = Counter(shape_key(shape) for shape in shapes.each())
            self.shapes[cell.name] = per_layer
            placed = Counter()
            for instance in cell.each_inst():
                array = instance.cell_inst
                transform = array.cplx_trans.to_s() if array.is_complex() else array.trans.to_s()
                shape = (array.a.to_s(), array.b.to_s(), array.na, array.nb) if array.is_regular_array() else ()
                placed[(names[array.cell_index], transform) + shape] += 1
            self.instances[cell.name] = placed
        self.flat_counts = {}

    def flat(self, name):
        """Shapes of a cell by layer, with those of everything below it."""
        if name not in self.flat_counts:
            total = Counter({layer: sum(shapes.values()) for layer, shapes in self.shapes[name].items()})
            for key, count in self.instances[name].items():
                copies = count * (key[4] * key[5] if len(key) > 2 else 1)
                for layer, shapes in self.flat(key[0]).items():
                    total[layer] += copies * shapes
            self.flat_counts[name] = total
        return self.flat_counts[name]


def placements(contents):
    """Number of placements of each cell below the top."""
    count = Counter({contents.top: 1})
    order = [contents.layout.cell(index).name for index in contents.layout.each_cell_top_down()]
    for name in order:
        for key, instances in contents.instances[name].items():
            copies = instances * (key[4] * key[5] if len(key) > 2 else 1)
            count[key[0]] += count[name] * copies
    return count


def differences(before, after):
    """Differing shapes by layer, and the cells that hold them."""
    changed = Counter()
    where = defaultdict(set)
    used = placements(after)
    used_before = placements(before)

    # Shapes drawn in a cell, once for each placement
    for name in sorted(set(before.shapes) | set(after.shapes)):
        old = before.shapes.get(name, {})
        new = after.shapes.get(name, {})
        copies = max(used.get(name, 0), used_before.get(name, 0))
        for layer in set(old) | set(new):
            first, second = old.get(layer, Counter()), new.get(layer, Counter())
            count = sum((first - second).values()) + sum((second - first).values())
            if count and copies:
                changed[layer] += count * copies
                where[layer].add(name)

    # Placements added or removed, each with everything it holds
    for name in sorted(set(before.instances) | set(after.instances)):
        old = before.instances.get(name, Counter())
        new = after.instances.get(name, Counter())
        copies = max(used.get(name, 0), used_before.get(name, 0))
        for side, extra in ((before, old - new), (after, new - old)):
            for key, count in extra.items():
                multiple = count * (key[4] * key[5] if len(key) > 2 else 1)
                for layer, shapes in side.flat(key[0]).items():
                    changed[layer] += copies * multiple * shapes
                    where[layer].add(f"{name}/{key[0]}")
    return changed, where


def xor_area(before, after, layer, store):
    """Area in um2 where the two layouts differ on one layer, flattened."""
    regions = []
    for contents in (before, after):
        index = contents.layout.find_layer(*layer)
        top = contents.layout.cell(contents.top)
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
    return (regions[0] ^ regions[1]).area() * before.layout.dbu * before.layout.dbu


# ----------------------------------------------------------------------------
# Case layouts
# ----------------------------------------------------------------------------

def write_case(case, folder):
    """Writes the two layouts that a case file describes, in database units
    of 1 nm."""
    layouts = {"before": db.Layout(), "after": db.Layout()}
    for layout in layouts.values():
        layout.dbu = 0.001
    top = None
    for number, line in enumerate(case.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] == "side":
            continue
        side, cell_name, what = words[:3]
        if side not in ("before", "after", "both") or what not in ("box", "place"):
            sys.exit(f"compare_masks: {case}:{number}: cannot read '{line.strip()}'")
        if cell_name.endswith("_top"):
            top = cell_name
        for name in (("before", "after") if side == "both" else (side,)):
            layout = layouts[name]
            cell = layout.cell(cell_name) or layout.create_cell(cell_name)
            if what == "box":
                layer, datatype = (int(value) for value in words[3].split("/"))
                box = db.Box(*(int(value) for value in words[4:8]))
                cell.shapes(layout.layer(layer, datatype)).insert(box)
            else:
                child = layout.cell(words[3]) or layout.create_cell(words[3])
                place = db.Trans(int(words[4]), int(words[5]))
                cell.insert(db.CellInstArray(child.cell_index(), place))
    if top is None:
        sys.exit(f"compare_masks: {case} names no cell ending in _top")
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name, layout in layouts.items():
        path = folder / f"case_{name}.gds"
        layout.write(str(path))
        paths.append(path)
    return paths, top


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load(path, top_name):
    if not path.is_file():
        sys.exit(f"compare_masks: no layout {path}")
    layout = db.Layout()
    layout.read(str(path))
    names = [cell.name for cell in layout.top_cells()]
    if top_name is None and len(names) == 1:
        top_name = names[0]
    if top_name not in names:
        sys.exit(f"compare_masks: {path} has top cells {' '.join(names) or 'none'}, not {top_name}")
    return Contents(layout, top_name)


def main():
    parser = argparse.ArgumentParser(description="GDS layers changed between two layouts.")
    parser.add_argument("layouts", type=Path, nargs="*", help="the layout before and the layout after")
    parser.add_argument("--case", type=Path, help="case file whose two layouts are written and compared")
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file of the kit")
    parser.add_argument("--layers", nargs="+", required=True, help="LEF layers that may change")
    parser.add_argument("--top", help="top cell, if a layout has several")
    parser.add_argument("--out", type=Path, required=True, help="table of the layers that differ")
    arguments = parser.parse_args()

    lef_names, display = read_technology(arguments.tech)
    unknown = [name for name in arguments.layers if name not in lef_names.values()]
    if unknown:
        sys.exit(f"compare_masks: {' '.join(unknown)} not in the layer map of {arguments.tech}")
    allowed = {number for number, name in lef_names.items() if name in arguments.layers}

    top = arguments.top
    if arguments.case:
        paths, top = write_case(arguments.case, arguments.out.parent)
    elif len(arguments.layouts) == 2:
        paths = arguments.layouts
    else:
        sys.exit("compare_masks: give two layouts or --case")
    before, after = (load(path, top) for path in paths)
    if before.top != after.top:
        sys.exit(f"compare_masks: top cells {before.top} and {after.top} differ")
    if before.layout.dbu != after.layout.dbu:
        sys.exit(f"compare_masks: database units {before.layout.dbu} and {after.layout.dbu} differ")
    print(f"compare_masks: {paths[0]} against {paths[1]}, top {before.top}, "
          f"{len(before.shapes)} and {len(after.shapes)} cells")

    changed, where = differences(before, after)
    store = db.DeepShapeStore()
    store.threads = 4

    # Table of the layers that differ
    failed = []
    rows = []
    if changed:
        print(f"{'verdict':<8} {'layer':<22} {'shapes':>9} {'XOR um2':>12}   cells")
    for layer in sorted(changed):
        name = display.get(layer, lef_names.get(layer[0], "unnamed"))
        label = f"{layer[0]}/{layer[1]} {name}"
        area = xor_area(before, after, layer, store)
        cells = sorted(where[layer])
        places = ", ".join(cells[:3]) + (f" and {len(cells) - 3} more" if len(cells) > 3 else "")
        verdict = "changed" if layer[0] in allowed else "FAIL"
        if verdict == "FAIL":
            failed.append(label)
        print(f"{verdict:<8} {label:<22} {changed[layer]:>9} {area:12.4f}   {places}")
        rows.append(f"{layer[0]}\t{layer[1]}\t{name}\t{verdict}\t{changed[layer]}\t{area:.4f}\t{places}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("layer\tdatatype\tname\tverdict\tshapes\txor_um2\tcells\n"
                             + "".join(row + "\n" for row in rows))

    if failed:
        print(f"compare_masks: {len(failed)} layers outside {' '.join(arguments.layers)} differ: FAIL")
        sys.exit(1)
    if changed:
        print(f"compare_masks: {len(changed)} layers differ, all of them in {' '.join(arguments.layers)}: pass")
    else:
        print("compare_masks: no layer differs: pass")


if __name__ == "__main__":
    main()
