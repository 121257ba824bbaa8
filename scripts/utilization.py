#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import CheckError, read_liberty, read_verilog

TARGET = 0.63

# The floorplan sizes the core for exactly the target, then rounds the
# height to whole 2.16 um steps (up to 1.1 points at this height) and keeps
# one margin row at each edge (0.6 points). Two points cover both.
TOLERANCE = 0.02


def core_area(path):
    """Area of the box around the placement rows of a DEF, in um2. Rows cut
    around the register files still span the core."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    if not units or not rows:
        raise CheckError(f"{path}: no units or no rows")
    dbu = int(units.group(1))
    heights = sorted({int(y) for _, y, _, _ in rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    if not steps:
        raise CheckError(f"{path}: one row only, so its height is unknown")
    left = min(int(x) for x, _, _, _ in rows)
    right = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    bottom = heights[0]
    top = heights[-1] + min(steps)
    return (right - left) * (top - bottom) / (dbu * dbu)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
                sizes[name] = float(width) * float(height)
    if not sizes:
        raise CheckError("no macro size in the LEF files")
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Partition utilization at the floorplan")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the partition")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the register files")
    parser.add_argument("--top", default="dwu_part")
    parser.add_argument("--run", default="-")
    parser.add_argument("--report")
    args = parser.parse_args()

    value = "-"
    verdict = "FAIL"
    try:
        cells = read_liberty(args.lib)
        macros = macro_sizes(args.macro_lef)
        module = read_verilog(args.netlist).get(args.top)
        if module is None:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        cell_area = 0.0
        macro_area = 0.0
        # Register files count with their LEF outline, which is about 2%
        # larger than their Liberty area.
        for cell_name, instance, _ in module.instances:
            if cell_name in macros:
                macro_area += macros[cell_name]
            elif cell_name in cells and cells[cell_name].area is not None:
                cell_area += cells[cell_name].area
            else:
                raise CheckError(f"{instance}: no area for cell {cell_name}")
        core = core_area(args.def_file)
        utilization = (cell_area + macro_area) / core
        print(f"cells {cell_area:.0f} um2, register files {macro_area:.0f} um2, core {core:.0f} um2")
        value = f"{100 * utilization:.1f}"
        verdict = "PASS" if abs(utilization - TARGET) <= TOLERANCE else "FAIL"
    except (CheckError, OSError) as error:
        print(f"utilization: {error}", file=sys.stderr)
    line = f"RESULT part_utilization_pct {value} {100 * TARGET:.0f}+-{100 * TOLERANCE:.0f} {verdict} {args.run}"
    print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(line + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
