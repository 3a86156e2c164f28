#!/usr/bin/env python3
import argparse
import gzip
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

    # The word-level reference of synthesis holds the netlist's flip-flops
    # under their names, so that job pairs registers one to one. The reference
    # of the RTL names its registers by cell and keeps the x of the RTL, which
    # a paired job would have to take as free, so there registers are matched
    # by behaviour. A layout netlist keeps the register names of synthesis.
    if args.kind == "words":
        lines = [
            f"input_paths: {quoted(['inputs/words.v', 'inputs/netlist.v'])}",
            "coarse_cells: words",
            "registers: paired",
            "controls: plain",
            f"hints: {quoted(['inputs/stages'])}",
        ]
    elif args.kind == "rtl":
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
        # A layout holds spare flops that the reference lacks. They feed only
        # the scan input of the next flop, so registers are matched by
        # behaviour here too. A sweep of points compares two syntheses, which
        # pair one to one, and needs paired registers.
        lines = [
            f"input_paths: {quoted(['inputs/golden.v', 'inputs/netlist.v'])}",
        ]
        if not args.points:
            lines.append("mode: settled")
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
    # One sweep over every compare point, which names all that differ, where
    # the plain search stops at the first group of them.
    if args.points:
        lines += ["search: points", f"max_reported_differences: {args.points}"]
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
        registers = report.get("registers") or {}
        differences = report.get("comparison", {}).get("differences", [])
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"equiv: FAIL, unreadable report {path}: {error}")

    print(f"equiv: {verdict} (exit {args.status}) in {wall:.1f} s")
    if claim:
        print(f"equiv: {claim}")
    for assumption in assumptions:
        print(f"equiv: assuming {assumption}")
    if registers:
        print(f"equiv: {registers.get('paired', 0)} registers paired, "
              f"{sum(registers.get('unpaired', []))} without partner, "
              f"{registers.get('turned_count', 0)} of complement polarity")
    for difference in differences[:8]:
        print(f"equiv: differs at {difference.get('golden')} and {difference.get('candidate')}")

    if args.expect == "difference":
        # Exit 2 (no answer) or a difference that names no point is a fail too.
        if args.status != 1 or exit_code != 1 or verdict == "EQUIVALENT" or not differences:
            print(f"equiv: FAIL, a difference was expected, and the checker gave exit {args.status} "
                  f"with {len(differences)} points named: {report.get('why') or claim}")
            sys.exit(1)
        print(f"equiv: PASS, the changed netlist differs at {len(differences)} points")
        return

    if args.status != 0 or exit_code != 0 or verdict != "EQUIVALENT":
        print(f"equiv: FAIL, {report.get('why') or claim}")
        sys.exit(1)


# The registers whose next state differs, from a sweep over all compare
# points (exit 2, points-left), which must leave no point undecided.
def points(args):
    path = Path(args.report)
    if not path.is_file():
        sys.exit(f"equiv: FAIL, no report {path} (exit {args.status})")
    report = json.loads(path.read_text())
    sweep = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if args.status != 2 or len(sweep) != 1:
        sys.exit(f"equiv: FAIL, the sweep gave exit {args.status}: {report.get('why')}")
    detail = sweep[0].get("detail", "")
    undecided = re.search(r"(\d+) are not decided", detail)
    if not undecided or int(undecided.group(1)) != 0:
        sys.exit(f"equiv: FAIL, points left undecided: {detail}")
    registers = []
    for item in sweep[0].get("objects", []):
        match = re.fullmatch(r"differs (\S+?)(\$_[A-Z0-9_]+_)?:data", item)
        if not match:
            sys.exit(f"equiv: FAIL, a point that is no register's data input: {item}")
        registers.append(match.group(1))
    if len(registers) != sweep[0].get("objects_count"):
        sys.exit(f"equiv: FAIL, {sweep[0].get('objects_count')} points differ and {len(registers)} are listed")
    print("\n".join(sorted(registers)))


# The gate is the one of the kind given that lies nearest the data pin of the
# register, level by level through the logic before it, and in netlist order
# within a level. It is swapped for the cell of the other function with the
# same drive and threshold flavor, whose pins have the same names.
CELL = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
TAG = re.compile(r"\$_[A-Z0-9_]+_$")


def library_cells(libraries):
    names = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as text:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text.read(), re.M))
    return names


def mutate(args):
    text = Path(args.netlist).read_text()
    cells = {}
    driver = {}
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        pins = PIN.findall(body)
        cells[name] = (kind, pins, match)
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name

    register = [name for name in cells if TAG.sub("", name.lstrip("\\")) == args.register]
    if len(register) != 1:
        sys.exit(f"equiv: {len(register)} flip-flops named {args.register} in {args.netlist}")
    data = dict(cells[register[0]][1]).get("D")
    if data is None:
        sys.exit(f"equiv: {register[0]} has no data pin")

    chosen = None
    level_nets = [data]
    seen = set()
    for level in range(args.levels):
        next_nets = []
        for net in level_nets:
            name = driver.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            kind, pins, _ = cells[name]
            if kind.startswith(("DFF", "SDF", "ICG")):
                continue
            if kind.startswith(args.gate + "x"):
                chosen = (level, name)
                break
            next_nets += [net for pin, net in pins if pin not in OUTPUT_PINS]
        if chosen:
            break
        level_nets = next_nets
    if chosen is None:
        sys.exit(f"equiv: no {args.gate} cell within {args.levels} levels of {register[0]}/D")

    level, name = chosen
    kind, pins, match = cells[name]
    swapped = args.swap + kind[len(args.gate):]
    if swapped not in library_cells(args.lib):
        sys.exit(f"equiv: no cell {swapped} in the libraries")
    start, end = match.span(1)
    Path(args.output).write_text(text[:start] + swapped + text[end:])
    print(f"equiv: {name} {kind} becomes {swapped}, {level} levels before {register[0]}/D, "
          + ", ".join(f"{pin}={net}" for pin, net in pins))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("kind", choices=["words", "rtl", "layout"])
    job.add_argument("--top", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--sdc", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[])
    job.add_argument("--ignore-cell", nargs="*", default=[])
    job.add_argument("--budget", type=int, default=900)
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--points", type=int, default=0)
    job.set_defaults(run=write_job)

    sweep = commands.add_parser("points")
    sweep.add_argument("report")
    sweep.add_argument("--status", type=int, required=True)
    sweep.set_defaults(run=points)

    strip = commands.add_parser("strip")
    strip.add_argument("netlist")
    strip.add_argument("output")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", nargs="+", required=True)
    strip.set_defaults(run=strip_ports)

    report = commands.add_parser("summary")
    report.add_argument("report")
    report.add_argument("--status", type=int, required=True)
    report.add_argument("--expect", choices=["equivalent", "difference"], default="equivalent")
    report.set_defaults(run=summary)

    change = commands.add_parser("mutate")
    change.add_argument("netlist")
    change.add_argument("output")
    change.add_argument("--register", required=True)
    change.add_argument("--gate", default="AND2")
    change.add_argument("--swap", default="OR2")
    change.add_argument("--levels", type=int, default=6)
    change.add_argument("--lib", nargs="+", required=True)
    change.set_defaults(run=mutate)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
