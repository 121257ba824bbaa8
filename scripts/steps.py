#!/usr/bin/env python3
"""Run named steps of a make target list, keep each log, and print one line a step and a closing count."""

import argparse
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/steps")
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for step in args.steps:
        name, _, command = step.partition("=")
        log = logs / f"{name}.log"
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        state = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"{name:<28} {state:<16} {minutes:6.1f} min  {log}", flush=True)
        if result.returncode == 0:
            passed += 1
            continue
        failed += 1
        tail = log.read_text(errors="replace").splitlines()[-25:]
        print("\n".join("    " + line for line in tail), flush=True)
        if not args.keep_going:
            break
    skipped = len(args.steps) - passed - failed
    print(f"{passed} passed, {failed} failed" + (f", {skipped} skipped" if skipped else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
