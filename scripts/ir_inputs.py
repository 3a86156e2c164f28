#!/usr/bin/env python3
"""Power and supply points for the static drop check at the RAM powers of the requirements."""
import argparse
import csv
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("limits", help="locked limits with [power] macro_mw")
    parser.add_argument("instances", help="per-instance power table of a sign-off power run")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    # the sources stand in the configuration or in a file that it includes
    with open(args.config, "rb") as file:
        config = tomllib.load(file)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    included = config.get("include", [])
    sources = dict(config.get("power", {}).get("sources", {}))
    for name in [included] if isinstance(included, str) else included:
        with open(name, "rb") as file:
            for net, points in tomllib.load(file).get("power", {}).get("sources", {}).items():
                if net in sources:
                    sys.exit(f"{name}: sources of {net} given twice")
                sources[net] = points
    ram_mw = limits.get("power", {}).get("macro_mw", {})
    drop_limit = limits.get("limits", {}).get("ir_drop_pct")
    if not sources or not ram_mw or drop_limit is None:
        sys.exit("no [power] sources, macro_mw or ir_drop_pct given")

    # Each RAM draws exactly its stated power, in place of its Liberty view's.
    power = {}
    rams = {name: 0 for name in ram_mw}
    with open(args.instances) as file:
        rows = csv.DictReader(file, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in rows.fieldnames:
                sys.exit(f"{args.instances}: no column {field}")
        for row in rows:
            name = row["instance"].replace("\\", "")
            if row["cell"] in ram_mw:
                power[name] = ram_mw[row["cell"]] * 1e-3
                rams[row["cell"]] += 1
            elif float(row["total_w"]) > 0:
                power[name] = float(row["total_w"])
    if not power or 0 in rams.values():
        sys.exit(f"{args.instances}: RAMs found {rams}, {len(power)} instances with power")

    with open(args.out, "w") as out:
        out.write("array set instance_power {\n")
        for name, watts in power.items():
            out.write(f"  {{{name}}} {watts:.6e}\n")
        out.write("}\n")
        out.write(f"set drop_limit {drop_limit}\n")
        out.write("array set supply_points {\n")
        for net, points in sources.items():
            flat = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in points)
            out.write(f"  {net} {{{flat}}}\n")
        out.write("}\n")
    total = sum(power.values())
    print(f"{len(power)} instances, {total * 1e3:.1f} mW, RAMs {rams}")


if __name__ == "__main__":
    main()
