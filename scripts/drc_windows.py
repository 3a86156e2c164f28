#!/usr/bin/env python3
"""Die windows that sign-off's DRC runs drew, alone and together."""
import argparse
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db


# A window's clip holds every cell and wire that touches it, so most layers'
# bounding boxes overhang the window. Along each axis, layers whose extent is
# about one tile give its center; a window beside a macro has fewer of them.
def window_center(path, tile_x, tile_y):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty()]
    center = []
    for tile, extent, middle in ((tile_x, lambda b: b.width(), lambda b: b.center().x),
                                 (tile_y, lambda b: b.height(), lambda b: b.center().y)):
        fitting = [middle(box) for box in boxes if 0.95 * tile <= extent(box) <= 1.25 * tile]
        if not fitting:
            fitting = [middle(box) for box in boxes if extent(box) <= 1.5 * tile]
        if not fitting:
            sys.exit(f"{path}: no layer with a window-sized box")
        center.append(statistics.median(fitting))
    return center


def def_units(def_file):
    text = Path(def_file).read_text(errors="replace")[:200000]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        sys.exit(f"{def_file}: no UNITS or DIEAREA")
    return int(units.group(1)), area


def die_size(def_file):
    units, area = def_units(def_file)
    x0, y0, x1, y1 = (int(value) / units for value in area.groups())
    return x1 - x0, y1 - y0


def cell_windows(def_file, names, tile_x, tile_y, columns, rows):
    """The window of each named instance's placed origin, from the DEF."""
    units, _ = def_units(def_file)
    text = Path(def_file).read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{def_file}: no COMPONENTS section")
    found = {}
    for component in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         component, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name in names:
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            found[name] = (min(int(x // tile_x), columns - 1), min(int(y // tile_y), rows - 1))
    missing = sorted(set(names) - set(found))
    if missing:
        sys.exit(f"{def_file}: {len(missing)} named cells not placed in the DEF, first {missing[0]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with drc/window*.gds")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die size")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--cells", help="a file whose lines 'added NAME' name cells whose windows are counted")
    parser.add_argument("--windows", help="scripts/eco_windows.py's list of the windows that an ECO changed")
    parser.add_argument("--base-runs", nargs="+", default=[],
                        help="runs on the base layout, which count only in windows that the ECO left unchanged")
    args = parser.parse_args()
    if args.base_runs and not args.windows:
        parser.error("--base-runs needs --windows")

    width, height = die_size(args.def_file)
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    tile_x = width / columns
    tile_y = height / rows
    total = columns * rows

    eco = set()
    if args.windows:
        for line in Path(args.windows).read_text().splitlines():
            words = line.split()
            if words[:1] == ["window"]:
                eco.add((int(words[1]), int(words[2])))
        if not eco:
            sys.exit(f"{args.windows}: no 'window' line")
        if any(column >= columns or row >= rows for column, row in eco):
            sys.exit(f"{args.windows}: a window lies off the {columns} x {rows} grid of {args.def_file}")

    def drawn_by(run):
        windows = sorted(Path(run, "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"{run}: no drc/window*.gds")
        drawn = set()
        for path in windows:
            x, y = window_center(path, tile_x, tile_y)
            drawn.add((min(int(x // tile_x), columns - 1), min(int(y // tile_y), rows - 1)))
        if len(drawn) != len(windows):
            sys.exit(f"{run}: {len(windows)} window files map to {len(drawn)} windows")
        return drawn

    union = set()
    for run in args.runs:
        drawn = drawn_by(run)
        union |= drawn
        note = f", ECO windows {len(drawn & eco)}" if eco else ""
        print(f"{run}: {len(drawn)} windows{note}, {len(union)} of {total} together ({100 * len(union) / total:.1f}%)")
    for run in args.base_runs:
        drawn = drawn_by(run) - eco
        union |= drawn
        print(f"{run} (base, outside the ECO windows): {len(drawn)} windows, {len(union)} of {total} together "
              f"({100 * len(union) / total:.1f}%)")
    print(f"covered {len(union)} of {total} windows, {100 * len(union) / total:.1f}% of the die")
    if eco:
        judged = eco & union
        print(f"ECO windows judged: {len(judged)} of {len(eco)}")
        for column, row in sorted(eco - union):
            print(f"ECO window not judged: {column} {row}")
    if args.cells:
        names = [line.split()[1] for line in Path(args.cells).read_text().splitlines()
                 if line.startswith("added ")]
        if not names:
            sys.exit(f"{args.cells}: no 'added NAME' line")
        windows = cell_windows(args.def_file, set(names), tile_x, tile_y, columns, rows)
        cell_set = set(windows.values())
        judged = cell_set & union
        cells_judged = sum(1 for window in windows.values() if window in union)
        print(f"named cells: {len(names)} in {len(cell_set)} windows; {len(judged)} of those windows drawn, "
              f"holding {cells_judged} of the {len(names)} cells")


if __name__ == "__main__":
    main()
