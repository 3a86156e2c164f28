import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from check_floorplan import oriented_size, read_lef_sizes

# legend name, fill colour, instance prefixes (the longest match wins)
UNITS = [
    ("capture", "#1f77b4", ("u_capture.",)),
    ("snapshot", "#7fb2dc", ("u_snapshot.",)),
    ("features", "#2ca02c", ("u_features.",)),
    ("solver", "#9467bd", ("u_solver.",)),
    ("coefficients", "#17becf", ("u_coefficients.", "u_coefficient_memory.")),
    ("control", "#8c564b", ("u_control.", "u_registers_", "u_core_reset", "u_cfg_reset", "u_sample_reset")),
    ("root unit", "#d62728", ("u_solver.u_root.",)),  # last, so it is drawn over the solver
]
UNLABELLED = ("unlabelled", "#b0b0b0")
LANE_FILLS = ["#ff7f0e", "#f2b134", "#e377c2", "#bcbd22", "#ff9896", "#c5b0d5"]


def add_lanes(lanes):
    """The lanes join the legend after the feature generator, one colour each."""
    if not 1 <= lanes <= len(LANE_FILLS):
        raise ValueError(f"{lanes} lanes, the legend has colours for 1 to {len(LANE_FILLS)}")
    position = [unit[0] for unit in UNITS].index("features") + 1
    UNITS[position:position] = [(f"lane {lane}", LANE_FILLS[lane], (f"u_lane[{lane}].",)) for lane in range(lanes)]

# RAM master, legend name, fill, outline
MACROS = [
    ("fakeram_256x128", "snapshot RAM", "#d9d3c7", "#6b6355"),
    ("fakeregfile_128x64", "accumulator RAM", "#cfd6dc", "#4f5b66"),
    ("fakeram_32x46", "coefficient RAM", "#cddccd", "#4f664f"),
]

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+")
TREE = re.compile(r"clkbuf_|scan_en_buffer_")
# pins whose nets reach every unit: clock, scan enable and scan input
WALK_SKIP_PINS = {"CLK", "clk", "SE", "SI"}

# spare modules, each drawn as one marker around its cells
SPARE = re.compile(r"(spare_(?:grid|root|revision)\d+)_")
SPARE_COLOUR = "#e0007a"
SPARE_MARKER = 5  # pixels, least side of a marker

FENCE_COLOUR = "#000000"
DIE_COLOUR = "#404040"
TEXT_COLOUR = "#202020"


