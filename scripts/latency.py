#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

from netlist import CheckError, read_liberty, read_verilog

PARTITIONS = ("u_part_nw", "u_part_sw", "u_part_ne", "u_part_se")
ACT_LIMIT = 6
DRAIN_LIMIT = 7
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PINS = {"SE", "SI"}


class Flat:
    """The top netlist with the partition netlist inside each instance."""

    def __init__(self, top, part, cells):
        self.parent = {}
        self.comb = defaultdict(set)         # net: nets one gate further on
        self.register_of = defaultdict(set)  # data net: registers it feeds
        self.register_outputs = {}           # register: output nets
        self.macros = {}                     # instance: (cell, {pin: nets})
        part_modules = [m for m in top.instances if m[0] == part.name]
        if sorted(m[1] for m in part_modules) != sorted(PARTITIONS):
            raise CheckError(f"the top holds {sorted(m[1] for m in part_modules)}, not the four partitions {list(PARTITIONS)}")
        self.add_module(top, "", cells, part)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def add_module(self, module, prefix, cells, part):
        for left, right in module.assigns:
            self.join(prefix + left, prefix + right)
        for cell_name, instance, pins in module.instances:
            name = prefix + instance
            if cell_name == part.name:
                for port, (_, bits) in part.ports.items():
                    outside = pins.get(port, [])
                    if outside and len(outside) != len(bits):
                        raise CheckError(f"{name}.{port}: {len(outside)} nets for {len(bits)} bits")
                    for inner, outer in zip(bits, outside):
                        if not re.match(r"^\d+'[bh]", outer):
                            self.join(f"{name}/{inner}", prefix + outer)
                self.add_module(part, name + "/", cells, part)
                continue
            cell = cells.get(cell_name)
            if cell is None:
                if PHYSICAL_ONLY.match(cell_name):
                    continue
                raise CheckError(f"{name}: no Liberty for cell {cell_name}")
            nets = {pin: [prefix + net for net in bits] for pin, bits in pins.items()}
            if cell_name.startswith("fakeregfile"):
                self.macros[name] = (cell_name, nets)
            elif cell.clock_gate:
                continue
            elif cell.sequential:
                data = cell.inputs - cell.clocks - SCAN_PINS
                self.register_outputs[name] = [net for pin in cell.outputs for net in nets.get(pin, [])]
                for pin in data:
                    for net in nets.get(pin, []):
                        self.register_of[net].add(name)
            else:
                sources = [net for pin in cell.inputs for net in nets.get(pin, [])]
                targets = [net for pin in cell.outputs for net in nets.get(pin, [])]
                for source in sources:
                    self.comb[source].update(targets)

    def resolve(self):
        """Rewrite every table on the joined net names."""
        comb = defaultdict(set)
        for source, targets in self.comb.items():
            comb[self.find(source)].update(self.find(t) for t in targets)
        self.comb = comb
        register_of = defaultdict(set)
        for net, registers in self.register_of.items():
            register_of[self.find(net)].update(registers)
        self.register_of = register_of
        self.register_outputs = {r: [self.find(n) for n in nets] for r, nets in self.register_outputs.items()}
        self.macros = {i: (c, {p: [self.find(n) for n in nets] for p, nets in pins.items()}) for i, (c, pins) in self.macros.items()}

    def cone(self, nets):
        """Registers and sink nets that a set of nets reaches through gates alone."""
        seen = set(nets)
        queue = deque(nets)
        registers = set()
        while queue:
            net = queue.popleft()
            registers.update(self.register_of.get(net, ()))
            for target in self.comb.get(net, ()):
                if target not in seen:
                    seen.add(target)
                    queue.append(target)
        return registers, seen


