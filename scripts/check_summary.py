#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="One line a target from the result files of the checks")
    parser.add_argument("results", nargs="+", help="result files, each of RESULT lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = [("target", "figure", "limit", "verdict", "run")]
    for path in args.results:
        name = os.path.splitext(os.path.basename(path))[0]
        found = []
        if os.path.exists(path):
            with open(path) as handle:
                found = [line.split(None, 5)[1:] for line in handle.read().splitlines() if line.startswith("RESULT ")]
        # A check that wrote nothing failed before it could measure.
        if not found:
            found = [[name, "-", "-", "FAIL", "no result"]]
        for fields in found:
            rows.append(tuple(fields + ["-"] * (5 - len(fields))))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    text = "\n".join("  ".join(row[c].ljust(widths[c]) for c in range(4)) + "  " + row[4] for row in rows) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    failed = sum(1 for row in rows[1:] if row[3] != "PASS")
    print(f"{len(rows) - 1} targets, {failed} not passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
