#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells with no layout, as name patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # LEF paths in the technology file count from the DEF's folder, so they
    # are replaced by absolute ones.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # CELL LAYOUT
    # The abstracts that the DEF reader made for library cells and black
    # boxes are emptied, and the libraries fill them. Vias stay as drawn.
    library = set()
    for path in args.gds:
        names = db.Layout()
        names.read(path)
        library |= {cell.name for cell in names.each_cell()}
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used:
        if name in library or any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    # CHECK
    # Every cell that the design places needs its layout, except the black
    # boxes, which stay empty so that sign-off compares their pins alone.
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            empty.append(name)
    if empty:
        sys.exit("gds.py: no layout for " + ", ".join(empty))

    # WRITE
    # Only the design's own hierarchy is kept, not the rest of the libraries.
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep:
            layout.delete_cell(index)
    layout.write(args.out)
    print(f"gds.py: wrote {args.out}, {len(keep)} cells")


if __name__ == "__main__":
    main()
