"""Checks that the tile cell inside the top's GDS equals the tile's own GDS."""

import argparse
import sys

import klayout.db as db


def contents(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            found[f"{info.layer}/{info.datatype}"] = shapes
    found["instances"] = sorted(
        f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
        for instance in cell.each_inst())
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--tile", required=True)
parser.add_argument("--cell", default="minotaur_tile")
args = parser.parse_args()

top = db.Layout()
top.read(args.top)
tile = db.Layout()
tile.read(args.tile)
if top.cell(args.cell) is None:
    sys.exit(f"FAIL {args.top} has no cell {args.cell}")

tile_top = tile.top_cell()
differences = []
cells = [tile_top.cell_index()] + list(tile_top.called_cells())
for index in cells:
    cell = tile.cell(index)
    name = args.cell if index == tile_top.cell_index() else cell.name
    inside = top.cell(name)
    if inside is None:
        differences.append(f"{name} is missing from the top")
        continue
    ours, theirs = contents(top, inside), contents(tile, cell)
    for key in sorted(set(ours) | set(theirs)):
        if ours.get(key) != theirs.get(key):
            differences.append(f"{name} {key}: {len(ours.get(key, []))} items in the top, {len(theirs.get(key, []))} in the tile")

if differences:
    print(f"FAIL {args.cell} in {args.top} differs from {args.tile} in {len(differences)} places, first:")
    for line in differences[:10]:
        print("  " + line)
    sys.exit(1)
print(f"PASS {args.cell} in {args.top} equals {args.tile}, {len(cells)} cells compared")
