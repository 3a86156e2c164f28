#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# Registers that the root monitor of tb_dpd_adapt reads, in the order of its
# root_probes bus from the top bit down, with their widths (0 for one bit).
PROBES = [
    ("u_control.solve_cycles", 32),
    ("u_control.solver_start", 0),
    ("u_core_reset.second_stage", 0),
    ("u_solver.root_operand", 48),
    ("u_solver.u_root.result", 24),
    ("u_solver.u_root.bits_left", 5),
    ("u_solver.u_root.square_root", 0),
    ("u_solver.u_root.finish", 0),
    ("u_solver.u_root.iterate", 0),
]
PORT = "root_probes"

INSTANCE = re.compile(r"^\s*\w+\s+\\(\S+)\s*\((.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"\.(QN?)\s*\(\s*([^\s()]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with one more output port that carries the root monitor's registers.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text = args.netlist.read_text()

    registers = {}
    for name, pins in INSTANCE.findall(text):
        outputs = dict(OUTPUT.findall(pins))
        if "$" in name and outputs:
            registers[name.split("$")[0]] = outputs

    bits = []
    missing = []
    for register, width in PROBES:
        names = [register] if width == 0 else [f"{register}[{i}]" for i in reversed(range(width))]
        for name in names:
            outputs = registers.get(name)
            if outputs is None:
                missing.append(name)
            elif "Q" in outputs:
                bits.append(outputs["Q"])
            else:
                bits.append("~" + outputs["QN"])
    if missing:
        print(f"root_probes: {len(missing)} registers not in {args.netlist}: {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    # the port goes first in the header, and its drivers just before the end of the module
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if header is None or text.count("\nendmodule") != 1:
        print(f"root_probes: {args.netlist} is not one flat module {args.top}", file=sys.stderr)
        return 1
    body_start = text.index(";", header.end()) + 1
    end = text.rindex("\nendmodule")
    width = len(bits)
    drivers = [f" assign {PORT}[{width - 1 - index}] = {bit};" for index, bit in enumerate(bits)]
    copy = (text[:header.end()] + f"{PORT},\n    " + text[header.end():body_start]
            + f"\n output [{width - 1}:0] {PORT};" + text[body_start:end] + "\n" + "\n".join(drivers)
            + text[end:])
    args.out.write_text(copy)
    print(f"root_probes: {width} register bits on port {PORT} of {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
