#!/usr/bin/env python3
import argparse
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
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump pad, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap, um")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"top_bumps: no {args.layer} straps of {net} in {args.def_file}")

    # BUMP GRID
    # Each rail has its bumps on a square grid of the pitch, centred on the
    # die. The rails share the rows and alternate along them, half a pitch
    # apart, so both get three rows on a die this shallow.
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    half = args.pad / 2
    lines = []
    for net, offset in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        bumps = []
        column = -int((centre_x - die[0]) // args.pitch) - 1
        while centre_x + offset + column * args.pitch - half <= die[2]:
            x = centre_x + offset + column * args.pitch
            row = -int((centre_y - die[1]) // args.pitch) - 1
            while centre_y + row * args.pitch - half <= die[3]:
                y = centre_y + row * args.pitch
                if die[0] <= x - half and x + half <= die[2] and die[1] <= y - half and y + half <= die[3]:
                    bumps.append((x, y))
                row += 1
            column += 1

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