def stage_counts(flat, sources, sinks):
    """For each sink net, the register counts of every path to it from the sources.

    A register that holds its own value (its output feeds its own input) is
    crossed once, as data pass it once. Any other loop stops the count."""
    sink_set = set(sinks)
    edges = {}
    start_registers, start_nets = flat.cone(sources)
    edges["source"] = start_registers
    reached_sinks = {"source": start_nets & sink_set}
    queue = deque(start_registers)
    while queue:
        register = queue.popleft()
        if register in edges:
            continue
        registers, nets = flat.cone(flat.register_outputs[register])
        registers.discard(register)
        edges[register] = registers
        reached_sinks[register] = nets & sink_set
        queue.extend(r for r in registers if r not in edges)

    # Keep the registers that lead on to a sink.
    leads = {node for node, found in reached_sinks.items() if found}
    changed = True
    while changed:
        changed = False
        for node, targets in edges.items():
            if node not in leads and targets & leads:
                leads.add(node)
                changed = True
    graph = {node: edges[node] & leads for node in leads}

    # Counts in topological order of the register graph.
    indegree = defaultdict(int)
    for node in graph:
        for target in graph[node]:
            indegree[target] += 1
    order = []
    ready = deque(node for node in graph if indegree[node] == 0)
    while ready:
        node = ready.popleft()
        order.append(node)
        for target in graph[node]:
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if len(order) != len(graph):
        looped = sorted(node for node in graph if node not in order)
        raise CheckError(f"{len(looped)} registers between source and sink lie on loops, for example {looped[:3]}")
    if "source" not in graph:
        raise CheckError("no path from the sources reaches any sink")
    counts = defaultdict(set)
    counts["source"] = {0}
    per_sink = defaultdict(set)
    for node in order:
        here = counts[node]
        for net in reached_sinks[node]:
            per_sink[net].update(here)
        for target in graph[node]:
            counts[target].update(count + 1 for count in here)
    missing = [net for net in sinks if net not in per_sink]
    if missing:
        raise CheckError(f"{len(missing)} sink bits are reached by no path, for example {missing[:3]}")
    return per_sink


def main():
    parser = argparse.ArgumentParser(description="Register stages of the activation and drain paths on the netlists")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--part", required=True, help="partition netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and register files")
    parser.add_argument("--run", default="-", help="name of the run, for the result lines")
    parser.add_argument("--report", help="file for the result lines")
    args = parser.parse_args()

    lines = []

    def result(name, value, relation, limit, verdict):
        lines.append(f"RESULT {name} {value} {relation}{limit} {verdict} {args.run}")
        print(lines[-1])

    try:
        cells = read_liberty(args.lib)
        top = read_verilog(args.top).get("dwu_top")
        part = read_verilog(args.part).get("dwu_part")
        if top is None or part is None:
            raise CheckError("the netlists must hold dwu_top and dwu_part")
        flat = Flat(top, part, cells)
        flat.resolve()

        # ACTIVATION PATH
        act_ports = [flat.find(bit) for bit in top.ports["act_data"][1]]
        act_counts = {}
        for partition in PARTITIONS:
            writes = [net for name, (cell, pins) in flat.macros.items()
                      if name.startswith(partition + "/") and re.search(r"u_act_buf_\d+\.u_macro$", name)
                      for net in pins.get("wdata_in", [])]
            if len(writes) != 128:
                raise CheckError(f"{partition}: {len(writes)} buffer write data bits, not 128")
            per_sink = stage_counts(flat, act_ports, writes)
            act_counts[partition] = set().union(*per_sink.values())
            print(f"{partition}: activation port to buffer write in {sorted(act_counts[partition])} cycles")
        every = set().union(*act_counts.values())
        result("act_latency_cycles", max(every), "<=", ACT_LIMIT, "PASS" if max(every) <= ACT_LIMIT else "FAIL")
        spread = max(every) - min(every)
        result("act_latency_spread_cycles", spread, "<=", 0, "PASS" if spread == 0 else "FAIL")

        # DRAIN PATH
        drain_ports = [flat.find(bit) for bit in top.ports["drain_data"][1]]
        worst = 0
        for partition in PARTITIONS:
            reads = [net for name, (cell, pins) in flat.macros.items()
                     if name.startswith(partition + "/") and re.search(r"u_acc_(gate|up)_\d+\.u_macro$", name)
                     for net in pins.get("rdata_out", [])]
            if len(reads) != 512:
                raise CheckError(f"{partition}: {len(reads)} accumulator read data bits, not 512")
            per_sink = stage_counts(flat, reads, drain_ports)
            found = set().union(*per_sink.values())
            print(f"{partition}: accumulator read to east port register in {sorted(found)} cycles")
            worst = max(worst, max(found))
        result("drain_latency_cycles", worst, "<=", DRAIN_LIMIT, "PASS" if worst <= DRAIN_LIMIT else "FAIL")
    except (CheckError, KeyError, OSError) as error:
        print(f"latency: {error}", file=sys.stderr)
        for name, limit in (("act_latency_cycles", ACT_LIMIT), ("act_latency_spread_cycles", 0), ("drain_latency_cycles", DRAIN_LIMIT)):
            if not any(line.split()[1] == name for line in lines):
                result(name, "-", "<=", limit, "FAIL")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if any(" FAIL " in line for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
