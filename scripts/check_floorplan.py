#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import math
import os
import re
import sys
from collections import defaultdict

SNAPSHOT = "fakeram_256x128"
ACCUMULATOR = "fakeregfile_128x64"
COEFFICIENT = "fakeram_32x46"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Every RAM of the kit has its signal pins on its west edge (x = 0).
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
TOLERANCE = 1e-6


class Report:
    def __init__(self):
        self.rows = []

    def check(self, name, passed, detail):
        self.rows.append((name, bool(passed), detail))

    def note(self, name, detail):
        self.rows.append((name, None, detail))

    def failed(self):
        return any(passed is False for _, passed, _ in self.rows)

    def print(self):
        width = max(len(name) for name, _, _ in self.rows)
        for name, passed, detail in self.rows:
            verdict = "note" if passed is None else "pass" if passed else "FAIL"
            print(f"{name:{width}s}  {verdict}  {detail}")
        print()
        print("FAIL" if self.failed() else "PASS")


def read_lef_sizes(paths):
    """Return {macro or site: (width, height, class)} from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and name is None and len(words) == 2:
                    name, kind = words[1], "SITE" if words[0] == "SITE" else None
                elif name and words[0] == "CLASS" and kind != "SITE":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]), kind)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if name in sizes:
                        sizes[name] = (sizes[name][0], sizes[name][1], kind)
                    name = None
    return sizes


def read_lef_outputs(paths):
    """Return {macro: set of its output pins} from LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "PIN" and macro and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs


def read_def(path):
    design = {"components": {}, "pins": {}, "directions": {}, "rows": [], "nets": {}, "wire_layers": set(),
              "die": None, "dbu": None}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), words[5],
                                           int(words[7]), int(words[9]), int(words[11]), int(words[12]),
                                           words[2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = ""
    if design["dbu"] is None or design["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        raise ValueError(f"unparsed {section} statement: {statement[:80]}")
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        placed = (found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
        design["components"][name] = (words[2], placed)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["directions"][name] = direction.group(1) if direction else None
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(found.group(2)), int(found.group(3))) if found else None,
                                use.group(1) if use else "SIGNAL")
    elif section == "NETS":
        # connections come before the first option; routed wires hold coordinate pairs
        connections = statement.split(" + ")[0]
        design["nets"][name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))


def box(x, y, width, height):
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def oriented_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def bit_name(port):
    return re.sub(r"\[\d+\]$", "", port)


