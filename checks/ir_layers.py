#!/usr/bin/env python3
"""Where the top's static IR drop lies: the worst drop on each layer over every tile and over the die, from heat maps of the grid analysis."""
import argparse
import csv
import os
import sys

from ir_pictures import PictureError, read_layout

LAYERS = ("M9", "M8", "M7", "M6", "M5", "M4", "M2", "M1")
# M9 to M7 are the top's straps over a tile, and M6 its pins, which the grid
# analysis gives the tile's own voltage.
OVER_TILE = ("M9", "M8", "M7", "M6")


def read_heatmap(path):
    """Bins as (x0, y0, x1, y1, drop in mV)."""
    bins = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or [name.strip() for name in header] != ["x0", "y0", "x1", "y1", "value (mV)"]:
            raise PictureError("%s does not start with the heat map's header" % path)
        for number, row in enumerate(reader, 2):
            try:
                x0, y0, x1, y1, drop = (float(value) for value in row)
            except ValueError:
                raise PictureError("%s:%d: unparsed line" % (path, number))
            bins.append((x0, y0, x1, y1, drop))
    if not bins:
        raise PictureError("%s holds no bin" % path)
    return bins


def worst_in(bins, box):
    """The worst bin that lies inside the box, or None."""
    x0, y0, x1, y1 = box
    inside = [entry for entry in bins if entry[0] >= x0 - 1e-6 and entry[2] <= x1 + 1e-6
              and entry[1] >= y0 - 1e-6 and entry[3] <= y1 + 1e-6]
    return max(inside, key=lambda entry: entry[4]) if inside else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--maps", required=True, help="folder of NET_LAYER.csv heat maps")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--source", required=True, help="what the powers and sources came from, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        for path in (args.def_file, args.tile_lef):
            if not os.path.isfile(path):
                raise PictureError("missing file %s" % path)
        maps = {}
        for layer in LAYERS:
            path = os.path.join(args.maps, "%s_%s.csv" % (args.net, layer))
            if not os.path.isfile(path):
                raise PictureError("missing file %s" % path)
            maps[layer] = read_heatmap(path)
        die, blocks = read_layout(args.def_file, [args.tile_lef])
        tiles = sorted(blocks, key=lambda block: block[1])
        if not tiles:
            raise PictureError("%s places no tile of %s" % (args.def_file, args.tile_lef))
    except (PictureError, OSError) as error:
        print("FAIL %s" % error)
        return 1

    lines = ["Static IR drop of %s by layer, %s" % (args.net, args.source), "",
             "Worst drop over each tile, in mV, on the top's straps and at the tile's pins", "",
             "%-10s" % "Tile" + "".join("%8s" % layer for layer in OVER_TILE)]
    for name, x0, y0, x1, y1 in tiles:
        found = [worst_in(maps[layer], (x0, y0, x1, y1)) for layer in OVER_TILE]
        lines.append("%-10s" % name + "".join("%8s" % ("-" if entry is None else "%.2f" % entry[4])
                                              for entry in found))
    lines.extend(["", "Worst drop on each layer over the die", ""])
    for layer in LAYERS:
        worst = max(maps[layer], key=lambda entry: entry[4])
        lines.append("%-3s %6.2f mV in the bin at %.0f, %.0f um" % (layer, worst[4], worst[0], worst[1]))
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
