#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def clock_ports(sdc_files):
    ports = []
    for sdc in sdc_files:
        for line in Path(sdc).read_text().splitlines():
            match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?\s*(\w+)\s*\}?\s*\]", line)
            if match and match.group(1) not in ports:
                ports.append(match.group(1))
    return ports


def write_job(args):
    clocks = clock_ports(args.sdc)
    if not clocks:
        sys.exit(f"equiv: no clock port in {' '.join(args.sdc)}")

    # The RTL is read as a reference of word-level cells, whose registers are
    # named by cell and so are paired by behaviour. A layout netlist keeps the
    # register names of synthesis and is compared register by register.
    if args.kind == "rtl":
        lines = [
            "input_paths:",
            f"  - {quoted(['inputs/reference.v', 'inputs/reference.v.boxes'])}",
            f"  - {quoted(['inputs/netlist.v', 'inputs/reference.v.boxes'])}",
            "coarse_cells: true",
            "mode: settled",
            "golden_x: dont_care",
            f"hints: {quoted(['inputs/stages'])}",
        ]
    else:
        lines = [
            f"input_paths: {quoted(['inputs/golden.v', 'inputs/netlist.v'])}",
        ]
    lines += [
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(args.lib)}",
        f"clock: [{', '.join(clocks)}]",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = [constant.split("=", 1) for constant in args.constant]
        if any(len(pair) != 2 or pair[1] not in ("0", "1") for pair in pairs):
            sys.exit(f"equiv: constants are NAME=0 or NAME=1, not {' '.join(args.constant)}")
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    lines += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
    ]
    print("\n".join(lines))


# An output that the reference lacks becomes a wire of the netlist, so every
# connection to it stays as it is.
def strip_ports(args):
    text = Path(args.netlist).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    start, end = header.span(1)

    for name in args.port:
        if name not in ports:
            sys.exit(f"equiv: {args.top} has no port {name}")
        ports.remove(name)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        body = text[end:]
        body, count = declaration.subn(rf"\1wire\2{name};", body, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {name} in {args.netlist}")
        text = text[:end] + body

    text = text[:start] + ", ".join(ports) + text[end:]
    Path(args.output).write_text(text)


def summary(args):
    path = Path(args.report)
    if not path.is_file():
        sys.exit(f"equiv: FAIL, no report {path} (exit {args.status})")
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        wall = report["resources"]["wall_s"]
        assumptions = report.get("assumes", [])
        claim = report.get("claim", "")
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"equiv: FAIL, unreadable report {path}: {error}")

    print(f"equiv: {verdict} (exit {args.status}) in {wall:.1f} s")
    if claim:
        print(f"equiv: {claim}")
    for assumption in assumptions:
        print(f"equiv: assuming {assumption}")
    if args.status != 0 or exit_code != 0 or verdict != "EQUIVALENT":
        why = report.get("why") or claim
        print(f"equiv: FAIL, {why}")
        for difference in report.get("comparison", {}).get("differences", [])[:8]:
            print(f"equiv: differs at {difference.get('golden')} and {difference.get('candidate')}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("kind", choices=["rtl", "layout"])
    job.add_argument("--top", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--sdc", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[])
    job.add_argument("--ignore-cell", nargs="*", default=[])
    job.add_argument("--budget", type=int, default=900)
    job.add_argument("--threads", type=int, default=4)
    job.set_defaults(run=write_job)

    strip = commands.add_parser("strip")
    strip.add_argument("netlist")
    strip.add_argument("output")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", nargs="+", required=True)
    strip.set_defaults(run=strip_ports)

    report = commands.add_parser("summary")
    report.add_argument("report")
    report.add_argument("--status", type=int, required=True)
    report.set_defaults(run=summary)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
