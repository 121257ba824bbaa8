#!/usr/bin/env python3
"""Hold a routed level's own reports to zero router violations and no negative slack, unless signoff/pending lists the miss."""

import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def slack(text, kind, path):
    match = re.search(rf"^worst slack {kind} (-?[0-9.]+)", text, re.M)
    if not match:
        sys.exit(f"flow_gate: no 'worst slack {kind}' line in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="key prefix, for example flow_part")
    parser.add_argument("--timing", required=True, nargs="+", help="reports with worst slack lines")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    misses = []

    for report in args.timing:
        text = pathlib.Path(report).read_text()
        for kind, name in (("max", "setup"), ("min", "hold")):
            value = slack(text, kind, report)
            print(f"{report}: {name} {value:+.1f} ps")
            if value < 0:
                misses.append((f"{args.level}_{name}", f"{name} slack {value:+.1f} ps in {report}"))

    drc = pathlib.Path(args.drc)
    if not drc.exists():
        sys.exit(f"flow_gate: no router report {drc}")
    violations = len(re.findall(r"^violation type:", drc.read_text(), re.M))
    print(f"{drc}: {violations} router violations")
    if violations:
        misses.append((f"{args.level}_drc", f"{violations} router violations in {drc}"))

    failed = 0
    for key, what in misses:
        state = "listed" if key in listed else "FAIL"
        failed += key not in listed
        print(f"{state}: {key}: {what}")
    print("flow_gate: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
