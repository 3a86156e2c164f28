#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

ENTRIES_PER_BUFFER = 49
VALUE_BITS = 36
CHAIN_LENGTH = 1000

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)")


def parse_netlist(path, top):
    """Return {instance: (cell, {pin: net})} for the top module of a flat netlist."""
    instances = {}
    module = None
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                continue
            if module != top:
                continue
            if current is None:
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
                    current = (found.group(2).lstrip("\\"), found.group(1), {})
                continue
            found = CONNECTION.match(line)
            if found:
                current[2][found.group(1)] = found.group(2).lstrip("\\").strip()
            elif line.strip().startswith(");"):
                name, cell, pins = current
                instances[name] = (cell, pins)
                current = None
            else:
                raise ValueError(f"unparsed line inside instance {current[0]}: {line.strip()}")
    if current is not None:
        raise ValueError(f"netlist ends inside instance {current[0]}")
    return instances


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description="Cells, flops per clock and broadcast copy flops per lane.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dpd_adapt")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--lane-pattern", default=r"lane\w*\[(\d+)\]")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x128", "fakeregfile_128x64", "fakeram_32x46"])
    args = parser.parse_args()

    try:
        instances = parse_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not instances:
        print(f"FAIL: no instances of module {args.top} in {args.netlist}")
        return 1

    lane_of = re.compile(args.lane_pattern)
    cells = Counter(cell for cell, _ in instances.values())
    macros = sum(cells[name] for name in args.macros)
    flops = {name: pins for name, (cell, pins) in instances.items() if is_flop(cell)}
    gates = {name: pins for name, (cell, pins) in instances.items() if cell.startswith("ICG")}

    # clock nets behind gates resolve to the gate's own clock
    gated_net = {pins["GCLK"]: (name, pins["CLK"]) for name, pins in gates.items() if "GCLK" in pins}
    flops_per_clock = Counter()
    copies_per_lane = Counter()
    for name, pins in flops.items():
        clock = pins.get("CLK")
        if clock is None:
            print(f"FAIL: flop {name} has no clock connection")
            return 1
        gate = gated_net.get(clock)
        root = clock
        while root in gated_net:
            root = gated_net[root][1]
        flops_per_clock[root] += 1
        if gate is None:
            continue
        flop_lane = lane_of.search(name)
        gate_lane = lane_of.search(gate[0])
        if flop_lane and gate_lane and flop_lane.group(1) == gate_lane.group(1):
            copies_per_lane[int(flop_lane.group(1))] += 1

    failed = False
    print(f"instances       {len(instances)}")
    print(f"macros          {macros}")
    print(f"standard cells  {len(instances) - macros}")
    print(f"flops           {len(flops)}")
    print(f"clock gates     {len(gates)}")
    print()
    print("clock           flops  chains")
    for clock, count in sorted(flops_per_clock.items()):
        print(f"{clock:15s} {count:6d}  {math.ceil(count / CHAIN_LENGTH):6d}")
    print()

    needed = 2 * ENTRIES_PER_BUFFER * VALUE_BITS
    print(f"lane  copy flops  needed {needed}")
    for lane in range(args.lanes):
        count = copies_per_lane.get(lane, 0)
        verdict = "ok" if count >= needed else "FAIL"
        failed |= count < needed
        print(f"{lane:4d}  {count:10d}  {verdict}")
    extra = sorted(set(copies_per_lane) - set(range(args.lanes)))
    if extra:
        print(f"FAIL: gated flops found in lanes {extra}, beyond LANES = {args.lanes}")
        failed = True
    print()
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
