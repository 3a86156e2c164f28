#!/usr/bin/env python3
import argparse
import glob
import os
import sys

from check_floorplan import read_def, read_lef_sizes

# flavor of an ASAP7 cell by the end of its name
FLAVORS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT", "_SRAM": "SRAM"}


def flavor(master):
    for suffix, name in FLAVORS.items():
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Utilization and threshold mix of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--max-utilization", type=float, required=True)
    parser.add_argument("--max-slvt", type=float, required=True, help="share of instances, macros included")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))))
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    if unknown:
        print(f"FAIL: no LEF size for {', '.join(unknown[:5])}")
        return 1

    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    core_area = (die[2] - die[0] - 2 * args.core_margin) * (die[3] - die[1] - 2 * args.core_margin)

    # Taps, fill and decap cells are physical only and count in neither
    # figure; every other cell and every macro is an instance.
    cell_area = 0.0
    macro_area = 0.0
    counts = {"instances": 0, "macros": 0, "physical": 0}
    flavors = {name: 0 for name in FLAVORS.values()}
    unplaced = 0
    for master, placed in design["components"].values():
        width, height, kind = sizes[master]
        kind = kind or ""
        if kind.startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP")):
            counts["physical"] += 1
            continue
        counts["instances"] += 1
        if placed is None:
            unplaced += 1
        if kind.startswith("BLOCK"):
            counts["macros"] += 1
            macro_area += width * height
            continue
        cell_area += width * height
        found = flavor(master)
        if found is None:
            print(f"FAIL: no threshold flavor in the name {master}")
            return 1
        flavors[found] += 1

    if counts["instances"] == 0 or core_area <= 0:
        print("FAIL: no instances or no core")
        return 1
    utilization = (cell_area + macro_area) / core_area
    slvt = flavors["SLVT"] / counts["instances"]
    rows = [
        ("stage", None, args.stage),
        ("instances", None, f"{counts['instances']} ({counts['macros']} macros), {counts['physical']} taps, fill and decap"),
        ("placed", unplaced == 0, f"{unplaced} unplaced"),
        ("utilization", utilization <= args.max_utilization,
         f"{utilization:.4f} = ({cell_area:.1f} cells + {macro_area:.1f} macros) / {core_area:.1f} um2, "
         f"limit {args.max_utilization}"),
        ("slvt share", slvt <= args.max_slvt,
         f"{100 * slvt:.1f}% ({flavors['SLVT']} of {counts['instances']} instances), limit {100 * args.max_slvt:g}%"),
        ("flavors", None, ", ".join(f"{name} {count}" for name, count in flavors.items() if count)),
    ]
    failed = False
    for name, passed, detail in rows:
        verdict = "note" if passed is None else "pass" if passed else "FAIL"
        failed = failed or passed is False
        print(f"{name:12s}  {verdict}  {detail}")
    print()
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
