"""Stream a routed DEF to GDS with the cells' own layouts, using KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The technology's LEF paths would count from the DEF's folder, so every LEF is
    # named here by its absolute path.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lefs]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gives {len(tops)} top cells")
    top_name = tops[0].name

    # MERGE THE CELLS
    # A cell from the DEF is replaced by the layout of the same name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.cells:
        layout.read(path, merge)

    # CHECKS
    allow = re.compile(args.allow_empty)
    top = layout.cell(top_name)
    used = set()
    for index in top.called_cells():
        used.add(index)
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not allow.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")
    vias = 0
    for info in layout.layer_infos():
        if info.name.startswith("V") or (info.layer in (21, 25, 35, 45, 55, 65, 75, 85) and info.datatype == 0):
            vias += top.begin_shapes_rec(layout.layer(info)).at_end() is False
    if vias == 0:
        sys.exit("gds: the top has no via shapes, so the LEF views were not found")

    # WRITE
    # Only the top and the cells below it, as instances.
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(top_name)
    out_top.copy_tree(top)
    out.write(args.out)
    print(f"gds: {args.out} written, top {top_name}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
