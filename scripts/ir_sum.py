#!/usr/bin/env python3
import argparse
import json
import re
import sys

SHARES = {"part": 1.0, "top": 2.0}
TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def drops(path):
    """Static drop per rail in percent of the supply, and where it comes from.

    A sign-off report gives the items drop/NET of its ir check. Any other
    file is the output of our own power grid run, with lines 'IR NET PCT'."""
    if path.endswith(".json"):
        with open(path) as handle:
            report = json.load(handle)
        check = report.get("checks", {}).get("ir")
        if check is None:
            raise Missing(f"{path}: the ir check did not run")
        found = {}
        for item in check.get("items", []):
            rail = item.get("name", "").partition("/")[2]
            value = re.match(r"\s*([\d.eE+-]+)\s*%", item.get("text", ""))
            if item.get("name", "").startswith("drop/") and value:
                found[rail] = float(value.group(1))
        source = "sign-off"
    else:
        with open(path) as handle:
            text = handle.read()
        found = {m.group(1): float(m.group(2)) for m in re.finditer(r"^IR (\S+) ([\d.eE+-]+)\s*$", text, re.M)}
        named = re.search(r"^SOURCE (\S+)\s*$", text, re.M)
        source = named.group(1) if named else "own-estimate"
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise Missing(f"{path}: no drop for {', '.join(missing)}")
    return found, source


def figure(path, check, name):
    """One figure of a sign-off report's check."""
    with open(path) as handle:
        report = json.load(handle)
    entry = report.get("checks", {}).get(check)
    if entry is None:
        raise Missing(f"{path}: the {check} check did not run")
    value = entry.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Missing(f"{path}: the {check} check gave no {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels added per rail")
    parser.add_argument("--part", required=True, help="sign-off report.json of the partition, or our own run's output")
    parser.add_argument("--top", required=True, help="sign-off report.json of the top, or our own run's output")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances in the top")
    parser.add_argument("--power", action="store_true",
                        help="check that the top's sign-off power counts every partition at the partition's own sign-off power")
    parser.add_argument("--cross-check", help="our own routed drop run on the partition, printed beside its sign-off figure and not judged")
    parser.add_argument("--run", default="-")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def result(name, value, limit, note):
        verdict = "PASS" if value != "-" and value <= limit else "FAIL"
        shown = value if value == "-" else f"{value:.2f}"
        lines.append(f"RESULT {name} {shown} <={limit:g} {verdict} {note}")
        print(lines[-1])

    levels = {}
    for level, path in (("part", args.part), ("top", args.top)):
        try:
            levels[level] = drops(path)
        except (Missing, OSError, ValueError) as error:
            print(f"ir_sum: {error}", file=sys.stderr)
    for rail in RAILS:
        for level, share in SHARES.items():
            if level in levels:
                found, source = levels[level]
                result(f"ir_{level}_{rail}_pct", found[rail], share, f"{args.run},{source}")
            else:
                result(f"ir_{level}_{rail}_pct", "-", share, args.run)
        if len(levels) == len(SHARES):
            total = sum(found[rail] for found, _ in levels.values())
            sources = sorted({source for _, source in levels.values()})
            result(f"ir_sum_{rail}_pct", total, TOTAL_PCT, f"{args.run},{'+'.join(sources)}")
        else:
            result(f"ir_sum_{rail}_pct", "-", TOTAL_PCT, args.run)
    if args.power:
        # The top's macro power is that of its partitions alone, since the
        # register files sit inside them.
        try:
            part = figure(args.part, "power", "power_mw")
            counted = figure(args.top, "power", "macro_power_mw") / args.partitions
            verdict = "PASS" if round(counted, 2) >= round(part, 2) else "FAIL"
            lines.append(f"RESULT top_part_power_mw {counted:.2f} >={part:.2f} {verdict} {args.run},sign-off")
        except (Missing, OSError, ValueError) as error:
            print(f"ir_sum: {error}", file=sys.stderr)
            lines.append(f"RESULT top_part_power_mw - >=0 FAIL {args.run}")
        print(lines[-1])
    notes = []
    if args.cross_check:
        try:
            own, source = drops(args.cross_check)
            for rail in RAILS:
                shown = f"{levels['part'][0][rail]:.2f}" if "part" in levels else "-"
                notes.append(f"CROSS-CHECK ir_part_{rail}_pct {own[rail]:.2f} ({source}) against {shown} ({args.run}), not judged")
        except (Missing, OSError, ValueError) as error:
            notes.append(f"CROSS-CHECK not run: {error}")
        for note in notes:
            print(note)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines + notes) + "\n")
    return 0 if all(" PASS " in line for line in lines) else 1


if __name__ == "__main__":
    sys.exit(main())
