#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off's instance table, with and without the RAMs.")
    parser.add_argument("table", help="instances.tsv of sign-off's power step")
    parser.add_argument("--macros", default="fake*", help="cell pattern of the RAM macros")
    parser.add_argument("--hold-prefix", default="hold", help="instance prefix of the hold-repair buffers")
    args = parser.parse_args()

    groups = {name: [0.0, 0.0, 0.0, 0.0, 0] for name in ("all", "rams", "logic", "hold buffers")}
    with open(args.table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != COLUMNS:
            sys.exit(f"FAIL {args.table}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"FAIL {args.table}:{number}: {len(row)} fields")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                sys.exit(f"FAIL {args.table}:{number}: cannot read {row[2:]}")
            names = ["all", "rams" if fnmatch.fnmatch(row[1], args.macros) else "logic"]
            if names[1] == "logic" and row[0].startswith(args.hold_prefix) and row[0][len(args.hold_prefix):].isdigit():
                names.append("hold buffers")
            for name in names:
                for index, value in enumerate(values):
                    groups[name][index] += value
                groups[name][4] += 1
    if groups["all"][4] == 0 or groups["rams"][4] == 0:
        sys.exit(f"FAIL {args.table}: no instances, or no cell matches {args.macros}")

    print(f"{'group':<14} {'instances':>9} {'internal_mw':>12} {'switching_mw':>13} {'leakage_mw':>11} {'total_mw':>9}")
    for name, (internal, switching, leakage, total, count) in groups.items():
        print(f"{name:<14} {count:>9} {internal * 1e3:>12.3f} {switching * 1e3:>13.3f} {leakage * 1e3:>11.3f} {total * 1e3:>9.3f}")


if __name__ == "__main__":
    main()
