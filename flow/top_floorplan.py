#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Vertical pins of the partition sit on M3 (0.036) and M5 (0.048) tracks, and
# cells on 0.054 sites, so partition origins step by the common multiple.
MACRO_X_STEP = 0.432
TRACKS = {
    "M4": (0.012, 0.048),
    "M6": (0.016, 0.064),
}
CHANNEL_LIMIT = 12.0
ASPECT = 4.0
TAP_DEPTH = 10.8
TAP_SIDE = 4.32
CENTRE_HALF_WIDTH = 10.8
EDGE_DEPTH = 21.6

# Spine supply straps on M6, as built by the grid script.
M6_STRAP_OFFSET = 2.7
M6_STRAP_PITCH = 5.4
M6_STRAP_WIDTH = 0.288
M6_STRAP_SPACING = 0.096
M6_CLEARANCE = 0.1

# Share of the spine's east-west tracks on M4 and M6 that long wires may take.
# The rest goes to local wiring, the pin fields and the M6 straps.
THROUGH_SHARE = 0.5

PARTITIONS = ("u_part_nw", "u_part_sw", "u_part_ne", "u_part_se")


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def read_lef_macro(path, name):
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (name, name), text, re.S)
    if not body:
        sys.exit(f"top_floorplan: no macro {name} in {path}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = {}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2))]
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2)).group(1).lower()
        if rects:
            pins[pin.group(1)] = (rects[0], direction)
    return width, height, pins


def read_cell_areas(paths):
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.S):
            areas[name] = float(width) * float(height)
    return areas


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"module\s+%s\s*\((.*?)endmodule" % top, text, re.S)
    if not module:
        sys.exit(f"top_floorplan: no module {top} in {path}")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    return ports, [(master, name.strip()) for master, name in instances if master not in ("input", "output", "wire", "assign", "module")]


def track_positions(layer, low, high, blocked):
    offset, pitch = TRACKS[layer]
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    spots = [offset + i * pitch for i in range(first, last + 1)]
    return [y for y in spots if not any(a <= y <= b for a, b in blocked)]


def spread(names, low, high, blocked):
    # Alternate M4 and M6 down the edge, and spread each layer's pins evenly
    # over its free tracks, north to south, at least two tracks apart.
    placed = {}
    for parity, layer in enumerate(("M4", "M6")):
        mine = names[parity::2]
        free = sorted(track_positions(layer, low, high, blocked if layer == "M6" else []), reverse=True)
        step = len(free) / len(mine)
        if step < 2:
            sys.exit(f"top_floorplan: {len(mine)} pins on {layer} but only {len(free)} free tracks")
        for index, name in enumerate(mine):
            placed[name] = (layer, free[int(index * step + step / 2)])
    return [(name, *placed[name]) for name in names]


