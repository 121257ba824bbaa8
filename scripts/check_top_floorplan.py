#!/usr/bin/env python3
import argparse
import re
import sys

ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 12.0
PIN_LAYERS = {"M4", "M6"}
SUPPLY_PIN_LAYER = "M9"
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 64
PARTITION_CHAINS = 16
# Only the two reset synchronizers keep plain flops.
RESET_SYNC = re.compile(r"^u_reset[./]u_(core|fabric)_sync[./]stage[12](\[\d+\])?(\$|$)")
RESET_SYNC_FLOPS = 4
# A chain's first and last top registers sit beside the west scan pins.
CHAIN_END_REACH_UM = 30.0
PARTITIONS = {
    "u_part_nw": ("north", "N"),
    "u_part_sw": ("south", "FS"),
    "u_part_ne": ("north", "N"),
    "u_part_se": ("south", "FS"),
}
PARTITION_ORDER = ("u_part_nw", "u_part_sw", "u_part_ne", "u_part_se")


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = {pin for pin, direction in re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S) if direction == "OUTPUT"}
    return sizes, outputs


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed dwu_top DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, left out of the chain coverage")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    faults = []

    # OUTLINE
    width, height = x1 - x0, y1 - y0
    if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"outline {width:.1f} x {height:.1f} um is {width / height:.3f}:1, not 4:1 east-west")

    # PARTITIONS
    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", statement, re.S)
        name, master, x, y, orient = match.groups()
        components[clean(name)] = (master, (int(x) / units, int(y) / units) if x else None, orient)
    boxes = {}
    for name, (side, orient) in PARTITIONS.items():
        if name not in components:
            faults.append(f"{name} is missing")
            continue
        master, place, actual = components[name]
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        part_width, part_height = sizes[master]
        boxes[name] = (place[0], place[1], place[0] + part_width, place[1] + part_height)
        if actual != orient:
            faults.append(f"{name} is {actual}, not {orient}")
    if len(boxes) == 4:
        spine_low = max(boxes["u_part_sw"][3], boxes["u_part_se"][3])
        spine_high = min(boxes["u_part_nw"][1], boxes["u_part_ne"][1])
        if spine_high <= spine_low:
            faults.append("the north and south partitions leave no spine")
        for west, east in (("u_part_nw", "u_part_ne"), ("u_part_sw", "u_part_se")):
            channel = boxes[east][0] - boxes[west][2]
            if not 0 <= channel <= CHANNEL_LIMIT_UM:
                faults.append(f"the channel between {west} and {east} is {channel:.3f} um")
        for name, box in boxes.items():
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                faults.append(f"{name} leaves the die")
            if PARTITIONS[name][0] == "north" and box[1] < spine_high - 1e-6:
                faults.append(f"{name} is not north of the spine")
            if PARTITIONS[name][0] == "south" and box[3] > spine_low + 1e-6:
                faults.append(f"{name} is not south of the spine")

        # ROWS
        for row in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M):
            row_y = int(row[1]) / units
            if row_y < spine_low - 1e-6 or row_y >= spine_high - 1e-6:
                faults.append(f"a row at y {row_y:.3f} um lies outside the spine")
                break

    # PINS
    signal_pins = {}
    supply_layers = set()
    for statement in statements(text, "PINS"):
        name = clean(statement.split()[1])
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            supply_layers.update(re.findall(r"\+\s+LAYER\s+(\S+)", statement))
            continue
        if not layer or not place:
            faults.append(f"pin {name} is not placed")
            continue
        left = (int(place.group(1)) + min(int(layer.group(2)), -int(layer.group(4)))) / units
        right = (int(place.group(1)) + max(int(layer.group(4)), -int(layer.group(2)))) / units
        side = "west" if left <= x0 + 1e-6 else "east" if right >= x1 - 1e-6 else "other"
        signal_pins[name] = (side, layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    for name, (side, layer, x, y) in sorted(signal_pins.items()):
        wanted = "east" if name.startswith("drain_") else "west"
        if side != wanted:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if layer not in PIN_LAYERS:
            faults.append(f"pin {name} is on {layer}")
    if supply_layers != {SUPPLY_PIN_LAYER}:
        faults.append(f"supply pins are on {sorted(supply_layers)}, not {SUPPLY_PIN_LAYER}")

    # ROUTING LAYERS
    for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d)", text[text.find("\nNETS"):]):
        if int(layer) > TOP_SIGNAL_LAYER:
            faults.append(f"a signal wire runs on M{layer}")
            break

    # SCAN CHAINS
    nets = {}
    pin_nets = {}
    for statement in statements(text, "NETS"):
        name = clean(statement.split()[1])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            key = (clean(inst), clean(pin))
            nets.setdefault(name, []).append(key)
            pin_nets[key] = name

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and pin in outputs.get(components[inst][0], set()):
                return inst, pin
        return None

    on_chains = set()
    for chain in range(CORE_CHAINS + 1):
        net = pin_nets.get(("PIN", f"scan_out[{chain}]"))
        registers = []
        through = []
        while net is not None:
            if ("PIN", f"scan_in[{chain}]") in nets.get(net, []):
                break
            found = driver(net)
            if found is None:
                faults.append(f"chain {chain} stops at net {net}, which nothing drives")
                break
            inst, pin = found
            master = components[inst][0]
            gate = inst.startswith(("scan_out_gate", "scan_in_gate"))
            if gate or re.match(r"(BUF|HB|INV|CKINV)", master):
                net = pin_nets.get((inst, "B" if gate else "A"))
            elif master.startswith("SDFH"):
                registers.append(inst)
                on_chains.add(inst)
                net = pin_nets.get((inst, "SI"))
            elif master == "dwu_part":
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                through.append((inst, bit))
                net = pin_nets.get((inst, f"scan_in[{bit}]"))
            else:
                faults.append(f"chain {chain} runs into {inst} ({master})")
                break
        else:
            faults.append(f"chain {chain} is open")
            continue
        expected = [] if chain == CORE_CHAINS else [(PARTITION_ORDER[chain // PARTITION_CHAINS], chain % PARTITION_CHAINS)]
        if through != expected:
            faults.append(f"chain {chain} passes through {through}, not {expected}")
        if not registers:
            faults.append(f"chain {chain} holds no top register")
            continue
        for end in (registers[0], registers[-1]):
            place = components[end][1]
            if place is None or place[0] - x0 > CHAIN_END_REACH_UM:
                faults.append(f"chain {chain} ends on {end}, away from the west scan pins")
        if ".stage1" in clean(registers[0]):
            faults.append(f"chain {chain} ends on {registers[0]}, a synchronizer's first stage")

    # SCAN COVERAGE
    # Spare flops have D, SI and SE tied and the clock low, and join a chain only when a metal fix uses one.
    flops = {name for name, (master, _, _) in components.items() if master.startswith("SDFH")}
    spares = {name for name in flops if args.spare_prefix and name.startswith(args.spare_prefix)}
    off = sorted(flops - spares - on_chains)
    if off:
        faults.append(f"{len(off)} of {len(flops - spares)} top scan flops are on no chain: {', '.join(off[:3])}")
    plain = {name for name, (master, _, _) in components.items()
             if re.match(r"(DFF|DHL|DLL)", master) and not (args.spare_prefix and name.startswith(args.spare_prefix))}
    kept = {name for name in plain if RESET_SYNC.match(clean(name))}
    if plain - kept:
        others = sorted(plain - kept)
        faults.append(f"{len(others)} top flops without scan besides the reset synchronizers: {', '.join(others[:3])}")
    if len(kept) != RESET_SYNC_FLOPS:
        faults.append(f"{len(kept)} reset synchronizer flops without scan, not {RESET_SYNC_FLOPS}")

    for fault in faults:
        print(f"check_top_floorplan: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)
    left_out = f", {len(spares)} spare flops left out" if args.spare_prefix else ""
    print(f"check_top_floorplan: {width:.1f} x {height:.1f} um, {len(signal_pins)} pins, {CORE_CHAINS + 1} chains whole, "
          f"{len(flops - spares)} top scan flops on them{left_out}, {len(kept)} reset synchronizer flops without scan")


if __name__ == "__main__":
    main()
