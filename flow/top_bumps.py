#!/usr/bin/env python3
import argparse
import math
import re
import sys


def read_straps(path, layer):
    """{net: [(x, y_low, y_high)]} of the vertical supply straps on a layer, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"%s \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % layer, block):
            if x0 == x1:
                straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="distance between neighbouring bumps of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump pad, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap, um")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"top_bumps: no {args.layer} straps of {net} in {args.def_file}")

    # BUMP GRID
    # The rails alternate on a square array like a checkerboard, so every row
    # and every column of the array carries both rails. The array pitch is
    # the rail pitch over the square root of two, which keeps one bump of
    # each rail per pitch squared. The array is symmetric about the die
    # centre: a bump column runs through the centre and the rows lie half an
    # array pitch either side of it.
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    half = args.pad / 2
    step = args.pitch / math.sqrt(2.0)
    columns = int((die[2] - die[0]) / step) + 2
    rows = int((die[3] - die[1]) / step) + 2
    lines = []
    for net, parity in (("VDD", 0), ("VSS", 1)):
        bumps = []
        for column in range(-columns, columns + 1):
            for row in range(-rows, rows):
                if (column + row) % 2 != parity:
                    continue
                x = centre_x + column * step
                y = centre_y + (row + 0.5) * step
                if die[0] <= x - half and x + half <= die[2] and die[1] <= y - half and y + half <= die[3]:
                    bumps.append((x, y))

        # FEED POINTS
        # A pad feeds every strap of its rail that runs under it, at points
        # along the strap over the pad's length.
        points = []
        for x, y in bumps:
            for strap_x, low, high in straps[net]:
                if abs(strap_x - x) > half:
                    continue
                count = int(args.pad // args.step) + 1
                for index in range(count):
                    point_y = y - half + index * args.step
                    if low <= point_y <= high:
                        points.append((strap_x, point_y))
        if not points:
            sys.exit(f"top_bumps: no {net} strap runs under a pad")
        print(f"# {net}: {len(bumps)} bumps, {len(points)} feed points", file=sys.stderr)
        lines.append(f"sources.{net} = [" + ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
