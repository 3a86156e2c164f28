#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import PASS_CELLS, Fault, Netlist, def_name, def_statements, read_def, read_lef  # noqa: E402

CLASSES = {
    1: "scan link, same leaf",
    2: "scan link, across leaves",
    3: "RAM input",
    4: "flop D pin",
    5: "other",
}
ARRIVAL_COLUMNS = ["mode", "corner", "clock", "kind", "pin", "early", "late"]
BIN = 5


# INPUTS
def components_only(handle):
    """Lines of a DEF up to END COMPONENTS, so that a stage DEF is not read to its end."""
    for line in handle:
        yield line
        if line.strip().startswith("END COMPONENTS"):
            return


def stage_instances(path):
    names = set()
    with open(path) as handle:
        for section, head, _ in def_statements(components_only(handle), ("COMPONENTS",)):
            if section == "COMPONENTS":
                names.add(def_name(head.split()[0]))
    if not names:
        raise Fault(f"{path} has no COMPONENTS")
    return names


def read_arrivals(path, mode, corner):
    """Early and late arrival of every clock pin of one mode and corner, by pin."""
    arrivals = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ARRIVAL_COLUMNS:
            raise Fault(f"{path}: header {header} is not {' '.join(ARRIVAL_COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(ARRIVAL_COLUMNS):
                raise Fault(f"{path}:{number}: {len(row)} fields, not {len(ARRIVAL_COLUMNS)}")
            row_mode, row_corner, clock, kind, pin, early, late = row
            try:
                early, late = float(early), float(late)
            except ValueError:
                raise Fault(f"{path}:{number}: cannot read arrivals '{row[5]}' and '{row[6]}'") from None
            if not (math.isfinite(early) and math.isfinite(late)) or kind not in ("register", "ram") or "/" not in pin:
                raise Fault(f"{path}:{number}: cannot read this row: {' '.join(row)}")
            if (row_mode, row_corner) != (mode, corner):
                continue
            if pin in arrivals:
                raise Fault(f"{path}:{number}: pin {pin} is listed twice for {mode} {corner}")
            arrivals[pin] = (clock, early, late)
    if not arrivals:
        raise Fault(f"{path} has no rows for mode {mode}, corner {corner}")
    return arrivals


def read_macro_clocks(paths):
    """Clock pin of the hold check of every RAM input, by cell and pin or bus name."""
    clocks = {}
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
    related = re.compile(r"^\s*related_pin\s*:\s*\"?(\w+)\"?")
    for path in paths:
        cell = pin = clock = None
        depth = 0
        for line in Path(path).read_text().splitlines():
            match = group.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = name
                    clocks[cell] = {}
                elif depth == 2:
                    pin = name
            match = related.match(line)
            if match:
                clock = match.group(1)
            elif "hold_rising" in line and cell and pin:
                if clocks[cell].get(pin, clock) != clock:
                    raise Fault(f"{path}: {pin} of {cell} has hold checks to {clocks[cell][pin]} and {clock}")
                clocks[cell][pin] = clock
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
        if not cell or not clocks[cell]:
            raise Fault(f"{path} has no cell with hold checks")
    return clocks


# NETLIST
def one_in_one_out(netlist, instance):
    master, pins = netlist.instances[instance]
    inputs = [pin for pin in pins if netlist.masters[master][pin] == "INPUT"]
    outputs = [pin for pin in pins if netlist.masters[master][pin] == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise Fault(f"hold buffer {instance} ({master}) has {len(inputs)} connected inputs "
                    f"and {len(outputs)} connected outputs, so its chain cannot be traced")
    return pins[inputs[0]], pins[outputs[0]]


def loads(netlist, net):
    for owner, pin in netlist.nets.get(net, ()):
        if owner == "PIN":
            if netlist.ports[pin][0] == "OUTPUT":
                yield owner, pin
        elif netlist.masters[netlist.instances[owner][0]][pin] in ("INPUT", "INOUT"):
            yield owner, pin


def launch_register(netlist, driver, is_hold):
    """Register behind a driver, through buffers and inverters, or None where logic or a port comes first."""
    owner, pin = driver
    for _ in range(64):
        if owner == "PIN":
            return None
        if netlist.is_register(owner):
            return owner
        master, pins = netlist.instances[owner]
        if not (is_hold(owner) or (PASS_CELLS.match(master) and len(netlist.masters[master]) == 2)):
            return None
        net = pins.get("A")
        if net is None:
            return None
        owner, pin = netlist.driver(net, f"upstream of {owner}")
    return None


def end_class(netlist, macros, owner, pin):
    """Class number and a short description of an end pin, before the leaf test of scan links."""
    if owner == "PIN":
        return 5, "output port"
    master = netlist.instances[owner][0]
    if master in macros:
        return 3, f"RAM {pin.split('[')[0]}"
    if netlist.is_scan_flop(owner) and pin == "SI":
        return 1, "SI"
    if netlist.is_register(owner) and pin == "D":
        return 4, "D"
    if netlist.is_register(owner):
        return 5, f"flop {pin}"
    if master.startswith("ICG"):
        return 5, f"clock gate {pin}"
    cell = master.split("_")[0]
    if PASS_CELLS.match(master) and len(netlist.masters[master]) == 2:
        return 5, f"{cell} to {', '.join(sorted(beyond(netlist, macros, owner)))}"
    return 5, f"{cell} {pin}"


def beyond(netlist, macros, owner, depth=0):
    """Kinds of the pins that a buffer or inverter reaches through further buffers and inverters."""
    kinds = set()
    for load, pin in loads(netlist, netlist.instances[owner][1].get("Y", "")):
        master = netlist.instances[load][0] if load != "PIN" else ""
        if depth < 16 and PASS_CELLS.match(master) and len(netlist.masters[master]) == 2:
            kinds |= beyond(netlist, macros, load, depth + 1)
        else:
            kinds.add(end_class(netlist, macros, load, pin)[1])
    return kinds or {"nothing"}


# TRACE
class Repair:
    def __init__(self, root):
        self.root = root
        self.buffers = []
        self.ends = []  # (depth, owner, pin, class, description)
        self.driver = None


def trace_repairs(netlist, macros, is_hold, prefix):
    holds = sorted((name for name in netlist.instances if is_hold(name)), key=lambda name: (len(name), name))
    if not holds:
        raise Fault(f"no instance is named {prefix}<N>, so this DEF holds no hold-repair buffers")
    ports = {name: one_in_one_out(netlist, name) for name in holds}

    repairs = []
    owner_of = {}
    for name in holds:
        input_net = ports[name][0]
        driver = netlist.driver(input_net, f"input of hold buffer {name}")
        if driver[0] != "PIN" and is_hold(driver[0]):
            continue
        repair = Repair(name)
        repair.driver = driver
        stack = [(name, 1)]
        while stack:
            buffer, depth = stack.pop()
            if buffer in owner_of:
                raise Fault(f"hold buffer {buffer} is reached from both {owner_of[buffer].root} and {name}")
            owner_of[buffer] = repair
            repair.buffers.append(buffer)
            ends = 0
            for owner, pin in loads(netlist, ports[buffer][1]):
                if owner != "PIN" and is_hold(owner):
                    stack.append((owner, depth + 1))
                else:
                    number, description = end_class(netlist, macros, owner, pin)
                    repair.ends.append((depth, owner, pin, number, description))
                ends += 1
            if ends == 0:
                raise Fault(f"hold buffer {buffer} drives nothing, so its chain cannot be traced")
        repairs.append(repair)
    untraced = [name for name in holds if name not in owner_of]
    if untraced:
        raise Fault(f"{len(untraced)} hold buffers lead back to no driver outside the hold buffers, "
                    f"such as {untraced[0]}")
    return holds, repairs


# TIMING
def clock_pin(instance, arrivals, name="CLK"):
    pin = f"{instance}/{name}"
    if pin not in arrivals:
        raise Fault(f"clock pin {pin} is missing from the arrival table")
    return pin


def clock_path(netlist, net, memo):
    """Nets from the clock port down to a net, through clock buffers, inverters and clock gates."""
    if net not in memo:
        owner, _ = netlist.driver(net, "clock tree")
        if owner == "PIN":
            memo[net] = (net,)
        else:
            master, pins = netlist.instances[owner]
            upstream = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
            if upstream is None or not (master.startswith("ICG") or len(netlist.masters[master]) == 2):
                raise Fault(f"clock net {net} is driven by {owner} ({master})")
            memo[net] = clock_path(netlist, upstream, memo) + (net,)
    return memo[net]


def branch_levels(netlist, launch_net, capture_net, memo):
    """Cells between the last clock net that launch and capture share and the capture clock pin."""
    launch_path = clock_path(netlist, launch_net, memo)
    capture_path = clock_path(netlist, capture_net, memo)
    common = 0
    while common < min(len(launch_path), len(capture_path)) and launch_path[common] == capture_path[common]:
        common += 1
    if common == 0:
        return None
    return len(capture_path) - common


def leaf(netlist, register):
    net = netlist.instances[register][1].get("CLK")
    if net is None:
        raise Fault(f"register {register} has no clock net")
    return net


def bin_label(value):
    return math.floor(value / BIN) * BIN


def histogram(groups, title):
    """RST table of counts per 5 ps bin, one column per group."""
    bins = sorted({bin_label(value) for values in groups.values() for value in values})
    if not bins:
        return [title, "", "none", ""]
    counts = {name: collections.Counter(bin_label(value) for value in values) for name, values in groups.items()}
    widths = [13] + [max(len(name), 7) for name in groups]
    rows = [[f"{low:+d} to {low + BIN:+d}"] + [str(counts[name][low] or "") for name in groups] for low in bins]
    rows.append(["total"] + [str(len(values)) for values in groups.values()])
    return [title, ""] + rst_table(["ps"] + list(groups), rows, widths)


def rst_table(header, rows, widths=None):
    widths = widths or [0] * len(header)
    widths = [max([widths[i], len(header[i])] + [len(row[i]) for row in rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                         for i, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="RAM LEFs")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="RAM Liberty files, for the clock of each input")
    parser.add_argument("--arrivals", type=Path, required=True, help="clock arrival table of the routed DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stage DEFs in flow order, the routed one included")
    parser.add_argument("--prefix", default="hold", help="name prefix of hold-repair buffers")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--table", type=Path, required=True, help="one row per repair")
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.arrivals] + [Path(p) for p in args.lef + args.macro_lef + args.macro_lib]:
            if not path.is_file():
                raise Fault(f"{path} is missing")
        stages = []
        for entry in args.stage:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise Fault(f"stage '{entry}' is not NAME=DEF")
            if not Path(path).is_file():
                raise Fault(f"DEF {path} of stage {name} is missing")
            stages.append((name, path))
        if not stages:
            raise Fault("no stage DEFs given")

        macro_masters = read_lef(args.macro_lef)
        masters = read_lef(args.lef)
        masters.update(macro_masters)
        netlist = Netlist(*read_def(args.def_file), masters)
        pattern = re.compile(re.escape(args.prefix) + r"\d+$")

        def is_hold(name):
            return bool(pattern.match(name))

        macro_clocks = read_macro_clocks(args.macro_lib)
        arrivals = read_arrivals(args.arrivals, args.mode, args.corner)
        holds, repairs = trace_repairs(netlist, set(macro_masters), is_hold, args.prefix)

        first_stage = {}
        for stage, path in stages:
            present = stage_instances(path)
            for name in holds:
                if name in present and name not in first_stage:
                    first_stage[name] = stage
        missing = [name for name in holds if name not in first_stage]
        if missing:
            raise Fault(f"{len(missing)} hold buffers are in none of the stage DEFs, such as {missing[0]}")

        # CLASSES
        # A repair takes the class of the end pin behind the most buffers, and
        # on a tie the lowest class number. Every end pin is also counted on its own.
        rows = []
        tree = {}
        end_pins = collections.Counter()
        mixed = collections.Counter()
        others = collections.Counter()
        for repair in repairs:
            launch = launch_register(netlist, repair.driver, is_hold)
            ends = []
            for depth, owner, pin, number, description in repair.ends:
                if number == 1:
                    if launch is None:
                        number, description = 5, "SI, no launching flop"
                    elif leaf(netlist, launch) != leaf(netlist, owner):
                        number = 2
                ends.append((depth, owner, pin, number, description))
                end_pins[number] += 1
            ends.sort(key=lambda end: (-end[0], end[3], end[1], end[2]))
            depth, owner, pin, number, description = ends[0]
            classes = sorted({end[3] for end in ends})
            if len(classes) > 1:
                mixed[tuple(classes)] += 1
            if number == 5:
                others[description] += 1
            row = {
                "repair": repair.root,
                "class": number,
                "end": f"{owner}/{pin}" if owner != "PIN" else pin,
                "end_kind": description,
                "end_pins": len(ends),
                "end_classes": ",".join(map(str, classes)),
                "end_kinds": ",".join(sorted({end[4] for end in ends})),
                "buffers": len(repair.buffers),
                "depth": depth,
                "cells": ",".join(f"{cell}:{count}" for cell, count in sorted(collections.Counter(
                    netlist.instances[buffer][0] for buffer in repair.buffers).items())),
                "stage": min((first_stage[buffer] for buffer in repair.buffers),
                             key=[stage for stage, _ in stages].index),
                "stages": ",".join(sorted({first_stage[buffer] for buffer in repair.buffers},
                                          key=[stage for stage, _ in stages].index)),
                "driver": "/".join(repair.driver) if repair.driver[0] != "PIN" else repair.driver[1],
                "launch": launch or "-",
                "launch_leaf": "-", "capture_leaf": "-", "branch_levels": "",
                "launch_early": "", "capture_late": "", "capture_minus_launch": "",
            }
            capture = None
            if number in (1, 2):
                capture = clock_pin(owner, arrivals)
                row["launch_leaf"], row["capture_leaf"] = leaf(netlist, launch), leaf(netlist, owner)
            elif number == 3:
                master = netlist.instances[owner][0]
                clock = macro_clocks.get(master, {}).get(pin.split("[")[0])
                if clock is None:
                    raise Fault(f"the Liberty of {master} gives {pin} no hold check")
                capture = clock_pin(owner, arrivals, clock)
                row["capture_leaf"] = netlist.instances[owner][1].get(clock, "-")
                if launch:
                    row["launch_leaf"] = leaf(netlist, launch)
            if capture and launch and row["capture_leaf"] != "-":
                levels = branch_levels(netlist, row["launch_leaf"], row["capture_leaf"], tree)
                row["branch_levels"] = "" if levels is None else levels
            if capture and launch:
                launch_pin = clock_pin(launch, arrivals)
                row["launch_early"] = f"{arrivals[launch_pin][1]:.2f}"
                row["capture_late"] = f"{arrivals[capture][2]:.2f}"
                row["capture_minus_launch"] = f"{arrivals[capture][2] - arrivals[launch_pin][1]:.2f}"
            rows.append(row)

        # SCAN LINKS
        # Every SI pin, buffered or not, for the share of links that needed a repair.
        links = collections.defaultdict(list)
        levels = collections.defaultdict(collections.Counter)
        repaired_si = {row["end"] for row in rows if row["class"] in (1, 2)}
        for instance in netlist.instances:
            if not netlist.is_scan_flop(instance):
                continue
            net = netlist.instances[instance][1].get("SI")
            if net is None:
                raise Fault(f"scan flop {instance} has its SI pin open")
            driver = netlist.driver(net, f"SI of {instance}")
            launch = launch_register(netlist, driver, is_hold)
            if launch is None:
                links["no launching flop"].append(None)
                continue
            same = leaf(netlist, launch) == leaf(netlist, instance)
            key = ("same leaf" if same else "across leaves") + (", repaired" if f"{instance}/SI" in repaired_si
                                                                 else ", not repaired")
            launch_pin = clock_pin(launch, arrivals)
            capture_pin = clock_pin(instance, arrivals)
            links[key].append(arrivals[capture_pin][2] - arrivals[launch_pin][1])
            levels[key][branch_levels(netlist, leaf(netlist, launch), leaf(netlist, instance), tree)] += 1

        # OUTPUTS
        columns = list(rows[0])
        with open(args.table, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)

        instances = sum(1 for master, _ in netlist.instances.values() if masters[master])
        scan_flops = sum(1 for name in netlist.instances if netlist.is_scan_flop(name))
        cells = sorted({netlist.instances[name][0] for name in holds})
        stage_names = [stage for stage, _ in stages]
        by_class = {number: [row for row in rows if row["class"] == number] for number in CLASSES}
        buffer_class = {}
        for row, repair in zip(rows, repairs):
            for buffer in repair.buffers:
                buffer_class[buffer] = row["class"]

        lines = [f"Hold-repair buffers of {netlist.design}", "",
                 f"{args.def_file}: {instances} instances (fill and tap cells left out), {scan_flops} scan flops, "
                 f"{len(holds)} buffers named {args.prefix}<N> in {len(repairs)} repairs. "
                 f"Arrivals are {args.mode} mode, {args.corner} corner, launch early and capture late.", ""]
        table = []
        for number, name in CLASSES.items():
            buffers = sum(row["buffers"] for row in by_class[number])
            table.append([f"{number} {name}", str(len(by_class[number])), share(len(by_class[number]), len(rows)),
                          str(buffers), share(buffers, len(holds)), str(end_pins[number])])
        table.append(["total", str(len(rows)), "", str(len(holds)), "", str(sum(end_pins.values()))])
        lines += ["Repairs by class", ""] + rst_table(
            ["class", "repairs", "share", "buffers", "share", "end pins"], table)

        table = [[f"{number} {name}"] + [str(sum(1 for buffer, cell in ((b, netlist.instances[b][0]) for b in holds)
                                             if cell == master and buffer_class[buffer] == number))
                                         for master in cells] for number, name in CLASSES.items()]
        table.append(["total"] + [str(sum(1 for b in holds if netlist.instances[b][0] == master)) for master in cells])
        lines += ["Buffers by cell", ""] + rst_table(["class"] + cells, table)

        table = []
        for number, name in CLASSES.items():
            table.append([f"{number} {name}"] + [
                f"{sum(1 for b, c in buffer_class.items() if c == number and first_stage[b] == stage)}"
                f" / {sum(1 for row in by_class[number] if row['stage'] == stage)}" for stage in stage_names])
        table.append(["total"] + [f"{sum(1 for b in holds if first_stage[b] == stage)}"
                                  f" / {sum(1 for row in rows if row['stage'] == stage)}" for stage in stage_names])
        several = sum(1 for row in rows if "," in row["stages"])
        lines += ["Buffers / repairs by the stage that added them", ""] + rst_table(["class"] + stage_names, table)
        lines += [f"A repair counts at the stage of its first buffer. {several} repairs gained buffers "
                  f"at more than one stage.", ""]

        depths = collections.Counter(row["buffers"] for row in rows)
        lines += ["Buffers per repair", ""] + rst_table(
            ["buffers", "repairs"], [[str(depth), str(count)] for depth, count in sorted(depths.items())])

        if mixed:
            lines += ["Repairs whose end pins fall in several classes", ""] + rst_table(
                ["classes", "repairs"], [[",".join(map(str, key)), str(count)] for key, count in sorted(mixed.items())])
        else:
            lines += ["Every repair ends on pins of one class.", ""]
        if others:
            lines += ["Class 5 by end pin", ""] + rst_table(
                ["end pin", "repairs"], [[key, str(count)] for key, count in others.most_common()])

        table = [[key, str(len(values)), share(len(values), scan_flops)]
                 for key, values in sorted(links.items())]
        lines += ["Every scan link (SI pin) by leaf", ""] + rst_table(["link", "SI pins", "share"], table)
        lines += histogram({key: values for key, values in sorted(links.items()) if key != "no launching flop"},
                           "Scan links, capture late minus launch early (ps)")

        groups = sorted(levels)
        depths = sorted({depth for counter in levels.values() for depth in counter}, key=lambda d: (d is None, d or 0))
        table = [["no common net" if depth is None else str(depth)] + [str(levels[group][depth] or "") for group in groups]
                 for depth in depths]
        lines += ["Scan links, clock tree cells between the branch point and the capture flop", ""] + rst_table(
            ["cells"] + groups, table)

        ram = [float(row["capture_minus_launch"]) for row in by_class[3] if row["capture_minus_launch"]]
        unlaunched = sum(1 for row in by_class[3] if not row["capture_minus_launch"])
        lines += histogram({"RAM input": ram}, "RAM inputs, RAM clock late minus launch flop early (ps)")
        lines += [f"{unlaunched} of {len(by_class[3])} RAM input repairs have logic or a port, "
                  f"not a flop behind buffers, at their driver and no arrival difference.", ""]
        args.summary.write_text("\n".join(lines))
        print("\n".join(lines))
    except Fault as fault:
        print(f"FAIL {fault}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
