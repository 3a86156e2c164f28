#!/usr/bin/env python3
"""The die windows that hold a shape that an ECO added or removed.

Compares the wiring of the changed nets in the base and the rounded DEF,
shape by shape on every layer, and places each added or removed shape on the
grid of windows that sign-off's DRC draws from (as scripts/drc_windows.py
reads it: the die cut into ceil(width / 10 um) columns and ceil(height /
10 um) rows of equal size). A shape that crosses a window edge counts in each
window that it touches, and so does a window whose edge lies within --guard
of a shape, since a rule can reach across the edge. For each window the
margin is the least distance from a changed shape in it to the window's
edge, so that a change near an edge can be seen.

The components and the pins must be the same in both DEFs; the script fails
where they are not, and where a listed net is missing. A net that is not
listed but differs, such as a tie net that the edit left with one pin and
no wiring, counts as changed and is named.
"""
import argparse
import math
import os
import sys
from collections import Counter, defaultdict

import def_hold as dh


def shapes_of(net, context):
    shapes = Counter()
    for piece in dh.regular_pieces(net, context, Counter(), inner=True):
        for layer, box in dh.piece_boxes(piece, context):
            shapes[(layer, box)] += 1
    return shapes


def die_area(def_file):
    for line in def_file.lines[:400]:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:1] == ["DIEAREA"]:
            values = [int(value) for value in words[1:5]]
            return values
    raise dh.DefError(f"{def_file.path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="the base layout's DEF")
    parser.add_argument("rounded", help="the rounded revision's DEF")
    parser.add_argument("--nets", required=True, help="the ECO's changed nets, one DEF name a line")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("TECH_LEF", "").split())
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--guard", type=float, default=0.2, help="um around a shape that a window edge may lie in")
    parser.add_argument("-o", "--output", required=True, help="the window list")
    args = parser.parse_args()
    if not args.lef:
        parser.error("give --lef or set TECH_LEF")
    try:
        tech = dh.read_lef(args.lef)
        base = dh.DefFile(args.base)
        rounded = dh.DefFile(args.rounded)
        base_context = dh.Context(base, tech)
        rounded_context = dh.Context(rounded, tech)
        names = dh.read_names(args.nets)
        listed = set(names)
        for section in ("COMPONENTS", "PINS"):
            if sorted(tokens for first, last, tokens in base.statements(section)) != \
                    sorted(tokens for first, last, tokens in rounded.statements(section)):
                raise dh.DefError(f"{section} differ between the two DEFs")
        base_nets = {tokens[1]: tokens for first, last, tokens in base.statements("NETS")}
        rounded_nets = {tokens[1]: tokens for first, last, tokens in rounded.statements("NETS")}
        if set(base_nets) - listed != set(rounded_nets) - listed:
            raise dh.DefError("the unlisted nets differ in name between the two DEFs")
        # A net that the edit touched but left with one pin is not routed, and
        # so not listed, but it lost its wiring: it counts too.
        unlisted = sorted(name for name in set(base_nets) - listed if base_nets[name] != rounded_nets[name])
        for name in unlisted:
            print(f"changed, not listed: {name}")
        missing = [name for name in names if name not in rounded_nets]
        if missing:
            raise dh.DefError(f"{len(missing)} listed nets are not in the rounded DEF, such as {missing[0]}")
        changed = []
        for name in names + unlisted:
            after = shapes_of(dh.Net(rounded_nets[name]), rounded_context)
            before = shapes_of(dh.Net(base_nets[name]), base_context) if name in base_nets else Counter()
            for (layer, box), count in (after - before).items():
                changed.append(("added", name, layer, box))
            for (layer, box), count in (before - after).items():
                changed.append(("removed", name, layer, box))
    except dh.DefError as error:
        sys.exit(f"eco_windows: {error}")
    if not changed:
        sys.exit("eco_windows: no shape differs between the two DEFs")

    x0, y0, x1, y1 = die_area(rounded)
    units = rounded.units
    width, height = (x1 - x0) / units, (y1 - y0) / units
    columns, rows = math.ceil(width / args.window), math.ceil(height / args.window)
    tile_x, tile_y = width / columns, height / rows
    guard = args.guard
    windows = defaultdict(lambda: {"added": 0, "removed": 0, "margin": None, "layers": set(), "nets": set()})
    for kind, name, layer, box in changed:
        bx1, by1, bx2, by2 = ((box[0] - x0) / units, (box[1] - y0) / units, (box[2] - x0) / units,
                              (box[3] - y0) / units)
        for column in range(max(0, int((bx1 - guard) // tile_x)), min(columns - 1, int((bx2 + guard) // tile_x)) + 1):
            for row in range(max(0, int((by1 - guard) // tile_y)), min(rows - 1, int((by2 + guard) // tile_y)) + 1):
                wx1, wy1 = column * tile_x, row * tile_y
                wx2, wy2 = wx1 + tile_x, wy1 + tile_y
                inside = bx1 < wx2 and bx2 > wx1 and by1 < wy2 and by2 > wy1
                entry = windows[(column, row)]
                entry[kind] += 1
                entry["layers"].add(layer)
                entry["nets"].add(name)
                if inside:
                    # least distance from the shape's part inside to the window's edge
                    cx1, cy1, cx2, cy2 = max(bx1, wx1), max(by1, wy1), min(bx2, wx2), min(by2, wy2)
                    margin = min(cx1 - wx1, wx2 - cx2, cy1 - wy1, wy2 - cy2)
                    if entry["margin"] is None or margin < entry["margin"]:
                        entry["margin"] = margin
                else:
                    # a shape outside, within the guard: its distance from the edge
                    gap_x = max(wx1 - bx2, bx1 - wx2, 0)
                    gap_y = max(wy1 - by2, by1 - wy2, 0)
                    outside = math.hypot(gap_x, gap_y)
                    if entry.get("outside") is None or outside < entry["outside"]:
                        entry["outside"] = outside

    counts = Counter(kind for kind, name, layer, box in changed)
    with open(args.output, "w") as handle:
        handle.write(f"# Windows that hold a shape that the ECO added or removed (scripts/eco_windows.py)\n")
        handle.write(f"# {args.base} against {args.rounded}: {counts['added']} shapes added, "
                     f"{counts['removed']} removed, on {len({name for kind, name, layer, box in changed})} nets\n")
        handle.write(f"# grid {columns} x {rows} windows of {tile_x:.4f} x {tile_y:.4f} um; guard {guard} um; "
                     f"margin: least um from a changed shape inside the window to its edge ('-' when none lies "
                     f"inside); outside: least um to a changed shape outside it, within the guard ('-' when none)\n")
        handle.write(f"# column row x1 y1 x2 y2 added removed margin outside layers\n")
        for (column, row) in sorted(windows):
            entry = windows[(column, row)]
            margin = "-" if entry["margin"] is None else f"{entry['margin']:.3f}"
            outside = "-" if entry.get("outside") is None else f"{entry['outside']:.3f}"
            handle.write(f"window {column} {row} {column * tile_x:.3f} {row * tile_y:.3f} {(column + 1) * tile_x:.3f} "
                         f"{(row + 1) * tile_y:.3f} {entry['added']} {entry['removed']} {margin} {outside} "
                         f"{','.join(sorted(entry['layers'], key=tech.index))}\n")
    print(f"{len(windows)} windows of {columns * rows} hold a changed shape or lie within {guard} um of one "
          f"({counts['added']} shapes added, {counts['removed']} removed)")


if __name__ == "__main__":
    main()
