"""Write the design description of a patched copy of the sources, or of a speed grade."""

import argparse
import json
import pathlib


def rebase(path, root, trees):
    if any(path == tree or path.startswith(tree + "/") for tree in trees):
        return str(pathlib.PurePosixPath(root) / path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", help="the copy's folder; without it the files stay where they are")
    parser.add_argument("--trees", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns, for a speed grade")
    parser.add_argument("--sdc", nargs="+", help="the flow's constraints, for a speed grade")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    moved = 0
    for section in (design, design["bench"]) if args.root else ():
        for key in ("files", "inc"):
            new = [rebase(path, args.root, args.trees) for path in section[key]]
            moved += sum(a != b for a, b in zip(section[key], new))
            section[key] = new
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"patched_design: {path} does not exist")
    if args.root and moved == 0:
        raise SystemExit("patched_design: no file of the design lies under " + " ".join(args.trees))
    for entry in args.period:
        port, _, value = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            raise SystemExit(f"patched_design: --period {entry} names no one clock of the design")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(value)
    if args.sdc:
        for path in args.sdc:
            if not pathlib.Path(path).is_file():
                raise SystemExit(f"patched_design: {path} does not exist")
        design["flow"]["sdc"] = args.sdc
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
