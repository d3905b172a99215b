#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : merge a routed DEF with the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader options
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The LEF files are named in full, since the technology's own paths count
    # from the DEF's folder and a miss drops every via with a warning only.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # The reader draws each cell from its LEF. Those cells are emptied, so
    # that the kit's layouts fill them by name, and only vias are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Top cell and its tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            empty.append(cell.name)
            continue
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream_gds: cell {cell.name} is placed nowhere")
            errors += 1
    if empty:
        print(f"stream_gds: left empty by rule: {', '.join(sorted(empty))}")

    # Block pins are drawn on the pin datatype only. Their shapes are copied
    # to the drawn datatype too, so that wires of a parent level end on metal.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        drawn = merged.layer(info.layer, args.drawn_datatype)
        shapes = merged_top.shapes(index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            merged_top.shapes(drawn).insert(shape)
            copied += 1
    print(f"stream_gds: {copied} pin shapes copied from datatype {args.pin_datatype} "
          f"to {args.drawn_datatype}")

    # Written through a temporary name, so the format is given.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(args.out, save)
    print(f"stream_gds: wrote {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
