#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^ROOT (OPS|MODEL OPS|ABORTED|MISMATCHES) (\d+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Check the root operation counts of a testbench log.")
    parser.add_argument("log", type=Path)
    parser.add_argument("--label", required=True, help="name of the run in the summary line")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--seconds", type=int, help="run time, for the summary line")
    parser.add_argument("--control", action="store_true",
                        help="the run uses the other revision's expectations and must fail on mismatches")
    args = parser.parse_args()

    text = args.log.read_text(errors="replace") if args.log.exists() else ""
    counts = {}
    for name, value in COUNT.findall(text):
        if name in counts:
            print(f"{args.label}: FAIL, ROOT {name} printed twice in {args.log}")
            return 1
        counts[name] = int(value)
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None

    problems = []
    for name in ("OPS", "MISMATCHES"):
        if name not in counts:
            problems.append(f"no ROOT {name} line")
    ops = counts.get("OPS", 0)
    mismatches = counts.get("MISMATCHES", 0)
    if "OPS" in counts and ops == 0:
        problems.append("no operation checked")
    if args.control:
        if args.status == 0 or passed:
            problems.append("passed against the other revision's expectations")
        if "MISMATCHES" in counts and mismatches == 0:
            problems.append("failed without root mismatches")
    else:
        if args.status != 0:
            problems.append(f"exit status {args.status}")
        if not passed:
            problems.append("no BENCH PASS line")
        if mismatches != 0:
            problems.append(f"{mismatches} mismatches")

    figures = " ".join(f"{name.lower().replace(' ', '_')} {counts[name]}" for name in
                       ("OPS", "MODEL OPS", "ABORTED", "MISMATCHES") if name in counts)
    verdict = "FAIL, " + ", ".join(problems) if problems else ("failed as expected" if args.control else "pass")
    took = "" if args.seconds is None else f" ({args.seconds} s)"
    print(f"{args.label}: {figures}: {verdict}{took}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
