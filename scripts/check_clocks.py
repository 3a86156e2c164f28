#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

COLUMNS = ["mode", "corner", "clock", "kind", "pin", "early", "late"]


def read_arrivals(paths):
    """Return {(mode, corner, clock): [(kind, pin, arrival)]}, the arrival
    taken midway between the early and the late reading."""
    sinks = defaultdict(list)
    for path in paths:
        with open(path) as table:
            reader = csv.reader(table, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                raise ValueError(f"{path}: header {header}, expected {COLUMNS}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    raise ValueError(f"{path}:{number}: {len(row)} fields")
                mode, corner, clock, kind, pin, early, late = row
                if kind not in ("register", "ram"):
                    raise ValueError(f"{path}:{number}: unknown kind {kind}")
                sinks[(mode, corner, clock)].append((kind, pin, (float(early) + float(late)) / 2))
    return sinks


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay over register and RAM clock pins.")
    parser.add_argument("tables", nargs="+", help="arrival tables, one for each mode")
    parser.add_argument("--modes", required=True, help="modes that must be present, such as 'func shift'")
    parser.add_argument("--corners", required=True, help="corners that must be present, such as 'slow fast'")
    parser.add_argument("--clocks", required=True, help="clocks that must be present")
    parser.add_argument("--target", action="append", default=[],
                        help="CLOCK:CORNER:SKEW:INSERTION in ps, held in every mode")
    parser.add_argument("--ram-pins", default="", help="CLOCK:COUNT of RAM clock pins that must be on the clock")
    args = parser.parse_args()

    try:
        sinks = read_arrivals(args.tables)
        targets = {}
        for target in args.target:
            clock, corner, skew, insertion = target.split(":")
            targets[(clock, corner)] = (float(skew), float(insertion))
        ram_pins = {}
        for item in args.ram_pins.split():
            clock, count = item.split(":")
            ram_pins[clock] = int(count)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failed = False
    print(f"{'mode':6s} {'corner':6s} {'clock':11s} {'sinks':>6s} {'rams':>5s} {'min_ps':>8s} "
          f"{'insertion_ps':>12s} {'skew_ps':>8s} {'ram_min':>8s} {'ram_max':>8s}  verdict")
    for mode in args.modes.split():
        for corner in args.corners.split():
            for clock in args.clocks.split():
                found = sinks.get((mode, corner, clock), [])
                if not found:
                    print(f"{mode:6s} {corner:6s} {clock:11s} no clock pins  FAIL")
                    failed = True
                    continue
                arrivals = [arrival for _, _, arrival in found]
                rams = [arrival for kind, _, arrival in found if kind == "ram"]
                low, high = min(arrivals), max(arrivals)
                verdicts = []
                if clock in ram_pins and len(rams) != ram_pins[clock]:
                    verdicts.append(f"FAIL {len(rams)} RAM pins, expected {ram_pins[clock]}")
                if (clock, corner) in targets:
                    skew_limit, insertion_limit = targets[(clock, corner)]
                    if high - low > skew_limit:
                        verdicts.append(f"FAIL skew over {skew_limit:g}")
                    if high > insertion_limit:
                        verdicts.append(f"FAIL insertion over {insertion_limit:g}")
                    if not verdicts:
                        verdicts.append(f"pass (limits {skew_limit:g} and {insertion_limit:g})")
                elif not verdicts:
                    verdicts.append("note")
                failed = failed or any(v.startswith("FAIL") for v in verdicts)
                ram_range = (f"{min(rams):8.1f} {max(rams):8.1f}" if rams else f"{'-':>8s} {'-':>8s}")
                print(f"{mode:6s} {corner:6s} {clock:11s} {len(found):6d} {len(rams):5d} {low:8.1f} {high:12.1f} "
                      f"{high - low:8.1f} {ram_range}  {'; '.join(verdicts)}")
    print()
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
