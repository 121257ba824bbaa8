#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.02
MACRO_ORIENTS = {"N", "FN"}             # R0 and MY
SPINE_KEEP_OUT_UM = 15.0
SIGNAL_PIN_LAYERS = {"M3", "M5"}
SUPPLY_PIN_LAYER = "M6"
TOP_LAYER = 6
CHAIN_LIMIT = 1000
ACC_MACRO = "fakeregfile_128x64"
ACT_MACRO = "fakeregfile_64x64"
M4_PITCH_UM = 0.048
ROW_HEIGHT_UM = 0.27


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            x, y, count, step = (int(v) for v in row)
            self.rows.append((x / self.dbu, y / self.dbu, x / self.dbu + count * step / self.dbu))
        self.components = {}
        for statement in def_statements(text, "COMPONENTS"):
            words = statement.split()
            placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu, placed.group(4))
            self.components[words[1]] = (words[2], location)
        self.pins = []
        for statement in def_statements(text, "PINS"):
            name = statement.split()[1]
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            layers = re.findall(r"LAYER\s+(\w+)", statement)
            places = re.findall(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            boxes = re.findall(r"LAYER\s+\w+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins.append({
                "name": name,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "places": [(int(x) / self.dbu, int(y) / self.dbu) for x, y in places],
                "boxes": [[int(v) / self.dbu for v in box] for box in boxes],
            })
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", "\n".join(def_statements(text, "SPECIALNETS"))))
        self.nets = {}
        for statement in def_statements(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        self.route_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "\n".join(def_statements(text, "NETS"))))


    def core_area(self):
        if not self.rows:
            return (self.die[2] - self.die[0]) * (self.die[3] - self.die[1])
        left = min(x for x, _, _ in self.rows)
        bottom = min(y for _, y, _ in self.rows)
        right = max(end for _, _, end in self.rows)
        top = max(y for _, y, _ in self.rows) + ROW_HEIGHT_UM
        return (right - left) * (top - bottom)


def check(results, name, ok, detail):
    results.append((name, ok, detail))


def check_utilization(results, design, sizes, classes):
    cell_area = 0.0
    for master, _ in design.components.values():
        if master not in sizes:
            check(results, "utilization", False, "no LEF size for %s" % master)
            return
        if classes.get(master, "").startswith("CORE WELLTAP") or classes.get(master, "").startswith("ENDCAP"):
            continue
        width, height = sizes[master]
        cell_area += width * height
    core = design.core_area()
    utilization = cell_area / core
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    check(results, "utilization", ok, "%.1f%% of %.0f um2 (target %.0f%% +- %.0f)" % (
        100 * utilization, core, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))


def check_macros(results, design, sizes):
    top = design.die[3]
    found = 0
    for name, (master, location) in sorted(design.components.items()):
        if master not in (ACC_MACRO, ACT_MACRO):
            continue
        found += 1
        if location is None:
            check(results, "macro placed", False, "%s is not placed" % name)
            continue
        x, y, orient = location
        check(results, "macro orientation", orient in MACRO_ORIENTS, "%s is %s" % (name, orient))
        gap = top - (y + sizes[master][1])
        limit = 0.0005 if master == ACC_MACRO else M4_PITCH_UM
        check(results, "macro flush north", -0.0005 <= gap <= limit, "%s is %.3f um below the north edge" % (name, gap))
        check(results, "spine keep-out", y - design.die[1] >= SPINE_KEEP_OUT_UM,
              "%s stands %.2f um above the spine edge (at least %.0f)" % (name, y - design.die[1], SPINE_KEEP_OUT_UM))
    check(results, "macro count", found == 10, "%d register files" % found)


def check_pins(results, design):
    signal = [pin for pin in design.pins if pin["use"] not in ("POWER", "GROUND")]
    supply = [pin for pin in design.pins if pin["use"] in ("POWER", "GROUND")]
    check(results, "signal pins", len(signal) > 0, "%d signal pins" % len(signal))
    for pin in signal:
        layers = set(pin["layers"])
        check(results, "pin layer", layers and layers <= SIGNAL_PIN_LAYERS, "%s on %s" % (pin["name"], ",".join(sorted(layers))))
        on_spine = pin["places"] and all(abs(y - design.die[1]) < 0.1 for _, y in pin["places"])
        check(results, "pin side", bool(on_spine), "%s at %s" % (pin["name"], pin["places"]))
    check(results, "supply pins", len(supply) > 0, "%d supply pins" % len(supply))
    for pin in supply:
        check(results, "supply pin layer", set(pin["layers"]) == {SUPPLY_PIN_LAYER}, "%s on %s" % (pin["name"], ",".join(sorted(set(pin["layers"])))))


