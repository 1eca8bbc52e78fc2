#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and macros' layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # DEF READ
    # The map puts pin shapes on drawing and pin datatypes and their labels on text.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # CELL LAYOUTS
    # Cells from LEF hold only their abstracts: empty them and read the drawn ones.
    # The router's vias stay, their cells are named VIA_*.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    known = {cell.name for cell in layout.each_cell()}
    for path in args.gds:
        layout.read(path)

    # CHECK
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in known and cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # WRITE
    # Only the design's own tree is written, not the rest of the libraries.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    # Without dates the same layout streams to the same bytes, so its checksum can be given.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.output, options)
    print(f"wrote {args.output}: {len(list(result.each_cell()))} cells")


if __name__ == "__main__":
    main()
