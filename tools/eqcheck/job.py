#!/usr/bin/env python3
"""Job file and candidate netlist for eqcheck."""

import argparse
import gzip
import json
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_ports(args):
    text = read_text(args.netlist)
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"job.py: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"job.py: {args.netlist} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port's net stays, now as a wire that nothing reads
    for name in args.port:
        declaration = re.compile(r"^(\s*)output\s+(\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"job.py: {name} is no output of {args.top}")
        wire = re.compile(r"^\s*wire\s+(\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;", re.M)
        replacement = "" if wire.search(text) else r"\1wire \2" + name + ";"
        text = declaration.sub(replacement, text, count=1)

    with open(args.output, "w") as handle:
        handle.write(text)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = dict(item.split("=", 1) for item in args.constant)

    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.candidate, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.library)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]

    # Several clocks, so glitches on clocks and resets are left to timing sign-off
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip", help="copy a flat netlist without some output ports")
    strip.add_argument("netlist")
    strip.add_argument("output")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", action="append", default=[])
    strip.set_defaults(run=strip_ports)

    job = commands.add_parser("job", help="write the job file")
    job.add_argument("--design", required=True, help="designs/LEVEL.json")
    job.add_argument("--reference", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--library", action="append", default=[])
    job.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    job.add_argument("--hints")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=3600)
    job.add_argument("--memory", type=int, default=14)
    job.add_argument("-o", "--output", required=True)
    job.set_defaults(run=write_job)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
