#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def remove_output_ports(text, ports):
    for port in ports:
        text = re.sub(r"\n(\s*)output\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), r"\n\1wire \2%s;" % port, text)
        text = re.sub(r"([(,]\s*)%s\s*,\s*" % re.escape(port), r"\1", text, count=1)
        text = re.sub(r",\s*%s\s*\)" % re.escape(port), ")", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser(description="Equivalence of a netlist against the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="working folder; links are resolved, as the checker refuses them")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of both designs")
    parser.add_argument("--ignore-cell", action="append", default=[], help="physical cell of the layout")
    parser.add_argument("--unrelated-clocks", action="store_true",
                        help="several clocks: the control rule is dropped, so glitches and crossings go unchecked here")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder,
    # so it runs in the resolved folder with the inputs one level below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # REFERENCE
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v")]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            print("equiv: the reference could not be written, see %s/ref.log" % work)
            return 1

    # CANDIDATE
    with open(args.netlist) as netlist:
        text = netlist.read()
    with open(os.path.join(inputs, "net.v"), "w") as candidate:
        candidate.write(remove_output_ports(text, args.remove_port))

    # JOB
    def quoted(items):
        return "[%s]" % ", ".join("'%s'" % item for item in items)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(os.path.realpath(lib) for lib in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
    ]
    if args.constant:
        lines.append("constants: {%s}" % ", ".join("%s: %s" % tuple(item.split("=")) for item in args.constant))
    if args.ignore_cell:
        lines.append("ignored_cells: %s" % quoted(args.ignore_cell))
    if args.unrelated_clocks:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # CHECK
    # Only exit 0 is a pass: 2 means no answer, which a real fault can also give.
    with open(os.path.join(work, "equiv.log"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "equiv.log")) as log:
        verdict = [line.strip() for line in log if "Verdict" in line]
    print("equiv: %s" % (verdict[-1] if verdict else "no verdict, exit %d" % status))
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
