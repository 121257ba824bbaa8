#!/usr/bin/env python3
import argparse
import math
import re
import sys

from netlist import CheckError, read_liberty

LANES = 8
LANE_REGISTER = re.compile(r"^u_lane_array\.g_lane\[(\d+)\]\.(?:u_(gate|up)_lane\.|x\[)")
ACC_MACRO = re.compile(r"^u_acc_ctrl\.u_acc_(gate|up)_(\d)\.u_macro$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PINS = {"SE", "SI"}
OTHER = "other"


# DEF AND LEF
def statements(path, text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {section} section")
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip()]


def read_def(path):
    """Placed components and the pins of each net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no units")
    dbu = float(units.group(1))

    components = {}
    for item in statements(path, text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if not match:
            raise CheckError(f"{path}: component not placed or not read: {item[:100]}")
        name, master, x, y = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)

    nets = []
    for item in statements(path, text, "NETS"):
        if not item.startswith("-"):
            raise CheckError(f"{path}: net not read: {item[:100]}")
        head = re.split(r"\n\s*\+", item, maxsplit=1)[0]
        nets.append([(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    if not components or not nets:
        raise CheckError(f"{path}: no components or no nets")
    return components, nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    if not sizes:
        raise CheckError("no cell size in the LEF files")
    return sizes


# LANE MEMBERSHIP
# Only registers keep their hierarchy in their names. A logic cell joins a
# lane when every data pin that its outputs reach belongs to that lane. Logic
# that reaches both the gate and the up lane of one index (the activation
# register and what synthesis shares behind it) is kept apart as "shared".
def combine(found):
    found.discard(None)
    if not found:
        return None
    if OTHER in found or len({lane for _, lane in found}) > 1:
        return OTHER
    if len(found) == 1:
        return found.pop()
    return ("shared", found.pop()[1])


def label_cells(components, nets, cells, macros):
    driver_nets = {}
    sinks_of_net = []
    for index, pins in enumerate(nets):
        sinks = []
        for inst, pin in pins:
            if inst == "PIN":
                sinks.append((None, None))
                continue
            if inst not in components:
                raise CheckError(f"net pin on an unknown instance {inst}")
            master = components[inst][0]
            cell = cells.get(master)
            if cell is None and master not in macros:
                raise CheckError(f"no Liberty view of {master}")
            if cell is not None and pin in cell.outputs:
                driver_nets.setdefault(inst, []).append(index)
            elif cell is None or not (pin in cell.clocks or pin in SCAN_PINS):
                sinks.append((inst, pin))
        sinks_of_net.append(sinks)

    labels = {}
    for name, (master, _, _) in components.items():
        cell = cells.get(master)
        if master in macros or (cell is not None and (cell.sequential or cell.clock_gate)):
            match = LANE_REGISTER.match(name)
            labels[name] = (match.group(2) or "shared", int(match.group(1))) if match else OTHER

    def sinks(inst):
        for index in driver_nets.get(inst, []):
            for sink, _ in sinks_of_net[index]:
                yield sink

    # An explicit stack, because a long adder chain would overflow Python's
    # recursion limit. A cell met again on its own path is a loop and counts
    # as other logic.
    def resolve(start):
        stack = [start]
        open_cells = set()
        while stack:
            inst = stack[-1]
            if inst in labels:
                stack.pop()
                continue
            if inst not in open_cells:
                open_cells.add(inst)
                pending = [sink for sink in sinks(inst) if sink is not None and sink not in labels and sink not in open_cells]
                if pending:
                    stack.extend(pending)
                    continue
            labels[inst] = combine({labels.get(sink, OTHER) if sink is not None else OTHER for sink in sinks(inst)})
            open_cells.discard(inst)
            stack.pop()

    for name, (master, _, _) in components.items():
        if name not in labels and not PHYSICAL_ONLY.match(master):
            resolve(name)
    return labels


# REPORT
def report(stage, path, cells, sizes, macros):
    components, nets = read_def(path)

    # The centre line of a pair is where its gate macro abuts its up macro.
    pairs = {}
    for name, (master, x, _) in components.items():
        match = ACC_MACRO.match(name)
        if match:
            pairs.setdefault(int(match.group(2)), {})[match.group(1)] = (x, x + sizes[master][0])
    if sorted(pairs) != [0, 1, 2, 3] or any(len(pair) != 2 for pair in pairs.values()):
        raise CheckError(f"{path}: expected the gate and up macros of groups 0 to 3")
    centre = {group: (pair["gate"][1] + pair["up"][0]) / 2.0 for group, pair in pairs.items()}
    quarter = (centre[3] - centre[0]) / 3.0

    members = {}
    for name, label in label_cells(components, nets, cells, macros).items():
        if label not in (None, OTHER):
            master, x, y = components[name]
            width, height = sizes[master]
            members.setdefault(label, []).append((x + width / 2.0, y + height / 2.0, width * height))
    rows = [(set_name, lane) for set_name in ("gate", "up", "shared") for lane in range(LANES)]
    missing = [f"{set_name} {lane}" for set_name, lane in rows if (set_name, lane) not in members]
    if missing:
        raise CheckError(f"{path}: no cells found for {', '.join(missing)}")

    lines = [f"{stage}: {path}",
             f"{'lane':<9} {'group':>5} {'cells':>6} {'area':>7} {'x':>7} {'y':>6} {'sd x':>6} {'sd y':>6} "
             f"{'offset':>7} {'side':>6} {'quarter':>7}"]
    area_by_set = {"gate": 0.0, "up": 0.0}
    side_area = 0.0
    quarter_area = 0.0
    for set_name, lane in rows:
        group = lane // 2
        points = members[(set_name, lane)]
        area = sum(a for _, _, a in points)
        mean_x = sum(x * a for x, _, a in points) / area
        mean_y = sum(y * a for _, y, a in points) / area
        sd_x = math.sqrt(sum(a * (x - mean_x) ** 2 for x, _, a in points) / area)
        sd_y = math.sqrt(sum(a * (y - mean_y) ** 2 for _, y, a in points) / area)
        inside = sum(a for x, _, a in points if abs(x - centre[group]) < quarter / 2.0)

        # Offset and side count the planned side as positive: west of the
        # centre line for gate lanes, east for up lanes. Shared logic has no
        # planned side and shows its plain offset.
        sign = {"gate": -1.0, "up": 1.0, "shared": 1.0}[set_name]
        offset = sign * (mean_x - centre[group])
        side = "-"
        if set_name != "shared":
            on_side = sum(a for x, _, a in points if sign * (x - centre[group]) > 0.0)
            side = f"{100.0 * on_side / area:.1f}%"
            area_by_set[set_name] += area
            side_area += on_side
            quarter_area += inside
        lines.append(f"{set_name + ' ' + str(lane):<9} {group:>5} {len(points):>6} {area:>7.1f} {mean_x:>7.1f} {mean_y:>6.1f} "
                     f"{sd_x:>6.1f} {sd_y:>6.1f} {offset:>7.1f} {side:>6} {100.0 * inside / area:>6.1f}%")

    lane_area = area_by_set["gate"] + area_by_set["up"]
    lines.append(f"gate and up lanes: {100.0 * side_area / lane_area:.1f}% of their cell area on the planned side, "
                 f"{100.0 * quarter_area / lane_area:.1f}% within the quarter of their group")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Placement of the gate and up lanes against their register-file pair")
    parser.add_argument("defs", nargs="+", help="NAME=FILE, a placed or routed DEF of the partition")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and register files")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and register files")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        cells = read_liberty(args.lib)
        sizes = read_sizes(args.lef)
        macros = {name for name in sizes if name.startswith("fakeregfile")}
        for item in args.defs:
            name, _, path = item.rpartition("=")
            lines += report(name or path, path, cells, sizes, macros)
    except (CheckError, OSError) as error:
        print(f"lane_report: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
