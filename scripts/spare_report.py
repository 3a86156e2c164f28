"""Spare cells of a layout: counts by cell and region, area, leakage, reach and use."""
import argparse
import gzip
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import oriented_size, read_def, read_lef_sizes, read_lef_outputs

SPARE = re.compile(r"spare_(grid|root|revision)(\d+)_(\w+)$")
REGISTER = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_\w+")
COLUMNS = ("west", "middle", "east")
ROWS = ("south", "centre", "north")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_leakage(paths):
    """Return {cell: [(condition or None, leakage)]} from Liberty files."""
    leakage = defaultdict(list)
    for path in paths:
        cell = None
        depth = 0
        group_depth = None
        condition = None
        with open_text(path) as liberty:
            for line in liberty:
                stripped = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if found and depth == 1:
                    cell = found.group(1)
                if cell and depth == 2 and stripped.startswith("cell_leakage_power"):
                    value = float(re.search(r":\s*([-\d.eE+]+)", stripped).group(1))
                    leakage[cell].append(("default", value))
                if cell and depth == 2 and stripped.startswith("leakage_power"):
                    group_depth = depth + 1
                    condition = None
                if group_depth and depth == group_depth:
                    when = re.match(r"when\s*:\s*\"([^\"]*)\"", stripped)
                    value = re.match(r"value\s*:\s*\"?([-\d.eE+]+)", stripped)
                    if when:
                        condition = when.group(1)
                    if value:
                        leakage[cell].append((condition, float(value.group(1))))
                depth += stripped.count("{") - stripped.count("}")
                if group_depth and depth < group_depth:
                    group_depth = None
                if depth <= 1:
                    cell = None if depth == 0 or not found else cell
    return leakage


def holds(condition, value):
    """Evaluate a Liberty condition with every input at the given value."""
    expression = re.sub(r"[A-Za-z_]\w*", str(value), condition)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}))