class Netlist:
    """Drivers and loads of a DEF's nets, for tracing through buffers."""

    def __init__(self, design, outputs):
        self.masters = {name: master for name, (master, _) in design["components"].items()}
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["directions"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif pin in outputs.get(self.masters.get(inst), ()):
                    self.driver[net] = (inst, pin)

    def trace(self, inst, pin, through_gates=False):
        """Follow a pin back through buffers and inverters (and clock gates if
        asked) to the driver that is none of these. Returns the driver and the
        count of inversions, or None for an open."""
        inversions = 0
        net = self.net_of.get((inst, pin))
        for _ in range(256):
            if net is None or net not in self.driver:
                return None
            source = self.driver[net]
            if source[0] == "PIN":
                return source, inversions
            master = self.masters[source[0]]
            if re.match(r"(BUF|HB)", master):
                net = self.net_of.get((source[0], "A"))
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = self.net_of.get((source[0], "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.net_of.get((source[0], "CLK"))
            else:
                return source, inversions
        return None


class ChainBounds(dict):
    """Flops a chain may hold, by clock; with one number, the same for every clock."""

    def __init__(self, pairs, default=None):
        super().__init__(pairs)
        self.default = default

    def __contains__(self, clock):
        return self.default is not None or super().__contains__(clock)

    def __missing__(self, clock):
        if self.default is None:
            raise KeyError(clock)
        return self.default


def chain_bounds(text):
    """A chain's flop bound: one number for every domain, or CLOCK:BOUND pairs."""
    words = text.split()
    if len(words) == 1 and ":" not in words[0]:
        return ChainBounds({}, int(words[0]))
    if not words:
        raise ValueError(f"no chain bound in '{text}'")
    return ChainBounds((clock, int(bound)) for clock, bound in (word.split(":") for word in words))


def check_chains(report, design, netlist, path, counts, longest, sync_pattern):
    """The stitched chains against their description file."""
    try:
        with open(path) as description:
            rows = list(csv.DictReader(description, delimiter="\t"))
        columns = {"chain", "scan_in", "scan_out", "clock", "position", "instance", "parity"}
        if not rows or not columns <= set(rows[0]):
            raise ValueError(f"{path} has no rows with the columns {', '.join(sorted(columns))}")
        chains = defaultdict(list)
        for row in rows:
            chains[int(row["chain"])].append((int(row["position"]), row["instance"], int(row["parity"]),
                                              row["clock"], row["scan_in"], row["scan_out"]))
    except (OSError, ValueError, KeyError) as error:
        report.check("scan chains", False, str(error))
        return

    scan_flops = {n for n, master in netlist.masters.items() if master.startswith("SDF")}
    seen = defaultdict(int)
    broken = []
    wrong_parity = []
    wrong_clock = []
    sync_ends = []
    lengths = defaultdict(list)
    for index, links in sorted(chains.items()):
        links.sort()
        clock, scan_in, scan_out = links[0][3], links[0][4], links[0][5]
        if [link[0] for link in links] != list(range(len(links))) or links[-1][1] != scan_out:
            broken.append(f"chain {index} has gaps or does not end on {scan_out}")
            continue
        flops = links[:-1]
        lengths[clock].append(len(flops))
        for _, inst, _, _, _, _ in flops:
            seen[inst] += 1
        previous = ("PIN", scan_in)
        parity = 0
        for position, inst, listed, _, _, _ in flops:
            if inst not in scan_flops:
                broken.append(f"{inst} is no scan flop")
                break
            traced = netlist.trace(inst, "SI")
            if traced is None or traced[0] != previous:
                broken.append(f"{inst} SI comes from {traced[0] if traced else 'nothing'}, not {previous}")
                break
            parity = (parity + traced[1]) % 2
            if parity != listed:
                wrong_parity.append(f"{inst} ({parity}, listed {listed})")
            domain = netlist.trace(inst, "CLK", through_gates=True)
            if domain is None or domain[0] != ("PIN", clock):
                wrong_clock.append(f"{inst} on {domain[0][1] if domain else 'no clock'}, listed {clock}")
            previous = (inst, "QN")
            parity = (parity + 1) % 2
        else:
            traced = netlist.trace("PIN", scan_out)
            if traced is None or traced[0] != previous:
                broken.append(f"{scan_out} comes from {traced[0] if traced else 'nothing'}, not {previous}")
            elif (parity + traced[1]) % 2 != links[-1][2]:
                wrong_parity.append(f"{scan_out} ({(parity + traced[1]) % 2}, listed {links[-1][2]})")
            if fnmatch.fnmatchcase(flops[-1][1], sync_pattern):
                sync_ends.append(f"chain {index} on {flops[-1][1]}")

    wanted = dict((clock, int(count)) for clock, count in (item.split(":") for item in counts.split()))
    found = {clock: len(sizes) for clock, sizes in lengths.items()}
    report.check("chains per domain", found == wanted,
                 ", ".join(f"{clock} {found.get(clock, 0)} of {count}" for clock, count in wanted.items()))
    missing = sorted(scan_flops - set(seen))
    twice = sorted(n for n, times in seen.items() if times > 1)
    report.check("chain coverage", not missing and not twice,
                 f"{len(seen)} of {len(scan_flops)} scan flops on a chain, {len(twice)} twice"
                 + (f", such as {(missing or twice)[0]} left out" if missing else ""))
    report.check("chain links", not broken, f"{len(broken)} broken" + (f", such as {broken[0]}" if broken else ""))
    report.check("chain parity", not wrong_parity,
                 f"{len(wrong_parity)} wrong" + (f", such as {wrong_parity[0]}" if wrong_parity else ""))
    report.check("chain domains", not wrong_clock,
                 f"{len(wrong_clock)} flops off their chain's clock" + (f", such as {wrong_clock[0]}" if wrong_clock else ""))
    bounds = chain_bounds(longest)
    over = [clock for clock, sizes in lengths.items() if clock not in bounds or max(sizes) > bounds[clock]]
    report.check("chain length", bool(lengths) and not over,
                 ", ".join(f"{clock} longest {max(lengths[clock])}, limit {bounds[clock] if clock in bounds else 'none'}"
                           for clock in sorted(lengths)) or "no chains")
    spread = {clock: max(sizes) - min(sizes) for clock, sizes in lengths.items()}
    report.check("chain balance", all(gap <= 1 for gap in spread.values()),
                 ", ".join(f"{clock} {min(lengths[clock])} to {max(lengths[clock])}" for clock in sorted(lengths)))
    report.check("chain ends", not sync_ends,
                 f"{len(sync_ends)} end on a synchronizer's first stage" + (f", such as {sync_ends[0]}" if sync_ends else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan, placement and scan targets of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--utilization", type=float, help="target of a floorplan; left out after placement")
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--tiers", type=int, default=2)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--lane-pattern", default=r"lane\w*\[(\d+)\]")
    parser.add_argument("--west", default="")
    parser.add_argument("--east", default="")
    parser.add_argument("--south", default="")
    parser.add_argument("--north", default="")
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--chains", help="chain description file of the stitched chains")
    parser.add_argument("--chain-counts", default="", help="chains per clock port, such as 'clk_core:28 clk_cfg:1'")
    parser.add_argument("--chain-max", default="1000", help="flops a chain: one number, or CLOCK:BOUND pairs")
    parser.add_argument("--sync-first", default="*first_stage*", help="synchronizer first stages, as a pattern")
    parser.add_argument("--root")
    parser.add_argument("--root-density", type=float, default=0.55)
    args = parser.parse_args()

    report = Report()
    try:
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
        sizes = read_lef_sizes(lefs)
        outputs = read_lef_outputs(lefs)
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    dbu = design["dbu"]
    microns = lambda value: value / dbu
    die = [microns(v) for v in design["die"]]
    core = (die[0] + args.core_margin, die[1] + args.core_margin,
            die[2] - args.core_margin, die[3] - args.core_margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    if unknown:
        print(f"FAIL: no LEF size for {', '.join(unknown[:5])}")
        return 1

    # OUTLINE
    row_boxes = []
    row_height = None
    site_of_rows = design["rows"][0][7] if design["rows"] else None
    if site_of_rows not in sizes:
        print(f"FAIL: no LEF size for the rows' site {site_of_rows}")
        return 1
    for x, y, orient, count, _, step, _, _ in design["rows"]:
        row_height = sizes[site_of_rows][1]
        row_boxes.append((microns(x), microns(y), microns(x + count * step), microns(y) + row_height))
    if not row_boxes:
        print("FAIL: no rows")
        return 1
    rows_bound = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
                  max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    report.check("core", all(abs(a - b) < 1e-3 for a, b in zip(rows_bound, core)),
                 f"{core_width:.3f} x {core_height:.3f} um, rows span {rows_bound[2] - rows_bound[0]:.3f} x "
                 f"{rows_bound[3] - rows_bound[1]:.3f} um")
    aspect = core_width / core_height
    report.check("aspect", abs(aspect - args.aspect) <= 0.02 * args.aspect, f"{aspect:.3f}, target {args.aspect}")

    snapshot_height = sizes[SNAPSHOT][1]
    least_height = args.tiers * math.ceil(snapshot_height / row_height - TOLERANCE) * row_height \
        + (args.tiers - 1) * 2 * args.halo
    report.check("snapshot tiers", core_height >= least_height - TOLERANCE,
                 f"core height {core_height:.3f} um, {args.tiers} tiers need {least_height:.3f} um")

    # AREA
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = {}
    unplaced = []
    for name, (master, placed) in design["components"].items():
        width, height, kind = sizes[master]
        block = bool(kind and kind.startswith("BLOCK"))
        if kind and kind.startswith(("CORE WELLTAP", "CORE SPACER")):
            continue
        if block:
            macro_area += width * height
        else:
            cell_area += width * height
        if placed is None:
            if block:
                unplaced.append(name)
            continue
        status, x, y, orient = placed
        if block:
            macros[name] = (master, status, microns(x), microns(y), orient)
        else:
            cells[name] = (master, microns(x), microns(y), width, height)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    figures = f"{utilization:.4f} = ({cell_area:.1f} cells + {macro_area:.1f} macros) / {core_width * core_height:.1f} um2"
    if args.utilization is None:
        report.note("utilization", figures)
    else:
        report.check("utilization", abs(utilization - args.utilization) <= args.utilization_tolerance,
                     f"{figures}, target {args.utilization}")

    # MACROS
    macro_boxes = {}
    off_grid = []
    outside = []
    for name, (master, status, x, y, orient) in macros.items():
        width, height = oriented_size(*sizes[master][:2], orient)
        macro_boxes[name] = box(x, y, width, height)
        if any(abs(v * 1000 - round(v * 1000)) > 1e-6 for v in (x, y)):
            off_grid.append(name)
        b = macro_boxes[name]
        if b[0] < core[0] - TOLERANCE or b[1] < core[1] - TOLERANCE or b[2] > core[2] + TOLERANCE or b[3] > core[3] + TOLERANCE:
            outside.append(name)
    report.check("macros placed", not unplaced, f"{len(macros)} placed, {len(unplaced)} unplaced")
    report.check("macro grid", not off_grid, f"{len(off_grid)} off the 1 nm grid" + (f", such as {off_grid[0]}" if off_grid else ""))
    report.check("macros in core", not outside, f"{len(outside)} outside" + (f", such as {outside[0]}" if outside else ""))
    names = sorted(macro_boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(macro_boxes[a], macro_boxes[b])]
    report.check("macro overlap", not overlapping, f"{len(overlapping)} pairs" + (f", such as {overlapping[0]}" if overlapping else ""))

    by_master = defaultdict(list)
    for name, (master, *_rest) in macros.items():
        by_master[master].append(name)
    expected = {SNAPSHOT: 8, COEFFICIENT: 2, ACCUMULATOR: 2 * args.lanes * math.ceil(1224 / args.lanes / 128)}
    for master, count in expected.items():
        report.check(f"count {master}", len(by_master[master]) == count, f"{len(by_master[master])}, expected {count}")

    # facing pairs: a RAM with pins east faces a RAM with pins west on the same rows
    def pin_side(name):
        return PIN_SIDE.get(macros[name][4])

    unpaired = []
    narrow = []
    for master in (SNAPSHOT, ACCUMULATOR):
        for name in by_master[master]:
            side = pin_side(name)
            if side is None:
                unpaired.append(f"{name} ({macros[name][4]})")
                continue
            mine = macro_boxes[name]
            partners = []
            for other in by_master[master]:
                theirs = macro_boxes[other]
                if other == name or abs(theirs[1] - mine[1]) > TOLERANCE or pin_side(other) == side:
                    continue
                if side == "east" and theirs[0] >= mine[2] - TOLERANCE:
                    partners.append((theirs[0] - mine[2], other))
                if side == "west" and theirs[2] <= mine[0] + TOLERANCE:
                    partners.append((mine[0] - theirs[2], other))
            if not partners:
                unpaired.append(name)
                continue
            channel, other = min(partners)
            between = [m for m in macro_boxes if m not in (name, other) and overlap(
                macro_boxes[m], (min(mine[2], macro_boxes[other][2]) - TOLERANCE, mine[1],
                                 max(mine[0], macro_boxes[other][0]) + TOLERANCE, mine[3]))]
            if between:
                unpaired.append(name)
            elif channel < args.channel - TOLERANCE:
                narrow.append(f"{name} {channel:.2f} um")
    report.check("facing pairs", not unpaired, f"{len(unpaired)} RAMs face no partner" + (f", such as {unpaired[0]}" if unpaired else ""))
    report.check("pin channels", not narrow, f"{len(narrow)} under {args.channel} um" + (f", such as {narrow[0]}" if narrow else ""))
    wrong_way = [n for n in by_master[COEFFICIENT] if pin_side(n) != "west"]
    report.check("coefficient pins", not wrong_way, f"{len(wrong_way)} with pins not toward the core")

    # flush edges
    def touches(name, edge):
        b = macro_boxes[name]
        return {"south": abs(b[1] - core[1]), "north": abs(b[3] - core[3]),
                "west": abs(b[0] - core[0]), "east": abs(b[2] - core[2])}[edge] < TOLERANCE

    tiers = defaultdict(int)
    for name in by_master[SNAPSHOT]:
        tiers["south" if touches(name, "south") else "north" if touches(name, "north") else "none"] += 1
    report.check("snapshot flush", tiers["none"] == 0 and tiers["south"] == tiers["north"],
                 f"{tiers['south']} on the south edge, {tiers['north']} on the north, {tiers['none']} on neither")

    lane_of = re.compile(args.lane_pattern)
    north_lanes = (args.lanes + 1) // 2
    misplaced = []
    for name in by_master[ACCUMULATOR]:
        found = lane_of.search(name)
        if not found:
            misplaced.append(f"{name} (no lane)")
            continue
        edge = "north" if int(found.group(1)) < north_lanes else "south"
        if not touches(name, edge):
            misplaced.append(f"{name} (not on the {edge} edge)")
    report.check("lane RAMs flush", not misplaced, f"{len(misplaced)} misplaced" + (f", such as {misplaced[0]}" if misplaced else ""))
    off_east = [n for n in by_master[COEFFICIENT] if not touches(n, "east")]
    report.check("coefficient flush", not off_east, f"{len(off_east)} off the east edge")

    # KEEP-OUTS AND TAPS
    into_halo = 0
    for row in row_boxes:
        for b in macro_boxes.values():
            if overlap(row, (b[0] - args.halo, b[1] - args.halo, b[2] + args.halo, b[3] + args.halo)):
                into_halo += 1
    report.check("halos", into_halo == 0, f"{into_halo} rows reach into a macro halo")
    taps = [(microns(p[1]), microns(p[2])) for master, p in design["components"].values()
            if p and sizes[master][2] and sizes[master][2].startswith("CORE WELLTAP")]
    tapped = set()
    for x, y in taps:
        for index, row in enumerate(row_boxes):
            if abs(row[1] - y) < TOLERANCE and row[0] - TOLERANCE <= x <= row[2] + TOLERANCE:
                tapped.add(index)
    report.check("tapped rows", len(tapped) == len(row_boxes), f"{len(row_boxes) - len(tapped)} of {len(row_boxes)} rows without a tap")

    # PINS
    sides = {}
    for side in ("west", "east", "south", "north"):
        for pattern in getattr(args, side).split():
            sides[pattern] = side
    wrong_side = []
    layers = set()
    max_layer = LAYER_ORDER.index(args.max_layer)
    high = []
    for name, (layer, position, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        layers.add(layer)
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > max_layer:
            high.append(name)
        if position is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = microns(position[0]), microns(position[1])
        actual = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"), (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        wanted = [side for pattern, side in sides.items() if fnmatch.fnmatchcase(bit_name(name), pattern) or fnmatch.fnmatchcase(name, pattern)]
        if not wanted:
            wrong_side.append(f"{name} has no side")
        elif actual != wanted[0]:
            wrong_side.append(f"{name} on {actual}, not {wanted[0]}")
    signal_pins = sum(1 for _, _, use in design["pins"].values() if use not in ("POWER", "GROUND"))
    report.check("pin sides", not wrong_side and signal_pins > 0,
                 f"{signal_pins} signal pins, {len(wrong_side)} wrong" + (f", such as {wrong_side[0]}" if wrong_side else ""))
    report.check("pin layers", not high, f"layers {', '.join(sorted(l for l in layers if l))}, top {args.max_layer}")
    wires = design["wire_layers"]
    if wires:
        above = sorted(l for l in wires if l not in LAYER_ORDER or LAYER_ORDER.index(l) > max_layer)
        report.check("signal wires", not above, f"layers {', '.join(sorted(wires))}, top {args.max_layer}")
    else:
        report.note("signal wires", "none routed yet")

    # SCAN
    if args.scan:
        plain = [n for n, (master, _) in design["components"].items() if master.startswith("DFF")]
        scan_cells = {n for n, (master, _) in design["components"].items() if master.startswith("SDF")}
        report.check("scan cells", not plain and len(scan_cells) > 0, f"{len(scan_cells)} scan flops, {len(plain)} plain flops")
        netlist = Netlist(design, outputs)
        enables = [n for n, (master, _) in design["components"].items() if master.startswith(("SDF", "ICG"))]
        # the enable may pass a tree of buffers and inverters, with an even count of inversions
        traced = {n: netlist.trace(n, "SE") for n in enables}
        missing = [n for n, found in traced.items() if found is None or found[0] != ("PIN", "scan_en") or found[1] % 2]
        report.check("scan enable", not missing,
                     f"{len(enables) - len(missing)} SE pins of scan flops and clock gates on scan_en, {len(missing)} elsewhere"
                     + (f", such as {missing[0]}" if missing else ""))
        if args.chains:
            check_chains(report, design, netlist, args.chains, args.chain_counts, args.chain_max, args.sync_first)

    # ROOT UNIT
    if args.root:
        prefix = args.root + "."
        root = [c for n, c in cells.items() if n.startswith(prefix)]
        if not root:
            report.check("root density", False, f"no placed cells under {args.root}")
        else:
            bound = (min(c[1] for c in root), min(c[2] for c in root),
                     max(c[1] + c[3] for c in root), max(c[2] + c[4] for c in root))
            used = 0.0
            for _, x, y, width, height in cells.values():
                left, right = max(x, bound[0]), min(x + width, bound[2])
                low, top = max(y, bound[1]), min(y + height, bound[3])
                if left < right and low < top:
                    used += (right - left) * (top - low)
            area = (bound[2] - bound[0]) * (bound[3] - bound[1])
            density = used / area
            report.check("root density", density <= args.root_density,
                         f"{density:.3f} over {bound[2] - bound[0]:.1f} x {bound[3] - bound[1]:.1f} um "
                         f"({len(root)} cells), limit {args.root_density}")

    report.print()
    return 1 if report.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