def read_def(path):
    design = {"dbu": None, "die": None, "regions": {}, "cells": {}, "nets": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", stripped)[:4]]
                elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            # Routed nets run to millions of lines, so only the connections
            # before the first option are kept.
            if section == "NETS":
                if stripped.startswith("- "):
                    statement = stripped
                elif statement is None:
                    continue
                else:
                    statement += " " + stripped
                if " + " in statement or statement.endswith(";"):
                    connections = re.split(r" \+ | ;$", statement)[0]
                    design["nets"].append([(inst.replace("\\", ""), pin) for inst, pin in
                                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)])
                    statement = None
                continue

            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            if section == "REGIONS":
                numbers = [int(n) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for n in pair]
                boxes = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
                design["regions"][words[1]] = boxes
            elif section == "COMPONENTS":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                region = re.search(r"\+ REGION (\S+)", statement)
                if placed:
                    design["cells"][words[1].replace("\\", "")] = (
                        words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3),
                        region.group(1) if region else None)
            statement = ""
    if design["dbu"] is None or design["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return design


def unit_of_name(name):
    matches = [(len(prefix), index) for index, (_, _, prefixes) in enumerate(UNITS)
               for prefix in prefixes if name.startswith(prefix)]
    return max(matches)[1] if matches else None


def label_cells(design, fence, root):
    """Return {cell: unit index} for every cell that the walk reaches."""
    labels = {}
    for name, (master, _, _, _, region) in design["cells"].items():
        if PHYSICAL.fullmatch(master) or TREE.match(name) or SPARE.match(name):
            continue
        if region == fence:
            labels[name] = root
        elif "." in name:
            unit = unit_of_name(name)
            if unit is None:
                raise ValueError(f"{name} belongs to no unit of the legend")
            labels[name] = unit

    neighbours = defaultdict(list)
    for connections in design["nets"]:
        members = sorted({inst for inst, pin in connections
                          if inst != "PIN" and pin not in WALK_SKIP_PINS and not TREE.match(inst)
                          and not SPARE.match(inst)})
        if len(members) < 2:
            continue
        weight = 1.0 / (len(members) - 1)
        for inst in members:
            neighbours[inst].append((members, weight))

    # Cells without a hierarchical name take, wave by wave, the unit with the
    # largest vote among their labelled neighbours, each net voting with
    # weight 1 / (members - 1). A tie goes to the unit earlier in UNITS.
    frontier = {other for name in labels for members, _ in neighbours[name] for other in members
                if other not in labels}
    while frontier:
        found = {}
        for name in frontier:
            votes = Counter()
            for members, weight in neighbours[name]:
                for other in members:
                    if other in labels:
                        votes[labels[other]] += weight
            found[name] = max(votes, key=lambda unit: (votes[unit], -unit))
        labels.update(found)
        frontier = {other for name in found for members, _ in neighbours[name] for other in members
                    if other not in labels}
    return labels


def colour(text):
    return int(text.lstrip("#"), 16)


def add_layer(view, number, fill, frame=None, width=1, dither=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour(fill)
    node.frame_color = colour(frame or fill)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture: RAMs, fence and standard cells by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--fence", required=True, help="region of the root unit")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--max-unlabelled", type=float, default=0.10, help="share of standard cells")
    parser.add_argument("--lanes", type=int, required=True, help="correlation lanes, each a unit of the legend")
    args = parser.parse_args()

    try:
        add_lanes(args.lanes)
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if args.fence not in design["regions"]:
        print(f"FAIL: no region {args.fence} in {args.def_file}")
        return 1
    unknown = sorted({cell[0] for cell in design["cells"].values() if cell[0] not in sizes})
    if unknown:
        print(f"FAIL: no LEF size for {', '.join(unknown[:5])}")
        return 1

    root = [unit[0] for unit in UNITS].index("root unit")
    try:
        labels = label_cells(design, args.fence, root)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1

    # COUNTS
    macro_names = [macro[0] for macro in MACROS]
    counts = Counter()
    tree = 0
    spares = 0
    unlabelled = 0
    for name, (master, _, _, _, _) in design["cells"].items():
        if PHYSICAL.fullmatch(master) or master in macro_names:
            continue
        if TREE.match(name):
            tree += 1
        elif SPARE.match(name):
            spares += 1
        elif name in labels:
            counts[labels[name]] += 1
        else:
            unlabelled += 1
    standard = sum(counts.values()) + unlabelled
    print(f"{'unit':14} {'cells':>7}")
    for index, (unit, _, _) in enumerate(UNITS):
        print(f"{unit:14} {counts[index]:7d}")
    print(f"{'unlabelled':14} {unlabelled:7d}")
    print(f"{'tree, left out':14} {tree:7d}")
    print(f"{'spares, apart':14} {spares:7d}")
    print(f"{'total':14} {standard:7d}")
    missing = [unit for index, (unit, _, _) in enumerate(UNITS) if counts[index] == 0]
    if missing:
        print(f"FAIL: no cells in {', '.join(missing)}")
        return 1
    if standard == 0 or unlabelled > args.max_unlabelled * standard:
        print(f"FAIL: {unlabelled} of {standard} standard cells unlabelled, above {args.max_unlabelled:.0%}")
        return 1
    return draw(design, sizes, labels, args)


def draw(design, sizes, labels, args):
    dbu = design["dbu"]
    die = db.Box(*design["die"])
    margin = 6
    scale = (args.width - 2 * margin) / die.width()  # pixels per DEF unit
    pixel = 1 / scale

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("floorplan")
    unlabelled_layer = len(UNITS) + 1
    macro_layer = {master: 50 + index for index, (master, _, _, _) in enumerate(MACROS)}
    die_layer, fence_layer, text_layer, spare_layer = 60, 61, 62, 63

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    # CELLS AND RAMS
    modules = {}
    for name, (master, x, y, orient, _) in design["cells"].items():
        if PHYSICAL.fullmatch(master) or TREE.match(name):
            continue
        width, height = oriented_size(sizes[master][0], sizes[master][1], orient)
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        spare = SPARE.match(name)
        if spare:
            module = spare.group(1)
            modules[module] = modules[module] + box if module in modules else box
            continue
        if master in macro_layer:
            shapes(macro_layer[master]).insert(box)
        elif name in labels:
            shapes(labels[name] + 1).insert(box)
        else:
            shapes(unlabelled_layer).insert(box)
    least = SPARE_MARKER * pixel
    for box in modules.values():
        grow_x = max(0, (least - box.width()) / 2)
        grow_y = max(0, (least - box.height()) / 2)
        shapes(spare_layer).insert(box.enlarged(round(grow_x), round(grow_y)))
    shapes(die_layer).insert(die)
    for box in design["regions"][args.fence]:
        shapes(fence_layer).insert(db.Box(*box))

    # LEGEND
    # Three columns under the die: the units, then grey, the RAMs and the fence.
    entries = [(index + 1, unit) for index, (unit, _, _) in enumerate(UNITS)]
    entries.append((unlabelled_layer, UNLABELLED[0]))
    entries += [(macro_layer[master], name) for master, name, _, _ in MACROS]
    entries.append((fence_layer, "root fence"))
    entries.append((spare_layer, "spare cells"))
    rows = (len(entries) + 2) // 3
    line = 16 * pixel
    swatch = 10 * pixel
    column = (die.width() + 2 * margin * pixel) / 3
    legend_top = die.bottom - 10 * pixel
    generator = db.TextGenerator.default_generator()
    magnification = 9 * pixel / dbu / (generator.height() * generator.dbu())
    for position, (number, text) in enumerate(entries):
        left = die.left + (position // rows) * column
        bottom = legend_top - (position % rows + 1) * line
        shapes(number).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        label = generator.text(text, layout.dbu, magnification)
        shapes(text_layer).insert(label.moved(round(left + swatch + 5 * pixel), round(bottom + 1 * pixel)))

    # LAYERS
    # Layers later in the list are drawn over earlier ones, and the list
    # must be set after the layout is shown, which makes a default one.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (_, fill, _) in enumerate(UNITS):
        add_layer(view, index + 1, fill)
    add_layer(view, unlabelled_layer, UNLABELLED[1])
    for master, _, fill, frame in MACROS:
        add_layer(view, macro_layer[master], fill, frame)
    add_layer(view, die_layer, DIE_COLOUR, dither=1)
    add_layer(view, fence_layer, FENCE_COLOUR, width=2, dither=1)
    add_layer(view, spare_layer, SPARE_COLOUR)
    add_layer(view, text_layer, TEXT_COLOUR)
    view.max_hier()
    legend_bottom = legend_top - rows * line - 6 * pixel
    frame = db.DBox(die.left - margin * pixel, legend_bottom, die.right + margin * pixel, die.top + margin * pixel)
    height = round(frame.height() * scale)
    view.save_image_with_options(args.png_file, args.width, height, 0, 3, 0,
                                 frame.transformed(db.DCplxTrans(layout.dbu)), False)
    print(f"wrote {args.png_file}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
