"""Writes the sign-off's supply sources at the top's bumps.

The bumps are placed as the grid stage places them: a square array at the
50 um bump pitch, VDD and VSS in a checkerboard, symmetric about the centre
channel and the die's middle height. M9 straps repeat every 6 um, VDD's
centred on the centre channel and VSS's 3 um east of them. A 16 um pad
covers two or three straps of its own net, wherever they fall under it, and
the bump feeds the sign-off at points along each of them under the pad.
"""

import argparse
import itertools
import math
import re
import sys

BUMP_PITCH = 50000
BUMP_SIZE = 16000
STRAP_PITCH = 6000
STRAP_WIDTH = 2000
POINT_STEP = 2000
LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tiles = {}
    for name, x, y in re.findall(r"- (\S+) minotaur_tile \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        tiles[name] = (int(x), int(y))
    return units, die, tiles


def supply_straps(path, layer):
    """The net's straps on one layer, as boxes in DEF units."""
    text = open(path).read()
    start = text.index("\nSPECIALNETS")
    end = text.index("END SPECIALNETS", start)
    straps = {}
    net = None
    pattern = re.compile(r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % layer)
    for line in text[start:end].split("\n"):
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        for width, x1, y1, x2, y2 in pattern.findall(line):
            width, x1, y1 = int(width), int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                   max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
            straps.setdefault(net, []).append(box)
    return straps


def tile_width(lef, units):
    size = re.search(r"MACRO minotaur_tile.*?SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read(), re.S)
    return round(float(size.group(1)) * units)


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bumps(units, die, tiles, width):
    scale = units / 1000
    pitch = round(BUMP_PITCH * scale)
    size = round(BUMP_SIZE * scale)
    names = sorted(tiles, key=dictionary_key)
    middle = len(names) // 2
    west = tiles[names[middle - 1]][0] + width
    east = tiles[names[middle]][0]
    centre_x = (west + east) // 2
    centre_y = (die[1] + die[3]) // 2
    found = []
    for row in range(-3, 4):
        y = centre_y + row * pitch
        if y - size // 2 < die[1] or y + size // 2 > die[3]:
            continue
        for column in range(-25, 25):
            x = centre_x + column * pitch + pitch // 2
            if x - size // 2 < die[0] or x + size // 2 > die[2]:
                continue
            found.append(("VSS" if (row + column) % 2 else "VDD", x, y))
    return found, size, centre_x


def check_pitch(found, where):
    """No two bump centres closer than the bump pitch, whatever their nets (positions in nm)."""
    for (net, x, y), (other, x2, y2) in itertools.combinations(found, 2):
        if (x - x2) ** 2 + (y - y2) ** 2 < BUMP_PITCH ** 2:
            sys.exit(f"{where}: the {net} bump at {x / 1000:.3f}, {y / 1000:.3f} and the {other} bump at "
                     f"{x2 / 1000:.3f}, {y2 / 1000:.3f} are {math.hypot(x - x2, y - y2) / 1000:.3f} um apart, "
                     f"under the {BUMP_PITCH / 1000:g} um pitch")


def read_listed(report):
    listed = []
    for line in open(report):
        if line.startswith("#") or not line.strip():
            continue
        net, x, y, _ = line.split()
        listed.append((net, round(float(x) * 1000), round(float(y) * 1000)))
    return listed


def check(found, units, listed, report):
    ours = {(net, round(x * 1000 / units), round(y * 1000 / units)) for net, x, y in found}
    if ours != set(listed):
        sys.exit(f"bumps differ from {report}: {len(ours - set(listed))} here only, "
                 f"{len(set(listed) - ours)} there only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--check", help="the bump list of the grid stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.check:
        listed = read_listed(args.check)
        check_pitch(listed, args.check)

    units, die, tiles = read_def(args.def_file)
    if len(tiles) < 2:
        sys.exit(f"{args.def_file} places {len(tiles)} tiles")
    found, size, centre_x = bumps(units, die, tiles, tile_width(args.tile_lef, units))
    check_pitch([(net, round(x * 1000 / units), round(y * 1000 / units)) for net, x, y in found], "the array")
    if args.check:
        check(found, units, listed, args.check)

    step = round(POINT_STEP * units / 1000)
    strap_pitch = round(STRAP_PITCH * units / 1000)
    reach = (size - round(STRAP_WIDTH * units / 1000)) // 2
    first = {"VDD": centre_x, "VSS": centre_x + strap_pitch // 2}
    points = {"VDD": [], "VSS": []}
    for net, x, y in found:
        low = first[net] + -(-(x - reach - first[net]) // strap_pitch) * strap_pitch
        straps = list(range(low, x + reach + 1, strap_pitch))
        if not straps:
            sys.exit(f"no {net} strap under the bump at {x / units:.3f}, {y / units:.3f}")
        for strap_x in straps:
            for offset in range(-(size // 2) + step // 2, size // 2, step):
                points[net].append((strap_x / units, (y + offset) / units))

    # every point must lie on a strap of its own net, or the sign-off refuses it
    straps = supply_straps(args.def_file, LAYER)
    for net, found_points in points.items():
        for x, y in found_points:
            px, py = round(x * units), round(y * units)
            if not any(x1 <= px <= x2 and y1 <= py <= y2 for x1, y1, x2, y2 in straps.get(net, [])):
                sys.exit(f"the point {x:.3f}, {y:.3f} of {net} lies on no {LAYER} strap of {net}")

    with open(args.out, "w") as out:
        out.write("# Generated by flow/top/bump_sources.py from the top's DEF; do not edit.\n")
        counts = {net: sum(1 for bump in found if bump[0] == net) for net in points}
        out.write(f"# {len(found)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS), "
                  f"{len(points['VDD']) + len(points['VSS'])} points on the {LAYER} straps under their pads\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            out.write(f"sources.{net} = [\n")
            for x, y in points[net]:
                out.write(f'    ["{LAYER}", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")
    print(f"{args.out}: {len(found)} bumps, {counts['VDD']} VDD and {counts['VSS']} VSS")


if __name__ == "__main__":
    main()
