#!/usr/bin/env python3
"""Share of SLVT cells in the tile, at the top and over the whole chip."""
import argparse
import re
import sys

import def_reader

CHIP_LIMIT = 0.32
TILE_LIMIT = 0.10
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count_cells(path, tile_master):
    """Logic cells by Vt, tile instances and physical-only cells of one DEF."""
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    tiles = physical = macros = 0
    for name, master in def_reader.read_def(path)["components"].items():
        if master == tile_master:
            tiles += 1
            continue
        match = VT_SUFFIX.search(master)
        if match and def_reader.PHYSICAL_ONLY.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        elif master.startswith("fakeram"):
            macros += 1
        else:
            raise def_reader.ParseError("%s: %s of unknown master %s" % (path, name, master))
    cells = sum(counts.values())
    if not cells:
        raise def_reader.ParseError("%s has no logic cell" % path)
    return {"cells": cells, "slvt": counts["SL"], "vt": counts, "tiles": tiles,
            "physical": physical, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-master", default="minotaur_tile")
    parser.add_argument("--report")
    args = parser.parse_args()

    tile = count_cells(args.tile_def, args.tile_master)
    top = count_cells(args.top_def, args.tile_master)
    if not top["tiles"]:
        raise def_reader.ParseError("%s places no %s" % (args.top_def, args.tile_master))
    count = top["tiles"]
    chip_cells = top["cells"] + count * tile["cells"]
    chip_slvt = top["slvt"] + count * tile["slvt"]

    lines = ["Logic cells by Vt, tap and other physical-only cells left out", "",
             "%-22s %8s %8s %8s %8s %8s %8s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %", "taps")]
    for label, level in (("tile", tile), ("top", top)):
        vt = level["vt"]
        lines.append("%-22s %8d %8d %8d %8d %7.2f%% %8d" % (
            label, level["cells"], vt["R"], vt["L"], vt["SL"], 100 * level["slvt"] / level["cells"],
            level["physical"]))
    lines.append("%-22s %8d %8s %8s %8d %7.2f%%" % (
        "chip (top + %d tiles)" % count, chip_cells, "", "", chip_slvt, 100 * chip_slvt / chip_cells))
    lines.append("")

    tile_share = tile["slvt"] / tile["cells"]
    chip_share = chip_slvt / chip_cells
    tile_pass = tile_share < TILE_LIMIT
    chip_pass = chip_share <= CHIP_LIMIT
    lines.append("%s tile SLVT %.2f%%, under %.0f%% required" % (
        "PASS" if tile_pass else "FAIL", 100 * tile_share, 100 * TILE_LIMIT))
    lines.append("%s chip SLVT %.2f%%, at most %.0f%% allowed" % (
        "PASS" if chip_pass else "FAIL", 100 * chip_share, 100 * CHIP_LIMIT))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.exit(0 if tile_pass and chip_pass else 1)


if __name__ == "__main__":
    try:
        main()
    except (def_reader.ParseError, OSError) as error:
        sys.exit("FAIL %s" % error)