def bits(ports, name):
    found = [p for p in ports if p == name or p.startswith(name + "[")]
    return sorted(found, key=lambda p: int(p[p.index("[") + 1:-1]) if "[" in p else -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    part_width, part_height, part_pins = read_lef_macro(args.part_lef, "dwu_part")
    ports, instances = read_netlist(args.netlist, "dwu_top")
    areas = read_cell_areas(args.cell_lef)

    # OUTLINE
    # The two partitions of a half abut the die's west and east edges, the
    # channel between them stays under the limit, and the die is 4:1, which
    # leaves the spine as whatever height the outline allows.
    channel = snap_down(CHANNEL_LIMIT, MACRO_X_STEP)
    while (part_width + channel) % MACRO_X_STEP > 1e-6 and channel > 0:
        channel -= SITE_WIDTH
    die_width = 2 * part_width + channel
    spine = snap_down(die_width / ASPECT - 2 * part_height, ROW_HEIGHT)
    die_height = 2 * part_height + spine
    spine_low = part_height
    spine_high = part_height + spine

    # SPINE DEMAND
    # Signals that cross the die's centre line: one copy of the broadcast and
    # the gradient beat, the west half's merged drain beat with its group,
    # and control pins of the two west partitions.
    def count(prefix, direction):
        return sum(1 for name, (rect, way) in part_pins.items() if name.startswith(prefix) and way == direction)

    crossing = (count("act_", "input") + count("grad_", "input") + count("drain_", "output") + 2
                + 2 * sum(1 for name in part_pins if name.split("[")[0] in ("act_credit", "grad_credit", "drain_slot", "stat_idle", "stat_nan")))
    tracks_per_um = 1 / TRACKS["M4"][1] + 1 / TRACKS["M6"][1]
    needed = crossing / (THROUGH_SHARE * tracks_per_um)
    if needed > spine:
        sys.exit(f"top_floorplan: the spine is {spine:.1f} um but {crossing} crossing signals need {needed:.1f} um")

    top_area = sum(areas.get(master, 0.0) for master, name in instances if master != "dwu_part")
    missing = sorted({master for master, name in instances if master != "dwu_part" and master not in areas})
    if missing:
        sys.exit(f"top_floorplan: no LEF size for {', '.join(missing[:5])}")
    # The core is the whole die, so that the partitions lie inside it, but
    # rows are kept in the spine alone.
    core = (0.0, 0.0, die_width, die_height)
    core_area = die_width * spine

    # PARTITIONS
    east_x = part_width + channel
    places = {
        "u_part_nw": (0.0, spine_high, "R0"),
        "u_part_sw": (0.0, 0.0, "MX"),
        "u_part_ne": (east_x, spine_high, "R0"),
        "u_part_se": (east_x, 0.0, "MX"),
    }
    names = {}
    for master, name in instances:
        if master == "dwu_part":
            for short in PARTITIONS:
                if name.endswith(short):
                    names[short] = name.lstrip("\\")
    if sorted(names) != sorted(PARTITIONS):
        sys.exit(f"top_floorplan: partition instances found: {sorted(names.values())}")

    # TAP REGIONS
    # Each partition's taps sit in the spine opposite its pin field, in the
    # spine's half that faces it.
    field_low = min(rect[0] for rect, way in part_pins.values()) - TAP_SIDE
    field_high = max(rect[2] for rect, way in part_pins.values()) + TAP_SIDE
    regions = {}
    for short, (x, y, orient) in places.items():
        if orient == "R0":
            regions[short] = (x + field_low, spine_high - TAP_DEPTH, x + field_high, spine_high)
        else:
            regions[short] = (x + field_low, spine_low, x + field_high, spine_low + TAP_DEPTH)

    # CORE RESET
    # The core reset synchronizer gates the stream readies at the west edge
    # and drain_valid at the east edge in the cycle it asserts, so it sits
    # at the die centre, half the die's length from either port.
    centre = (die_width / 2 - CENTRE_HALF_WIDTH, spine_low + spine / 3, die_width / 2 + CENTRE_HALF_WIDTH, spine_high - spine / 3)

    # PORT REGISTERS
    # Port registers stay within reach of their pins at the west and east
    # ends of the spine.
    edges = {
        "west": (0.0, spine_low, EDGE_DEPTH, spine_high),
        "east": (die_width - EDGE_DEPTH, spine_low, die_width, spine_high),
    }

    # PINS
    # West edge, north to south: scan pairs of the chains into the north
    # partitions, the AHB-Lite port with its clock, reset and chain, the core
    # clock and reset in the middle of the spine beside the streams, then the
    # scan pairs of the south partitions. East edge: the drain port.
    def scan_pairs(chains):
        return [pin for chain in chains for pin in (f"scan_in[{chain}]", f"scan_out[{chain}]")]

    north_chains = list(range(0, 16)) + list(range(32, 48))
    south_chains = list(range(16, 32)) + list(range(48, 64))
    ahb = ["hclk", "hresetn"] + [p for base in ("ahb_hsel", "ahb_htrans", "ahb_haddr", "ahb_hsize", "ahb_hwrite", "ahb_hwdata",
                                                 "ahb_hready", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata") for p in bits(ports, base)]
    streams = (["act_valid", "act_ready", "act_last"] + bits(ports, "act_data") + ["clk", "rst_n", "test_mode", "scan_en"]
               + ["grad_valid", "grad_ready"] + bits(ports, "grad_data"))
    west = scan_pairs(north_chains) + ahb + scan_pairs([64]) + streams + scan_pairs(south_chains)
    east = bits(ports, "drain_data")[::-1] + bits(ports, "drain_tag")[::-1] + ["drain_valid", "drain_ready"]
    left_over = sorted(set(ports) - set(west) - set(east))
    if left_over:
        sys.exit(f"top_floorplan: ports without a side: {', '.join(left_over[:8])}")

    # The grid draws a VDD and VSS pair of M6 straps at each step, in the
    # spine alone, and M6 pins keep clear of them.
    pair = 2 * M6_STRAP_WIDTH + M6_STRAP_SPACING
    m6_pairs = int((spine - M6_STRAP_OFFSET - pair) // M6_STRAP_PITCH) + 1
    blocked = []
    for step in range(m6_pairs):
        y = spine_low + M6_STRAP_OFFSET + step * M6_STRAP_PITCH
        blocked.append((y - M6_CLEARANCE, y + pair + M6_CLEARANCE))
    band = (spine_low + 0.3, spine_high - 0.3)
    west_pins = spread(west, *band, blocked)
    east_pins = spread(east, *band, blocked)

    # OUTPUT
    with open(args.out, "w") as out:
        out.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write("set core_area {%s}\n" % " ".join(f"{v:.3f}" for v in core))
        out.write(f"set spine {{{spine_low:.3f} {spine_high:.3f}}}\n")
        out.write(f"set m6_straps {{{spine_low + M6_STRAP_OFFSET:.3f} {m6_pairs}}}\n")
        out.write("set partitions {\n")
        for short in PARTITIONS:
            x, y, orient = places[short]
            out.write(f"    {{{names[short]}}} {{{x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\n")
        out.write("set reset_region {%s}\n" % " ".join(f"{v:.3f}" for v in centre))
        out.write("set edge_regions {\n")
        for side, box in edges.items():
            out.write(f"    {side} {{%s}}\n" % " ".join(f"{v:.3f}" for v in box))
        out.write("}\n")
        out.write("set tap_regions {\n")
        for short in PARTITIONS:
            out.write(f"    {{{names[short]}}} {{%s}}\n" % " ".join(f"{v:.3f}" for v in regions[short]))
        out.write("}\n")
        for side, placed, x in (("west", west_pins, 0.0), ("east", east_pins, die_width)):
            out.write(f"set {side}_pins {{\n")
            for name, layer, y in placed:
                out.write(f"    {{{name} {layer} {x:.3f} {y:.3f}}}\n")
            out.write("}\n")

    print(f"partition {part_width:.3f} x {part_height:.3f} um, {len(part_pins)} signal pins")
    print(f"die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.3f}:1), channel {channel:.3f} um")
    print(f"spine {spine:.2f} um for {crossing} crossing signals, which need {needed:.1f} um")
    print(f"top cells {top_area:.0f} um2 in a spine core of {core_area:.0f} um2 ({100 * top_area / core_area:.1f}%)")
    print(f"pins: {len(west_pins)} west, {len(east_pins)} east")


if __name__ == "__main__":
    main()
