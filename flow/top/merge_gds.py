"""Streams the routed top to GDS with its cells, SRAMs and tiles as instances.

The tile's own GDS holds the standard cells and via cells that it uses. Those
are matched by name with the top's, and a cell of the same name with other
shapes is taken in under a name of its own, so no layout is drawn twice.
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def read_def(def_file, tech_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # LEF paths in full: the technology file counts its own from the DEF's
    # folder and would lose the vias with a warning only.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    # Every macro becomes an empty cell of its name, filled from a GDS below.
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"the DEF gave {len(tops)} top cells")
    return layout, tops[0]


def same_shapes(target, target_cell, source, source_cell):
    for index in source.layer_indexes():
        ours = db.Region(target_cell.begin_shapes_rec(target.layer(source.get_info(index))))
        theirs = db.Region(source_cell.begin_shapes_rec(index))
        theirs.transform(db.ICplxTrans(source.dbu / target.dbu))
        if not (ours ^ theirs).is_empty():
            return False
    return True


def merge_block(target, gds, prefix):
    """Takes in a macro's GDS and returns the number of cells added."""
    source = db.Layout()
    source.read(gds)
    if abs(source.dbu - target.dbu) > 1e-12:
        sys.exit(f"{gds} has a database unit of {source.dbu} um, the top {target.dbu} um")
    layers = db.LayerMapping()
    layers.create_full(target, source)
    cells = {}
    added = 0
    for index in source.each_cell_bottom_up():
        source_cell = source.cell(index)
        name = source_cell.name
        existing = target.cell(name)
        if existing is not None and existing.is_empty() and not existing.child_instances():
            target_cell = existing
        elif existing is not None and same_shapes(target, existing, source, source_cell):
            cells[index] = existing.cell_index()
            continue
        else:
            new_name = name if existing is None else f"{prefix}_{name}"
            if target.cell(new_name) is not None:
                sys.exit(f"cell {new_name} from {gds} is already taken")
            target_cell = target.create_cell(new_name)
        target_cell.copy_shapes(source_cell, layers)
        for instance in source_cell.each_inst():
            array = instance.cell_inst
            array.cell_index = cells[instance.cell_index]
            target_cell.insert(array)
        cells[index] = target_cell.cell_index()
        added += 1
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[], help="GDS of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--empty", action="append", default=[], help="pattern of macros that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout, top = read_def(args.def_file, args.tech, args.lef)
    used = {layout.cell(index).name for index in top.called_cells()}

    for spec in args.block:
        name, gds = spec.split("=", 1)
        if name not in used:
            sys.exit(f"the DEF places no {name}")
        print(f"{name}: {merge_block(layout, gds, name)} cells from {gds}")

    for gds in args.cells:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if cell.name not in used or target is None or not target.is_empty():
                continue
            target.copy_tree(cell)

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and not layout.cell(index).child_instances())
    missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)]
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, first {missing[:5]}")
    for name in empty:
        print(f"{name}: no layout, left as an empty cell")

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(used)} cell masters")


if __name__ == "__main__":
    main()
