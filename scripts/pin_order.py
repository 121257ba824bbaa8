#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry).group(1).lower()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        box = None
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            xl, yl, xh, yh = (int(v) for v in layer.groups()[1:])
            if place.group(3) in ("N", "FN", "S", "FS"):
                box = (x + min(xl, -xh), y + min(yl, -yh), x + max(xh, -xl), y + max(yh, -yl))
            else:
                box = (x + min(yl, -yh), y + min(xl, -xh), x + max(yh, -yl), y + max(xh, -xl))
        pins.append((name.group(1).replace("\\", ""), direction, layer.group(1) if layer else None,
                     (int(place.group(1)), int(place.group(2))) if place else None, box))
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description="Write the west and east pin orders of a placed top DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--west", required=True)
    parser.add_argument("--east", required=True)
    args = parser.parse_args()

    units, (x0, y0, x1, y1), pins = read_def(args.def_file)
    sides = {"west": [], "east": []}
    faults = []
    for name, direction, layer, place, box in pins:
        if box is None:
            faults.append(f"{name} is not placed")
        elif box[0] <= x0 and y0 < box[1] and box[3] < y1:
            sides["west"].append((place[1], name, direction, layer))
        elif box[2] >= x1 and y0 < box[1] and box[3] < y1:
            sides["east"].append((place[1], name, direction, layer))
        else:
            faults.append(f"{name} is at ({place[0] / units:.3f}, {place[1] / units:.3f}), off the west and east edges")
    if not pins:
        faults.append("the DEF has no signal pins")
    if faults:
        for fault in faults:
            print(f"pin_order: {fault}", file=sys.stderr)
        sys.exit(1)

    # North to south, as the neighbours read the edge.
    for side, path in (("west", args.west), ("east", args.east)):
        with open(path, "w") as out:
            out.write(f"# {side} edge of dwu_top, north to south: order, port, direction, layer, y (um)\n")
            for order, (y, name, direction, layer) in enumerate(sorted(sides[side], reverse=True)):
                out.write(f"{order:4d} {name:18s} {direction:6s} {layer:3s} {y / units:9.3f}\n")
        print(f"{side}: {len(sides[side])} pins in {path}")


if __name__ == "__main__":
    main()
