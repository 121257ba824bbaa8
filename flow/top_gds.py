#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ROUTED DESIGN
    # The DEF is read with the platform's layer map, so wires, vias and pins
    # land on the kit's GDS layers. Cells come in as their LEF outlines and
    # are replaced below.
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths would otherwise count from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each GDS is read into the design, and a cell that it holds replaces the
    # LEF outline of the same name. The partition's GDS brings its own tree,
    # whose kit cells then stay one cell each with those of the top.
    read_options = db.LoadLayoutOptions()
    read_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    replaced = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"top_gds: {path} has a database unit of {source.dbu}, the design {layout.dbu}")
        names = {cell.name for cell in source.each_cell()}
        if top.name in names:
            sys.exit(f"top_gds: {path} holds a cell named {top.name}")
        layout.read(path, read_options)
        replaced |= names
        print(f"{path}: {len(names)} cells")

    # Kit cells that the design does not use are dropped with their trees.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Every LEF macro placed in the design must have found a layout.
    macros = set()
    for path in args.lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed & macros - replaced if not (allowed and allowed.fullmatch(name)))
    renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
    if renamed:
        sys.exit(f"top_gds: {len(renamed)} cells were read twice under new names, such as {', '.join(renamed[:8])}")
    if missing:
        sys.exit(f"top_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:8])}")

    layout.write(args.out)
    print(f"wrote {args.out}: top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
