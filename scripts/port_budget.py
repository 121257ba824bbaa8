import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

INSTANCES = ("u_part_nw", "u_part_sw", "u_part_ne", "u_part_se")
MODES = ("func", "shift")

# PORT GROUPS
# name, direction, ports (a bus stands for its bits)
GROUPS = (
    ("rst_n", "input", ("rst_n",)),
    ("act_in", "input", ("act_valid", "act_data", "act_tag", "act_last")),
    ("act_credit", "output", ("act_credit",)),
    ("grad_in", "input", ("grad_valid", "grad_data")),
    ("grad_credit", "output", ("grad_credit",)),
    ("drain_slot", "input", ("drain_slot",)),
    ("drain_out", "output", ("drain_valid", "drain_data", "drain_set", "drain_row", "drain_tile")),
    ("stat_out", "output", ("stat_idle", "stat_nan")),
    ("scan_in", "input", ("scan_in",)),
    ("scan_out", "output", ("scan_out",)),
    ("scan_en", "input", ("scan_en",)),
)

# Case analysis holds scan_en in both modes and shuts the scan inputs' paths
# in func, so these alone may have no timed path.
UNTIMED = {("func", "scan_en"), ("shift", "scan_en"), ("func", "scan_in")}


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(port, direction):
    for name, way, ports in GROUPS:
        if base_name(port) in ports and way == direction:
            return name
    return None


def read_contexts(paths):
    """{(mode, group): {instance: {side: [(context, port)]}}}, the sources, and the periods by mode."""
    contexts = collections.defaultdict(lambda: collections.defaultdict(lambda: collections.defaultdict(list)))
    untimed = collections.defaultdict(set)
    sources, periods, seen = set(), {}, set()
    for path in paths:
        lines = Path(path).read_text().splitlines()
        header = re.fullmatch(r"# source (\w+) corner (\w+) mode (\w+) period ([\d.]+)", lines[0] if lines else "")
        if not header:
            sys.exit(f"port_budget: {path} has no header line")
        source, corner, mode, period = header.groups()
        sources.add(source)
        periods[mode] = float(period)
        seen.add((corner, mode))
        for number, line in enumerate(lines[1:], 2):
            words = line.split()
            if len(words) != 5 or words[0] not in INSTANCES or words[3] not in ("max", "min") \
                    or not re.fullmatch(r"-?\d+(\.\d+)?|untimed", words[4]):
                sys.exit(f"port_budget: {path}:{number}: cannot read '{line}'")
            instance, port, direction, side, value = words
            group = group_of(port, direction)
            if group is None:
                sys.exit(f"port_budget: {path}:{number}: {direction} {port} belongs to no port group")
            if value == "untimed":
                if (mode, base_name(port)) not in UNTIMED:
                    sys.exit(f"port_budget: {path}:{number}: {instance}/{port} has no timed path in {mode}")
                untimed[mode].add(base_name(port))
                continue
            contexts[mode, group][instance][side].append((float(value), port))
    missing = {(corner, mode) for corner in ("slow", "fast") for mode in MODES} - seen
    if missing:
        sys.exit(f"port_budget: no contexts for {', '.join(f'{c} {m}' for c, m in sorted(missing))}")
    if len(sources) != 1:
        sys.exit(f"port_budget: contexts from different layouts: {', '.join(sorted(sources))}")
    return contexts, untimed, sources.pop(), periods


def matches(patterns, port):
    patterns = [patterns] if isinstance(patterns, str) else patterns
    for pattern in patterns:
        expression = ".*".join(map(re.escape, pattern.split("*")))
        if re.fullmatch(expression, port) or re.fullmatch(expression, base_name(port)):
            return True
    return False


def budget_for(entries, port, direction, mode, period):
    """[min, max] in ps from the first [[timing.port]] entry that gives this direction's budget."""
    for entry in entries:
        if not matches(entry.get("name", "*"), port) or mode not in entry.get("modes", MODES):
            continue
        if f"{direction}_ns" in entry:
            return [1000.0 * value for value in entry[f"{direction}_ns"]]
        if f"{direction}_pct" in entry:
            return [period * value / 100.0 for value in entry[f"{direction}_pct"]]
    return None