def check_layers(results, design, flow_dir):
    used = design.special_layers | design.route_layers
    highest = max((int(layer[1:]) for layer in used), default=0)
    check(results, "layers used", highest <= TOP_LAYER, "highest wiring layer M%d" % highest)
    settings = open(os.path.join(flow_dir, "common.tcl")).read()
    match = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)\s+-clock\s+M(\d+)-M(\d+)", settings)
    if not match:
        check(results, "routing layers", False, "no set_routing_layers -signal/-clock in flow/common.tcl")
        return
    signal_top = int(match.group(2))
    clock_top = int(match.group(4))
    check(results, "routing layers", signal_top <= TOP_LAYER and clock_top <= TOP_LAYER,
          "signal up to M%d, clock up to M%d" % (signal_top, clock_top))


def check_chains(results, design, spare_prefix=None):
    masters = {name: master for name, (master, _) in design.components.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    # Spare flops have D, SI and SE tied and the clock low, and join a chain only when a metal fix uses one.
    spares = {name for name in flops if spare_prefix and name.replace("\\", "").startswith(spare_prefix)}
    plain = [name for name, master in masters.items() if master.startswith("DFF")]
    check(results, "scan flops", not plain, "%d flops without scan" % len(plain))

    # Repair puts buffers and inverters on the chain's nets, so a chain runs
    # from a net to the SI pin that the net reaches through them.
    net_of = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_of[term] = net

    def reached(net):
        nets = [net]
        for current in nets:
            for inst, pin in design.nets.get(current, []):
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                    output = net_of.get((inst, "Y"))
                    if output and output not in nets:
                        nets.append(output)
        return nets

    inputs = sorted((p["name"] for p in design.pins if p["name"].startswith("scan_in[")),
                    key=lambda name: int(name[8:-1]))
    check(results, "chain count", len(inputs) > 0, "%d chains" % len(inputs))
    seen = set()
    for port in inputs:
        index = port[8:-1]
        net = net_of.get(("PIN", port))
        length = 0
        ends = False
        while net:
            nets = reached(net)
            if any(("PIN", "scan_out[%s]" % index) in design.nets[n] for n in nets):
                ends = True
                break
            loads = [inst for n in nets for inst, pin in design.nets[n] if pin == "SI" and inst in flops]
            if len(loads) != 1 or loads[0] in seen:
                break
            seen.add(loads[0])
            length += 1
            net = net_of.get((loads[0], "QN"))
        check(results, "chain", 0 < length < CHAIN_LIMIT and ends,
              "chain %s: %d flops, %s at scan_out[%s]" % (index, length, "ends" if ends else "does not end", index))
    wanted = flops - spares
    off = sorted(wanted - seen)
    check(results, "chain coverage", not off, "%d of %d scan flops on chains%s%s" % (
        len(wanted & seen), len(wanted), ", %d spare flops left out" % len(spares) if spare_prefix else "",
        ", off: %s" % ", ".join(off[:3]) if off else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the partition")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", help="DEF of the placed partition, with stitched chains")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's)")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, left out of the chain coverage")
    args = parser.parse_args()

    lefs = args.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef"))
    if not lefs:
        print("FAIL no LEF files")
        return 1
    sizes, classes = read_lef_sizes(lefs)

    results = []
    try:
        floorplan = Design(args.floorplan)
        placed = Design(args.placed) if args.placed else None
    except (OSError, AttributeError) as error:
        print("FAIL cannot read the layout: %s" % error)
        return 1
    check_utilization(results, floorplan, sizes, classes)
    check_macros(results, floorplan, sizes)
    check_pins(results, floorplan)
    check_layers(results, floorplan, args.flow)
    if placed:
        check_macros(results, placed, sizes)
        check_pins(results, placed)
        check_layers(results, placed, args.flow)
        check_chains(results, placed, args.spare_prefix)

    failed = [r for r in results if not r[1]]
    groups = {}
    for name, ok, detail in results:
        groups.setdefault(name, [0, 0, []])
        groups[name][0 if ok else 1] += 1
        if not ok:
            groups[name][2].append(detail)
    for name, (passed, failures, details) in groups.items():
        if failures:
            print("FAIL %-18s %d of %d: %s" % (name, failures, passed + failures, "; ".join(details[:5])))
        else:
            print("PASS %-18s %s" % (name, next(d for n, ok, d in results if n == name) if passed == 1 else "%d items" % passed))
    print("floorplan check: %d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
