#!/usr/bin/env python3
"""Static IR drop of one supply net as a heat map, from a voltage file of the grid analysis."""
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

from png_canvas import Canvas

# blue at no drop through cyan, green and yellow to red at full scale
RAMP = [(0.0, (20, 30, 150)), (0.25, (0, 170, 230)), (0.5, (40, 180, 60)), (0.75, (250, 210, 0)),
        (1.0, (210, 20, 20))]
EMPTY = (225, 225, 225)
MACRO = (90, 90, 90)
BUMP = (255, 255, 255)
LEGEND_HEIGHT = 64
MIN_WIDTH = 760
LEGEND_LEFT = 324


class PictureError(Exception):
    pass


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def read_voltages(path, net):
    points = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or [name.strip() for name in header[:6]] != ["Instance", "Terminal", "Layer", "X location",
                                                                    "Y location", "Voltage"]:
            raise PictureError("%s does not start with the grid analysis's voltage header" % path)
        for number, row in enumerate(reader, 2):
            if len(row) < 6:
                raise PictureError("%s:%d: unparsed line" % (path, number))
            try:
                points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise PictureError("%s:%d: unparsed line" % (path, number))
    if not points:
        raise PictureError("%s holds no voltage of %s" % (path, net))
    return points


def read_layout(def_path, lef_paths):
    """Die in microns and the outlines of the blocks placed in it."""
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:] == [macro]:
                macro = None
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise PictureError("%s has no units or die area" % def_path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    return (x0, y0, x1, y1), blocks


def read_bumps(path, net):
    """Pads of one net from the grid stage's bump list: centre x and y and the side, in um."""
    pads = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            pad_net, x, y, size = words[0], float(words[1]), float(words[2]), float(words[3])
        except (IndexError, ValueError):
            raise PictureError("%s:%d: unparsed line" % (path, number))
        if pad_net == net:
            pads.append((x, y, size))
    if not pads:
        raise PictureError("%s lists no %s bump" % (path, net))
    return pads


def check_finished(report, voltages):
    """The sign-off run must have finished after it wrote the voltages."""
    if os.path.getmtime(report) < os.path.getmtime(voltages):
        raise PictureError("%s is older than %s: the sign-off run has not finished" % (report, voltages))


def check_layout(report, def_path):
    """The sign-off run must have read this very DEF."""
    inputs = json.load(open(report)).get("inputs", {})
    recorded = [digest for name, digest in inputs.items() if os.path.basename(name) == os.path.basename(def_path)]
    if not recorded:
        raise PictureError("%s lists no %s among its inputs" % (report, os.path.basename(def_path)))
    with open(def_path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if digest not in recorded:
        raise PictureError("the sign-off run of %s read another layout than %s" % (report, def_path))


def check_run(report, def_path, voltages):
    check_finished(report, voltages)
    check_layout(report, def_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="CSV of Instance, Terminal, Layer, X, Y, Voltage")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of blocks drawn as outlines")
    budget = parser.add_mutually_exclusive_group(required=True)
    budget.add_argument("--budget-mv", type=float, help="the level's share of the drop")
    budget.add_argument("--budget-pct", type=float, help="the level's share of the supply at full load")
    parser.add_argument("--load-scale", type=float, default=1.0,
                        help="load against the run's, by which every drop is multiplied")
    parser.add_argument("--pixel-um", type=float, required=True)
    parser.add_argument("--dot-um", type=float, default=1.0, help="square that each cell paints")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what the voltages came from, for the legend")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that wrote the voltages")
    parser.add_argument("--bumps", help="bump list of the grid stage, whose pads of the net are outlined")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in [args.voltages, args.def_file] + args.lef + [path for path in (args.signoff_report, args.bumps) if path]:
            if not os.path.isfile(path):
                raise PictureError("missing file %s" % path)
        if args.signoff_report:
            check_run(args.signoff_report, args.def_file, args.voltages)
        points = read_voltages(args.voltages, args.net)
        (x0, y0, x1, y1), blocks = read_layout(args.def_file, args.lef)
        pads = read_bumps(args.bumps, args.net) if args.bumps else []
    except (PictureError, OSError) as error:
        print("FAIL %s" % error)
        return 1

    # Static drop is linear in the load current, so a higher load scales the
    # whole map.
    drops = [(args.load_scale * 1000 * (args.supply - volts if args.net == "VDD" else volts), name, x, y)
             for name, x, y, volts in points]
    if args.budget_mv is None:
        args.budget_mv = args.load_scale * args.budget_pct / 100 * args.supply * 1000
    worst = max(drops)
    # full colour at the worst drop, rounded up to 1, 2 or 5 in its decade
    decade = 10 ** math.floor(math.log10(max(worst[0], 1e-3)))
    scale = next(step * decade for step in (1, 2, 5, 10) if step * decade >= worst[0])
    mean = sum(drop for drop, _, _, _ in drops) / len(drops)
    outside = [name for _, name, x, y in drops if not (x0 <= x <= x1 and y0 <= y <= y1)]
    if outside:
        print("FAIL %d cells lie outside the die, first %s" % (len(outside), outside[0]))
        return 1

    figures = "WORST %.2f MV (%.2f%% OF %.2f V), BUDGET %.2f MV, MEAN %.2f MV, %d SUPPLY PINS" % (
        worst[0], 100 * worst[0] / 1000 / args.supply, args.supply, args.budget_mv, mean, len(drops))
    source = args.source
    if args.load_scale != 1.0:
        source += ", DROPS X %g" % args.load_scale
    width = int(math.ceil((x1 - x0) / args.pixel_um))
    height = int(math.ceil((y1 - y0) / args.pixel_um))
    legend_width = LEGEND_LEFT + max(12 * len(args.title), 6 * len(figures), 6 * len(source)) + 8
    canvas = Canvas(max(width, MIN_WIDTH, legend_width), height + LEGEND_HEIGHT)
    canvas.fill(0, 0, width, height, EMPTY)

    # worst drop in each pixel, each cell painting a small square
    grid = {}
    reach = max(0, int(args.dot_um / args.pixel_um / 2))
    for drop, _, x, y in drops:
        column = int((x - x0) / args.pixel_um)
        row = int((y1 - y) / args.pixel_um)
        for dy in range(-reach, reach + 1):
            for dx in range(-reach, reach + 1):
                key = (column + dx, row + dy)
                if drop > grid.get(key, -1.0):
                    grid[key] = drop
    for (column, row), drop in grid.items():
        if 0 <= column < width and 0 <= row < height:
            canvas.set(column, row, colour(drop / scale))

    # A block's supply pins count as one cell at its centre, so the block is
    # filled with the colour of its own drop.
    block_drop = {name.replace("\\", ""): drop for drop, name, _, _ in drops}
    for name, bx0, by0, bx1, by1 in blocks:
        box = (int((bx0 - x0) / args.pixel_um), int((y1 - by1) / args.pixel_um),
               int((bx1 - x0) / args.pixel_um), int((y1 - by0) / args.pixel_um))
        drop = block_drop.get(name.replace("\\", ""))
        canvas.fill(*box, MACRO if drop is None else colour(drop / scale))
        canvas.outline(box[0], box[1], box[2] - 1, box[3] - 1, MACRO)

    for x, y, size in pads:
        canvas.outline(int((x - size / 2 - x0) / args.pixel_um), int((y1 - y - size / 2) / args.pixel_um),
                       int((x + size / 2 - x0) / args.pixel_um), int((y1 - y + size / 2) / args.pixel_um), BUMP)

    # legend: colour bar with its scale, then the title and the figures
    top = height + 8
    bar = LEGEND_LEFT - 24
    for x in range(bar):
        canvas.fill(8 + x, top, 9 + x, top + 12, colour(x / (bar - 1)))
    canvas.text(8, top + 16, "0", scale=1)
    label = "%g MV" % scale
    canvas.text(8 + bar - 6 * len(label), top + 16, label, scale=1)
    canvas.text(LEGEND_LEFT, top, args.title, scale=2)
    canvas.text(LEGEND_LEFT, top + 20, figures, scale=1)
    canvas.text(LEGEND_LEFT, top + 32, source, scale=1)
    key = "GREY: NO CELL   OUTLINED: BLOCKS, FILLED BY THEIR OWN DROP"
    if pads:
        key += "   WHITE SQUARES: %d %s BUMPS" % (len(pads), args.net)
    canvas.text(8, top + 40, key, scale=1)
    canvas.write(args.out)

    print("%s: worst %.2f mV (%.2f%% of %.2f V, budget %.2f mV) at %s (%.2f, %.2f) um, "
          "mean %.2f mV over %d supply pins, drops x %g; %s"
          % (args.title, worst[0], 100 * worst[0] / 1000 / args.supply, args.supply, args.budget_mv, worst[1],
             worst[2], worst[3], mean, len(drops), args.load_scale, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