def cell_leakage(entries, master):
    """Leakage in pW with every input tied low, or the mean over states for a flop."""
    if not entries:
        raise ValueError(f"no leakage for {master}")
    states = [(condition, value) for condition, value in entries if condition not in (None, "default")]
    if REGISTER.fullmatch(master) or not states:
        plain = [value for condition, value in entries if condition in (None, "default")]
        values = [value for _, value in states] or plain
        return sum(values) / len(values)
    matching = [value for condition, value in states if holds(condition, 0)]
    if len(matching) != 1:
        raise ValueError(f"{master}: {len(matching)} leakage states hold with inputs low")
    return matching[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--reach", type=float, required=True, help="um from a register to a spare module")
    parser.add_argument("--channel", type=float, required=True, help="um, widest gap between RAMs that is a channel")
    parser.add_argument("--table", help="write one row per spare cell")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    outputs = read_lef_outputs(args.lef)
    leakage = read_leakage(args.liberty)
    dbu = design["dbu"]
    die = design["die"]

    # A spare is in use once an input other than clock and scan leaves its
    # module's tie-low net, or, for a constant cell, once its output has a load.
    driven = set()
    rewired = set()
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in outputs.get(design["components"].get(inst, ("",))[0], ()) and len(connections) > 1:
                driven.add(inst)
            elif SPARE.match(inst) and pin not in ("CLK", "SE", "SI") and not re.fullmatch(r"spare_\w+_low", net):
                rewired.add(inst)

    spares = []
    for name, (master, placed) in design["components"].items():
        found = SPARE.match(name)
        if not found:
            continue
        if placed is None:
            print(f"FAIL: spare {name} is not placed")
            return 1
        kind, number, _ = found.groups()
        x = placed[1] + sizes[master][0] * dbu / 2
        y = placed[2] + sizes[master][1] * dbu / 2
        if kind == "root":
            region = "root cluster"
        elif kind == "revision":
            region = "revision"
        else:
            column = COLUMNS[min(2, int(3 * (x - die[0]) / (die[2] - die[0])))]
            row = ROWS[min(2, int(3 * (y - die[1]) / (die[3] - die[1])))]
            region = f"{row} {column}" if row != "centre" or column != "middle" else "centre"
        tied = master.startswith("TIE")
        used = name in driven if kind == "revision" else name in rewired
        spares.append({"name": name, "master": master, "region": region, "module": f"{kind}{number}",
                       "x": x, "y": y, "used": used, "tie": tied and kind != "revision",
                       "area": sizes[master][0] * sizes[master][1],
                       "leakage": cell_leakage(leakage.get(master, []), master)})
    if not spares:
        print("FAIL: no spare cells")
        return 1

    # REACH
    # Distance from each register to the centre of the nearest module.
    centres = defaultdict(list)
    for spare in spares:
        if spare["module"].startswith(("grid", "root")):
            centres[spare["module"]].append((spare["x"], spare["y"]))
    modules = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in centres.values()]
    # Gaps under the channel width between two RAMs, side by side or corner
    # to corner, are channels, as the spare stage takes them.
    rams = []
    for name, (master, placed) in design["components"].items():
        if sizes.get(master, (0, 0, ""))[2].startswith("BLOCK") and placed:
            width, height = oriented_size(sizes[master][0], sizes[master][1], placed[3])
            rams.append((placed[1], placed[2], placed[1] + width * dbu, placed[2] + height * dbu))
    channels = []
    for first in rams:
        for second in rams:
            if first == second:
                continue
            left, right = min(first[2], second[2]), max(first[0], second[0])
            bottom, top = min(first[3], second[3]), max(first[1], second[1])
            if right - left < args.channel * dbu and top - bottom < args.channel * dbu and (right > left or top > bottom):
                channels.append((min(left, right), min(bottom, top), max(left, right), max(bottom, top)))

    distances = []
    channel_distances = []
    for name, (master, placed) in design["components"].items():
        if REGISTER.fullmatch(master) and not SPARE.match(name) and placed:
            x = placed[1] + sizes[master][0] * dbu / 2
            y = placed[2] + sizes[master][1] * dbu / 2
            distance = min(math.hypot(x - mx, y - my) for mx, my in modules) / dbu
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in channels):
                channel_distances.append(distance)
            else:
                distances.append(distance)
    distances.sort()
    channel_distances.sort()
    beyond = sum(1 for distance in distances if distance > args.reach)
    channel_beyond = sum(1 for distance in channel_distances if distance > args.reach)

    # TABLES
    logic = [spare for spare in spares if not spare["tie"]]
    print(f"{'cell':24} {'count':>6} {'used':>5} {'free':>5} {'area um2':>9} {'leak nW':>8}")
    by_master = defaultdict(list)
    for spare in spares:
        by_master[spare["master"]].append(spare)
    for master in sorted(by_master):
        group = by_master[master]
        used = sum(spare["used"] for spare in group)
        free = 0 if group[0]["tie"] else len(group) - used
        print(f"{master:24} {len(group):6d} {used:5d} {free:5d} {sum(s['area'] for s in group):9.3f} "
              f"{sum(s['leakage'] for s in group) / 1000:8.3f}")
    total_area = sum(spare["area"] for spare in spares)
    total_leakage = sum(spare["leakage"] for spare in spares) / 1000
    print(f"{'total':24} {len(spares):6d} {sum(s['used'] for s in spares):5d} "
          f"{sum(1 for s in logic if not s['used']):5d} {total_area:9.3f} {total_leakage:8.3f}")
    print()
    print(f"{'region':16} {'modules':>7} {'cells':>6} {'used':>5} {'free':>5}")
    regions = defaultdict(list)
    for spare in spares:
        regions[spare["region"]].append(spare)
    for region in sorted(regions):
        group = regions[region]
        count = len({spare["module"] for spare in group})
        used = sum(spare["used"] for spare in group)
        free = sum(1 for spare in group if not spare["used"] and not spare["tie"])
        print(f"{region:16} {count:7d} {len(group):6d} {used:5d} {free:5d}")
    print()
    standard = sum(1 for name, (master, _) in design["components"].items()
                   if sizes.get(master, (0, 0, ""))[2] == "CORE" and not re.match(r"(FILLER|TAPCELL|DECAP)", master))
    print(f"spare cells {len(spares)} of {standard} core cells ({100.0 * len(spares) / standard:.2f}%)")
    print(f"registers outside RAM channels {len(distances)}, farthest from a spare module {distances[-1]:.2f} um, "
          f"median {distances[len(distances) // 2]:.2f} um, {beyond} beyond {args.reach:g} um")
    if channel_distances:
        print(f"registers in RAM channels {len(channel_distances)}, farthest {channel_distances[-1]:.2f} um, "
              f"{channel_beyond} beyond {args.reach:g} um")

    if args.table:
        with open(args.table, "w") as table:
            table.write("spare\tcell\tregion\tmodule\tx_um\ty_um\tused\n")
            for spare in sorted(spares, key=lambda s: s["name"]):
                table.write(f"{spare['name']}\t{spare['master']}\t{spare['region']}\t{spare['module']}\t"
                            f"{spare['x'] / dbu:.3f}\t{spare['y'] / dbu:.3f}\t{int(spare['used'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
