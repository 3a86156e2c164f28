import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", required=True, help="cells that may have no layout, as a regular expression")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given in full, so the result does not hang on the folder
    # that the DEF stands in.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    cell_layouts = []
    for path in args.cells:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    # every cell comes from its GDS, never from its LEF abstract
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"no top cell {args.top} in {args.def_file}")
        return 1

    allowed = re.compile(args.allow_empty)
    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.bbox().empty() and not allowed.fullmatch(name):
            empty.append(name)
    if empty:
        print(f"{len(empty)} cells have no layout, such as {empty[0]}")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds_file, save)
    print(f"wrote {args.gds_file}: {len(used)} cells under {args.top}, "
          f"{sum(1 for name in used if allowed.fullmatch(name))} of them without layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
