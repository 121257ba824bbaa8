#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\S+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    """Library cell names of the instances of a netlist or of a DEF."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level")
    parser.add_argument("files", nargs="+", help="LEVEL=FILE, a netlist (.v) or a DEF")
    parser.add_argument("--run", default="-")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    for entry in args.files:
        level, _, path = entry.partition("=")
        value = "-"
        verdict = "FAIL"
        try:
            # Tap and filler cells carry no logic and stay out of the count.
            found = [m for m in masters(path) if not PHYSICAL_ONLY.match(m)]
            flavors = [CELL.match(m).group(1) for m in found if CELL.match(m)]
            if not flavors:
                raise ValueError(f"{path}: no standard cell found")
            share = 100.0 * flavors.count("SL") / len(flavors)
            print(f"{level}: {flavors.count('SL')} SLVT, {flavors.count('L')} LVT, {flavors.count('R')} RVT of {len(flavors)} cells")
            value = f"{share:.1f}"
            verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        except (ValueError, OSError) as error:
            print(f"vt_share: {error}", file=sys.stderr)
        lines.append(f"RESULT {level}_slvt_pct {value} <={LIMIT_PCT:g} {verdict} {args.run}")
        print(lines[-1])
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if all(" PASS " in line for line in lines) else 1


if __name__ == "__main__":
    sys.exit(main())
