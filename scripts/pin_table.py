#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_def  # noqa: E402

NEIGHBOURS = {"west": "cluster ingress", "east": "drain receiver"}

INTERFACES = [
    ("act_", "activation"),
    ("grad_", "gradient"),
    ("ahb_", "registers"),
    ("drain_", "drain"),
    ("scan_", "test"),
    ("test_mode", "test"),
    ("clk", "core clock and reset"),
    ("rst_n", "core clock and reset"),
    ("hclk", "fabric clock and reset"),
    ("hresetn", "fabric clock and reset"),
]

HEAD = """\
Pin order
=========

``dwu_top`` has signal pins on its west and east edges only. The west edge
faces the cluster's ingress side, which drives the activation and gradient
streams, the AHB-Lite port, both clocks and resets, and the test pins. The
east edge faces the receiver of the drain port. The integration notes give
the interfaces and what we assume about the neighbours.

This appendix is generated from the routed top's DEF by ``make pin-table``
(``scripts/pin_table.py``). Pins are moved in the layout, never here, and
the appendix is then generated again.

Pins are counted from 0 at the north end of each edge, the same order as the
``pins_west.txt`` and ``pins_east.txt`` files of the hand-off. The y
coordinate is the centre of the pin shape in um from the block's south edge.
West pins touch x = 0 and east pins touch x = {width} um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - From y (um)
     - To y (um)
     - Shape (um)
{summary}
"""


def interface(name):
    for prefix, label in INTERFACES:
        if name.startswith(prefix):
            return label
    raise SystemExit(f"pin_table: {name} belongs to no known interface")


def main():
    parser = argparse.ArgumentParser(description="Write the pin order appendix from the routed top's DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, (x0, y0, x1, y1), pins = read_def(args.def_file)
    if not pins:
        sys.exit(f"pin_table: {args.def_file} has no signal pins")
    sides = {"west": [], "east": []}
    for name, direction, layer, place, box in pins:
        if box is None:
            sys.exit(f"pin_table: {name} is not placed")
        if box[0] <= x0:
            side = "west"
        elif box[2] >= x1:
            side = "east"
        else:
            sys.exit(f"pin_table: {name} lies on neither the west nor the east edge")
        if not (y0 < box[1] and box[3] < y1):
            sys.exit(f"pin_table: {name} reaches past the north or south edge")
        sides[side].append((place[1], name, direction, layer, box))

    # North to south, as pin_order.py writes the hand-off files.
    summary = []
    sections = []
    for side in ("west", "east"):
        rows = sorted(sides[side], reverse=True)
        if not rows:
            sys.exit(f"pin_table: no pins on the {side} edge")
        layers = Counter(row[3] for row in rows)
        shapes = Counter(((box[2] - box[0]) / units, (box[3] - box[1]) / units) for *_, box in rows)
        centres = [(row[4][1] + row[4][3]) / 2 / units for row in rows]
        summary.append(
            f"   * - {side.capitalize()}\n"
            f"     - {len(rows)}\n"
            f"     - {', '.join(f'{layer} ({count})' for layer, count in sorted(layers.items()))}\n"
            f"     - {min(centres):.3f}\n"
            f"     - {max(centres):.3f}\n"
            f"     - {', '.join(f'{w:.3f} x {h:.3f}' for w, h in sorted(shapes))}")

        title = f"{side.capitalize()} edge"
        lines = [title, "-" * len(title), "",
                 ".. csv-table::",
                 '   :header: "Order", "Pin", "Direction", "Layer", "y (um)", "Interface", "Neighbour"',
                 "   :widths: 8, 22, 12, 8, 12, 24, 20", ""]
        for order, ((_, name, direction, layer, box), centre) in enumerate(zip(rows, centres)):
            lines.append(f'   {order}, ``{name}``, {direction}, {layer}, {centre:.3f}, '
                         f'{interface(name)}, {NEIGHBOURS[side]}')
        sections.append("\n".join(lines))

    text = HEAD.format(width=f"{(x1 - x0) / units:.3f}", summary="\n".join(summary))
    with open(args.out, "w") as out:
        out.write(text + "\n" + "\n\n".join(sections) + "\n")
    print(f"pin_table: {len(sides['west'])} west and {len(sides['east'])} east pins in {args.out}")


if __name__ == "__main__":
    main()
