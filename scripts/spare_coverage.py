#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import CheckError
from utilization import core_area

LIMIT_UM = 20.0
PLANNED_TYPES = ("INV", "BUF", "NAND2", "NOR2", "AOI21", "OAI21", "XOR", "SDFH", "TIEHI", "TIELO")
GRID_CLUSTER = re.compile(r"c\d+$")
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
BLOCKS = ("BLOCK", "RING", "PAD", "COVER")
ROTATED = {"E", "W", "FE", "FW"}


def read_lef(paths):
    """Size and class of every macro of the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            if size and kind:
                masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    if not masters:
        raise CheckError("no macro with a size and class in the LEF files")
    return masters


def read_components(path):
    """Name, master and placement (x, y, orientation in um) of each component."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError(f"{path}: no units or no COMPONENTS section")
    dbu = int(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component '{statement[:80]}'")
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu, placed.group(3)) if placed else None
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {section.group(1)} and holds {len(components)}")
    return components


def row_box(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    rows = [[int(v) for v in row] for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    return (min(x for x, _, _, _ in rows) / dbu, heights[0] / dbu,
            max(x + count * step for x, _, count, step in rows) / dbu, (heights[-1] + pitch) / dbu)


def spare_type(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    base = re.sub(r"x[p\d].*$", "", base)
    return "XOR" if base in ("XOR2", "XNOR2") else base


class Layout:
    def __init__(self, path, masters, prefix):
        self.cells = []
        self.spares = []
        self.cell_area = 0.0
        self.spare_area = 0.0
        self.macro_area = 0.0
        self.core = core_area(path)
        core = row_box(path)
        for name, master, location in read_components(path):
            if master not in masters:
                raise CheckError(f"{name}: no LEF macro {master}")
            width, height, kind = masters[master]
            if kind.startswith(PHYSICAL_ONLY):
                continue
            if location is None:
                raise CheckError(f"{name} ({master}) is not placed")
            x, y, orient = location
            if orient in ROTATED:
                width, height = height, width
            if kind.startswith(BLOCKS):
                # A block counts whole where it reaches into the rows, as the
                # register files do at the partition. The top's partitions
                # lie outside its rows and do not count.
                if x < core[2] and x + width > core[0] and y < core[3] and y + height > core[1]:
                    self.macro_area += width * height
                continue
            centre = (x + width / 2, y + height / 2)
            if name.replace("\\", "").startswith(prefix):
                self.spares.append((name, master, centre))
                self.spare_area += width * height
            else:
                self.cells.append((name, centre))
                self.cell_area += width * height

    def utilization(self, spares):
        return (self.cell_area + self.macro_area + (self.spare_area if spares else 0.0)) / self.core


def clusters_of(spares, prefix):
    clusters = {}
    for name, master, centre in spares:
        key = name.replace("\\", "")[len(prefix):].split("_")[0]
        clusters.setdefault(key, []).append((spare_type(master), centre))
    return clusters


def serve_distance(point, by_type):
    """A cluster serves a cell at the largest distance, over the spare types,
    to its nearest member of that type."""
    worst = 0.0
    for centres in by_type.values():
        nearest = min(abs(point[0] - x) + abs(point[1] - y) for x, y in centres)
        worst = max(worst, nearest)
    return worst


def cluster_shape(members):
    by_type = {}
    for kind, centre in members:
        by_type.setdefault(kind, []).append(centre)
    xs = [x for _, (x, _) in members]
    ys = [y for _, (_, y) in members]
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    radius = max(abs(x - middle[0]) + abs(y - middle[1]) for _, (x, y) in members)
    return by_type, middle, radius


def main():
    parser = argparse.ArgumentParser(description="Distance from every standard cell to a complete cluster of spare cells")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and blocks")
    parser.add_argument("--before", help="DEF of the routed layout before the spare stage")
    parser.add_argument("--level", default="part")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="distance limit, um")
    parser.add_argument("--run", default="-")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    distance = "-"
    missing = "-"
    verdict = "FAIL"
    types_verdict = "FAIL"
    try:
        masters = read_lef(args.lef)
        layout = Layout(args.def_file, masters, args.prefix)
        if not layout.cells:
            raise CheckError(f"{args.def_file}: no standard cell")
        clusters = clusters_of(layout.spares, args.prefix)
        mix = set()
        for key, members in clusters.items():
            if GRID_CLUSTER.match(key):
                mix.update(kind for kind, _ in members)
        complete = {key: members for key, members in clusters.items() if mix and mix <= {kind for kind, _ in members}}
        types = {}
        for members in clusters.values():
            for kind, _ in members:
                types[kind] = types.get(kind, 0) + 1

        lines.append(f"{len(clusters)} clusters, {len(complete)} complete, {len(layout.spares)} spares, "
                     f"{len(layout.cells)} standard cells")
        lines.append("spares by type: " + (", ".join(f"{kind} {count}" for kind, count in sorted(types.items())) or "none"))
        lines.append("mix of the grid clusters: " + (" ".join(sorted(mix)) or "none"))
        incomplete = sorted(key for key in clusters if key not in complete)
        if incomplete:
            lines.append("not complete: " + " ".join(incomplete))
        lines.append(f"spare area {layout.spare_area:.1f} um2, {100 * layout.spare_area / layout.cell_area:.2f}% of "
                     f"{layout.cell_area:.0f} um2 of standard cells")
        before = ""
        if args.before:
            start = Layout(args.before, masters, args.prefix)
            before = f", {100 * start.utilization(True):.1f}% before the spare stage ({len(start.cells) + len(start.spares)} standard cells)"
        lines.append(f"utilization {100 * layout.utilization(True):.1f}% with the spares, "
                     f"{100 * layout.utilization(False):.1f}% without{before}; core {layout.core:.0f} um2, "
                     f"blocks in it {layout.macro_area:.0f} um2")

        absent = [kind for kind in PLANNED_TYPES if kind not in mix]
        missing = str(len(absent))
        types_verdict = "PASS" if not absent else "FAIL"
        if absent:
            lines.append("planned types missing from the grid clusters: " + " ".join(absent))

        if not complete:
            raise CheckError("no cluster holds every spare type")
        shapes = [(key,) + cluster_shape(members) for key, members in complete.items()]
        worst = (-1.0, None, None)
        beyond = 0
        for name, centre in layout.cells:
            # Clusters in order of a lower bound on their distance; the search
            # stops once no later cluster can serve the cell better.
            order = sorted((abs(centre[0] - middle[0]) + abs(centre[1] - middle[1]) - radius, key, by_type)
                           for key, by_type, middle, radius in shapes)
            nearest = (float("inf"), None)
            for bound, key, by_type in order:
                if bound >= nearest[0]:
                    break
                nearest = min(nearest, (serve_distance(centre, by_type), key))
            if nearest[0] > args.limit:
                beyond += 1
            if nearest[0] > worst[0]:
                worst = (nearest[0], name, nearest[1])
        lines.append(f"worst cell {worst[1]} at {worst[0]:.2f} um from cluster {worst[2]}; "
                     f"{beyond} cells beyond {args.limit:g} um")
        distance = f"{worst[0]:.2f}"
        verdict = "PASS" if worst[0] <= args.limit else "FAIL"
    except (CheckError, OSError, ValueError, AttributeError) as error:
        print(f"spare_coverage: {error}", file=sys.stderr)
        lines.append(f"spare_coverage: {error}")
    lines.append(f"RESULT {args.level}_spare_distance_um {distance} <={args.limit:g} {verdict} {args.run}")
    lines.append(f"RESULT {args.level}_spare_types_missing {missing} <=0 {types_verdict} {args.run}")
    print("\n".join(line for line in lines if not line.startswith("spare_coverage: ")))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if verdict == types_verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
