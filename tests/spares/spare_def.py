#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from spare_coverage import GRID_CLUSTER, Layout, cluster_shape, clusters_of, read_lef, serve_distance


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"spare_def: no {name} section")
    return match


def rewrite(text, name, edit):
    """Applies edit to each statement of a section and renumbers it; a
    statement for which edit gives None is dropped."""
    match = section(text, name)
    kept = []
    for statement in match.group(1).split(";"):
        if not statement.strip():
            continue
        changed = edit(statement)
        if changed is not None:
            kept.append(changed)
    body = ";".join(kept) + ";\n"
    start = text.rfind("\n", 0, match.start()) + 1
    return text[:start] + f"{name} {len(kept)} ;\n" + body + text[match.end(1):]


def clean(name):
    return name.replace("\\", "")


def drop(args):
    """Takes out the complete cluster whose loss leaves a standard cell
    farthest from the rest, with its tie nets and every net reference."""
    layout = Layout(args.def_file, read_lef(args.lef), args.prefix)
    clusters = clusters_of(layout.spares, args.prefix)
    mix = set()
    for key, members in clusters.items():
        if GRID_CLUSTER.match(key):
            mix.update(kind for kind, _ in members)
    shapes = {key: cluster_shape(members) for key, members in clusters.items()
              if mix and mix <= {kind for kind, _ in members}}
    if len(shapes) < 2:
        sys.exit(f"spare_def: {args.def_file} has {len(shapes)} complete clusters, too few to take one out")

    # Without cluster k, a cell best served by k falls back to its second
    # best. Clusters are tried in order of a lower bound on their distance.
    worst_with = 0.0
    worst_without = {key: 0.0 for key in shapes}
    for _, centre in layout.cells:
        order = sorted((abs(centre[0] - middle[0]) + abs(centre[1] - middle[1]) - radius, key)
                       for key, (_, middle, radius) in shapes.items())
        best = []
        for bound, key in order:
            if len(best) == 2 and bound >= best[1][0]:
                break
            best = sorted(best + [(serve_distance(centre, shapes[key][0]), key)])[:2]
        worst_with = max(worst_with, best[0][0])
        worst_without[best[0][1]] = max(worst_without[best[0][1]], best[1][0])
    key = max(worst_without, key=lambda k: (max(worst_without[k], worst_with), k))
    print(f"taking out cluster {key}: the farthest cell moves from {worst_with:.2f} to "
          f"{max(worst_without[key], worst_with):.2f} um")

    cluster = f"{args.prefix}{key}_"
    with open(args.def_file) as handle:
        text = handle.read()
    dropped = set()

    def component(statement):
        name = statement.split()[1]
        if clean(name).startswith(cluster):
            dropped.add(name)
            return None
        return statement

    def net(statement):
        head, plus, rest = statement.partition("+")
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if not any(inst in dropped for inst, _ in terms):
            return statement
        if all(inst in dropped for inst, _ in terms):
            return None
        head = re.sub(r"\(\s*(\S+)\s+\S+\s*\)\s*", lambda term: "" if term.group(1) in dropped else term.group(0), head)
        return head + plus + rest

    text = rewrite(text, "COMPONENTS", component)
    text = rewrite(text, "NETS", net)
    if not dropped:
        sys.exit(f"spare_def: no component of cluster {key}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{len(dropped)} spares of cluster {key} and their net references taken out into {args.out}")


def rename(args):
    """Takes the prefix off the name of the first spare scan flop."""
    with open(args.def_file) as handle:
        text = handle.read()
    names = sorted(name for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS").group(1), re.M)
                   if clean(name).startswith(args.prefix) and master.startswith("SDFH"))
    if not names:
        sys.exit(f"spare_def: {args.def_file} holds no spare scan flop")
    old = names[0]
    new = old.replace(args.prefix, "", 1)
    if re.search(r"^\s*-\s+%s\s" % re.escape(new), text, re.M):
        sys.exit(f"spare_def: {new} is already taken")
    text = rewrite(text, "COMPONENTS", lambda s: re.sub(r"(-\s+)%s(\s)" % re.escape(old), r"\g<1>%s\2" % new.replace("\\", "\\\\"), s, count=1))
    text = rewrite(text, "NETS", lambda s: re.sub(r"(\(\s*)%s(\s)" % re.escape(old), r"\g<1>%s\2" % new.replace("\\", "\\\\"), s))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{clean(old)} renamed {clean(new)} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Bad copies of a final DEF for the spare cell probes")
    parser.add_argument("action", choices=["drop", "rename"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", help="LEF files, to choose the cluster to take out")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()
    if args.action == "drop":
        if not args.lef:
            parser.error("drop needs --lef")
        drop(args)
    else:
        rename(args)


if __name__ == "__main__":
    main()