def read_budgets(config, periods, overrides):
    entries = tomllib.loads(Path(config).read_text()).get("timing", {}).get("port", [])
    budgets = {}
    for name, direction, ports in GROUPS:
        for mode in MODES:
            found = {tuple(budget_for(entries, port, direction, mode, periods[mode]) or ()) for port in ports}
            if len(found) != 1 or found == {()}:
                sys.exit(f"port_budget: {config} gives the ports of {name} in {mode} no single {direction} budget")
            budgets[mode, name] = list(found.pop())
    for override in overrides:
        match = re.fullmatch(r"(\w+):(\w+):(min|max)=(-?[\d.]+)", override)
        if not match or (match[2], match[1]) not in budgets:
            sys.exit(f"port_budget: cannot read override '{override}' (GROUP:MODE:min|max=PS)")
        budgets[match[2], match[1]][match[3] == "max"] = float(match[4])
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("contexts", nargs="+")
    parser.add_argument("--config", required=True)
    parser.add_argument("--override", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    contexts, untimed, source, periods = read_contexts(args.contexts)
    budgets = read_budgets(args.config, periods, args.override)

    # CHECK
    failures, rows = [], []
    for mode in MODES:
        for name, direction, ports in GROUPS:
            low, high = budgets[mode, name]
            per_instance = contexts.get((mode, name), {})
            worst = {}
            for instance in INSTANCES:
                late = per_instance.get(instance, {}).get("max", [])
                early = per_instance.get(instance, {}).get("min", [])
                if not late or not early:
                    worst[instance] = None
                    continue
                worst[instance] = (max(late), min(early))
                (late_value, late_port), (early_value, early_port) = worst[instance]
                if late_value > high:
                    failures.append(f"{instance}/{late_port} {mode} slow: max context {late_value:.1f} ps over the {name} budget {high:.1f} ps")
                if early_value < low:
                    failures.append(f"{instance}/{early_port} {mode} fast: min context {early_value:.1f} ps under the {name} budget {low:.1f} ps")
            timed = [value for value in worst.values() if value]
            if not timed and not all((mode, port) in UNTIMED for port in ports):
                sys.exit(f"port_budget: no contexts for {name} in {mode}")
            if not timed:
                rows.append((mode, name, direction, low, high, worst, None, None))
                continue
            if len(timed) != len(INSTANCES):
                sys.exit(f"port_budget: {name} has contexts at only some instances in {mode}")
            rows.append((mode, name, direction, low, high, worst,
                         max(value[0][0] for value in timed), min(value[1][0] for value in timed)))

    # TABLE
    label = "the sign-off run's netlists and extracted parasitics" if source == "signoff" else "the flow's routed netlists and parasitics"
    lines = [
        f"Partition port budgets against the four placed contexts, from {label}.",
        "Contexts in ps against the mean clock arrival at each instance's own registers:",
        "max at the slow corner (setup), min at the fast corner (hold).",
        "",
        f"{'mode':<6} {'group':<12} {'dir':<4} {'budget max':>10} {'worst':>7} "
        + " ".join(f"{instance[7:]:>6}" for instance in INSTANCES)
        + f" {'budget min':>10} {'worst':>7} "
        + " ".join(f"{instance[7:]:>6}" for instance in INSTANCES),
    ]
    for mode, name, direction, low, high, worst, late, early in rows:
        if late is None:
            lines.append(f"{mode:<6} {name:<12} {direction.replace('put', ''):<4} {high:>10.1f} {'untimed':>7}"
                         + " " * 28 + f" {low:>10.1f} {'untimed':>7}")
            continue
        lines.append(
            f"{mode:<6} {name:<12} {direction.replace('put', ''):<4} {high:>10.1f} {late:>7.1f} "
            + " ".join(f"{worst[instance][0][0]:>6.1f}" for instance in INSTANCES)
            + f" {low:>10.1f} {early:>7.1f} "
            + " ".join(f"{worst[instance][1][0]:>6.1f}" for instance in INSTANCES))
    for mode in MODES:
        if untimed[mode]:
            lines.append(f"Held by case analysis in {mode}, so untimed: {', '.join(sorted(untimed[mode]))}.")
    lines += [
        "",
        "A new context for the partition must stay within these budgets: its max contexts at",
        "or under the budget max and its min contexts at or over the budget min, as checked",
        "by make port-budgets on that layout.",
        "",
    ]
    lines += failures
    headroom = min(min(high - late, early - low) for _, _, _, low, high, _, late, early in rows if late is not None)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"RESULT port_budgets {verdict} {len(failures)} over budget, least headroom {headroom:.1f} ps, source {source}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
