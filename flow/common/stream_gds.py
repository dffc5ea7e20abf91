"""Streams a routed DEF to GDS, the cells as instances of the platform's layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # LEF paths given here in full, because the technology file counts its
    # own from the DEF's folder and would lose the vias without an error.
    options.lefdef_config.lef_files = args.lef
    # Every macro becomes an empty cell of its name, filled from the GDS below.
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"the DEF gave {len(top_cells)} top cells")
    top = top_cells[0]

    used = {layout.cell(index).name for index in top.called_cells()}

    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            if cell.name not in used:
                continue
            target = layout.cell(cell.name)
            if not target.is_empty() or target.child_instances():
                sys.exit(f"cell {cell.name} comes from two GDS files")
            target.copy_tree(cell)

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, first {empty[:5]}")

    # No time stamps, so that the same DEF always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: top {top.name}, {len(used)} cell masters")


if __name__ == "__main__":
    main()
