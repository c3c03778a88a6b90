#!/usr/bin/env python3
# ============================================================================
# def_to_gds.py : routed DEF merged with cell and SRAM layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose top-level pin shapes are drawn as well
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--allow-empty", default="", help="names of cells that may have no layout")
    args = parser.parse_args()

    # ---------------------------------------------------------------- read
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        print(f"GDS FAIL: no top cell in {args.def_file}")
        return 1

    # ---------------------------------------------------------------- cell layouts
    # Each cell's layout takes the place of the abstract that the LEF gave
    # it, and cells that the design does not use are dropped again.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # ---------------------------------------------------------------- empty cells
    # Every placed master must come with a layout; an abstract alone would
    # leave its devices out of the GDS.
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if not (args.allow_empty and name.startswith(args.allow_empty)):
                empty.append(name)
    if empty:
        print(f"GDS FAIL: {len(empty)} masters without a layout, first {empty[0]}")
        return 1

    # ---------------------------------------------------------------- pin shapes
    # The DEF reader puts the block's pins on the pin datatype only. They are
    # drawn on the metal too, so that the chip's wires meet real metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in PIN_LAYERS and info.datatype == PIN_DATATYPE:
            target = layout.layer(info.layer, DRAWING_DATATYPE)
            shapes = top.shapes(index)
            copied += shapes.size()
            top.shapes(target).insert(shapes)

    # ---------------------------------------------------------------- write
    layout.write(args.output)
    box = top.dbbox()
    print(f"GDS: {args.output} top {top.name}, {len(used)} masters, "
          f"{copied} pin shapes drawn, {box.width():.2f} x {box.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
