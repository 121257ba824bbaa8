#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}

FILES = [
    ("dwu_top.gds", "Layout of the top with the four partitions merged in"),
    ("dwu_part.gds", "Layout of the partition"),
    ("dwu_top.lef", "Abstract of the top: outline, signal pins, supply pins on M9, blockages on M1 to M8"),
    ("dwu_part.lef", "Abstract of the partition: outline, signal pins on M3 and M5, supply pins on M6"),
    ("dwu_top_slow.lib", None),
    ("dwu_top_fast.lib", None),
    ("dwu_part_slow.lib", None),
    ("dwu_part_typ.lib", None),
    ("dwu_part_fast.lib", None),
    ("dwu_top.v", "Routed netlist of the top, with the partitions as instances of ``dwu_part``"),
    ("dwu_part.v", "Routed netlist of the partition"),
    ("dwu_top.def", "Placed and routed top, spare cells in, with the partitions as instances of ``dwu_part``"),
    ("dwu_part.def", "Placed and routed partition, spare cells in"),
    ("dwu_top.spef", "Parasitics of the top, for SS and FF"),
    ("dwu_part.spef", "Parasitics of the partition, for SS and FF"),
    ("dwu_top_func.sdc", "Constraints of the top in functional mode"),
    ("dwu_top_shift.sdc", "Constraints of the top in scan shift"),
    ("dwu_part_func.sdc", "Port budgets of the partition in functional mode"),
    ("dwu_part_shift.sdc", "Port budgets of the partition in scan shift"),
    ("pins_west.txt", "West edge pins, north to south, with direction, layer and y"),
    ("pins_east.txt", "East edge pins, north to south, with direction, layer and y"),
    ("view_checks.txt", "Results of the view checks below"),
]

NOTES = """
Corners and parasitics
----------------------

The kit's extraction rules hold a single model, so each level was extracted
once and the same SPEF serves at SS and at FF. The timing views were written
one corner a session from the routed database with that SPEF. The register
files inside the partition have a typical timing view only, so figures that
pass through them are estimates.

Timing views
------------

* The views were written without drivers on the inputs. Apply your own
  driver when the block is instantiated.
* No mode was set, so ``scan_en`` is free and both the functional and the
  scan arcs are present. Every clock pin carries its insertion delay as
  ``min_clock_tree_path`` and ``max_clock_tree_path``.
* Setup and hold arcs include the 5% on-chip variation of our constraints.
  Delay arcs carry none and are derated by the reader like any cell.
* ``dwu_top`` is complete on its own. The partition views are needed only
  to time ``dwu_top.v``, where each partition is an instance of
  ``dwu_part``.

Spare cells
-----------

Both levels hold clusters of spare cells for later fixes in the metal and
via layers alone. Every spare instance is named ``spare_<cluster>_<type><n>``,
its inputs are tied to its cluster's tie cells through the nets
``spare_<cluster>_hi`` and ``spare_<cluster>_lo``, and its outputs are open.
The netlists, DEF, SPEF and GDS hold them; the timing views have no arc
through them. Spare flops are on no scan chain, and their ``SE`` pins are
tied low. A fix that uses them changes only the metal and via layers of its
level, and every view of that level must then be written again.

Abstract and pins
-----------------

The top's abstract blocks M1 to M8 over the whole outline, because M8 holds
supply straps that are not pins. M9 holds only the ``VDD`` and ``VSS``
straps, which are the supply pins. Every shape of the abstract is clipped to
the outline.
{overhang}
Signal pins alternate between M4 and M6 on the west and east
edges, and the pin files list them in order.

Constraints
-----------

Each constraint file was read on its routed level with propagated clocks
and written back with every figure resolved, so it needs no other file. Port
budgets count from a register whose clock arrival lies nearest the mean of
its clock, at SS and FF alike. The partition files hold the budgets that the
top's tap registers must meet around each partition.

Checks
------

``make handoff-check`` compares each abstract with its GDS (outline, and
every pin as a labelled shape on the same layer and place) and each timing
view with its routed level, timed again in a fresh session at the same
corner through a few named interface paths. ``view_checks.txt`` holds the
results, each with the limit it was held to. The netlists are proved equal to the RTL by the block's own
equivalence runs, which are not repeated here. The register files have no
layout, so they are empty cells in both GDS files.
"""


def corner_text(path, corner):
    text = open(path).read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        sys.exit(f"handoff_readme: {path} gives no nominal voltage and temperature")
    return f"{CORNERS[corner]}, {float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def size_text(size):
    for unit, scale in (("MB", 1 << 20), ("kB", 1 << 10)):
        if size >= scale:
            return f"{size / scale:.1f} {unit}"
    return f"{size} B"


def main():
    parser = argparse.ArgumentParser(description="Write the README of the hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    missing = []
    for name, content in FILES:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        if content is None:
            level, corner = re.fullmatch(r"(dwu_\w+?)_(slow|typ|fast)\.lib", name).groups()
            content = f"Timing view of ``{level}`` at {corner_text(path, corner)}"
        rows.append(f"   * - ``{name}``\n     - {size_text(os.path.getsize(path))}\n     - {content}")
    if missing:
        sys.exit(f"handoff_readme: missing or empty in {args.folder}: {', '.join(missing)}")
    known = {name for name, _ in FILES} | {os.path.basename(args.out)}
    extra = sorted(set(os.listdir(args.folder)) - known)
    if extra:
        sys.exit(f"handoff_readme: files without a description in {args.folder}: {', '.join(extra)}")

    checks = open(os.path.join(args.folder, "view_checks.txt")).read()
    results = [line for line in checks.splitlines() if line.startswith(("PASS", "FAIL"))]
    top_check = re.search(r"^\S+ abstract dwu_top\.lef .*?(?=^\S|\Z)", checks, re.M | re.S)
    if not top_check:
        sys.exit("handoff_readme: view_checks.txt has no result for the top's abstract")
    reach = re.search(r"the GDS reaches ([\d.]+) um past the outline", top_check.group(0))
    overhang = (f"In the GDS, shapes of the top reach {float(reach.group(1)) * 1000:.0f} nm past the outline."
                if reach else "No shape of the top's GDS reaches past the outline.")
    with open(args.out, "w") as out:
        out.write("Sulphurbottom-DWU hand-off views\n"
                  "================================\n\n"
                  "``dwu_top`` is the gated-MLP gradient unit of one compute cluster. It holds\n"
                  "four instances of the hardened partition ``dwu_part`` (``u_part_nw`` and\n"
                  "``u_part_ne`` in R0, ``u_part_sw`` and ``u_part_se`` in MX). This folder holds\n"
                  "the views of the routed layout, written by ``make handoff``.\n\n"
                  "Files\n-----\n\n"
                  ".. list-table::\n   :header-rows: 1\n\n"
                  "   * - File\n     - Size\n     - Content\n")
        out.write("\n".join(rows) + "\n")
        out.write(NOTES.format(overhang=overhang))
        out.write("\nThe last check run gave:\n\n")
        out.write("\n".join(f"* {line}" for line in results) + "\n")


if __name__ == "__main__":
    main()
