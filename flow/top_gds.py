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
    # Each cell placed in the DEF takes the layout of the same name from the
    # first GDS that has it. A partition brings its whole tree of cells.
    replaced = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"top_gds: {path} has a database unit of {source.dbu}, the design {layout.dbu}")
        for cell in list(layout.each_cell()):
            name = cell.name
            if cell.cell_index() == top.cell_index() or name in replaced:
                continue
            found = source.cell(name)
            if found is None:
                continue
            cell.clear()
            cell.copy_tree(found)
            replaced.add(name)
        print(f"{path}: {len(replaced)} cells replaced so far")

    # Every LEF macro placed in the design must have found a layout.
    macros = set()
    for path in args.lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed & macros - replaced if not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit(f"top_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:8])}")

    layout.write(args.out)
    print(f"wrote {args.out}: top cell {top.name}, {len(replaced)} cells from GDS")


if __name__ == "__main__":
    main()
