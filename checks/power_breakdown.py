#!/usr/bin/env python3
"""Power of the top's own cells by kind, region and unit, from the power session's figures."""
import argparse
import fnmatch
import hashlib
import os
import re
import sys

# A cell takes the first kind that fits it.
KINDS = (
    ("clock gates", lambda cell: cell["master"].startswith("ICG")),
    ("registers", lambda cell: cell["register"]),
    ("clock branches", lambda cell: named(cell, "*_branch*", "*_clock*", "clock_*", "*_delay*", "sram_clock*")),
    ("clock tree", lambda cell: cell["clock"]),
    ("hold delay cells", lambda cell: cell["master"].startswith("HB")),
    ("hold buffers", lambda cell: named(cell, "hold*")),
    ("repair buffers", lambda cell: named(cell, "rebuffer*", "split*", "load_slew*", "max_length*", "wire*")),
    ("port buffers", lambda cell: named(cell, "input*", "output*")),
    ("other logic", lambda cell: True),
)
BANDS = ("north band", "tile row", "spine band")
EIGHTHS = tuple("eighth %d" % part for part in range(8))
SYNTHESIS_NAME = re.compile(r"_\d+_$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
TOLERANCE = 0.005
TOP_COUNT = 15


class CheckError(Exception):
    pass


def named(cell, *patterns):
    return any(fnmatch.fnmatchcase(cell["name"], pattern) for pattern in patterns)


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    return path


def lines_of(path):
    """Words of every line that is neither blank nor a comment."""
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words and not words[0].startswith("#"):
                yield number, words


# Inputs

def read_cells(path):
    cells = {}
    for number, words in lines_of(path):
        if len(words) != 6 or any(flag not in ("0", "1") for flag in words[2:]):
            raise CheckError("%s:%d: unparsed line %s" % (path, number, " ".join(words)))
        name = words[0]
        cells[name] = dict(name=name, master=words[1], clock=words[2] == "1", register=words[3] == "1",
                           dq=words[4] == "1", macro=words[5] == "1")
    if not cells:
        raise CheckError("%s: no cells" % path)
    return cells


def tile_master(path):
    """Name and height in um of the tile's abstract."""
    text = open(need_file(path)).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise CheckError("%s: no MACRO or SIZE" % path)
    return macro.group(1), float(size.group(2))


def read_placement(path, tile):
    """Die, tile band and the origin of every component of the DEF, in um."""
    scale = None
    die = None
    places = {}
    tiles = {}
    inside = False
    statement = ""
    with open(need_file(path)) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = numbers
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            location = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not found:
                raise CheckError("%s: unparsed component %s" % (path, statement.strip()[:80]))
            name, master = found.group(1).replace("\\", ""), found.group(2)
            statement = ""
            if PHYSICAL.match(master):
                continue
            if not location:
                raise CheckError("%s: %s is not placed" % (path, name))
            place = (int(location.group(1)), int(location.group(2)))
            if master == tile:
                tiles[name] = place
            else:
                places[name] = (master, place)
    if scale is None or die is None or len(die) != 4 or not inside:
        raise CheckError("%s: no UNITS, DIEAREA or COMPONENTS" % path)
    if not tiles:
        raise CheckError("%s: no instance of %s" % (path, tile))
    places = {name: (master, (x / scale, y / scale)) for name, (master, (x, y)) in places.items()}
    tiles = {name: (x / scale, y / scale) for name, (x, y) in tiles.items()}
    return [value / scale for value in die], tiles, places


def read_power(path, cells):
    """Figures of every own cell and tile of one window, in mW."""
    power = {}
    tiles = {}
    design = None
    for number, words in lines_of(path):
        try:
            figures = [1e3 * float(word) for word in words[-3:]]
        except ValueError:
            raise CheckError("%s:%d: unparsed line %s" % (path, number, " ".join(words)))
        if words[0] == "cell" and len(words) == 5:
            if words[1] in power:
                raise CheckError("%s:%d: %s given twice" % (path, number, words[1]))
            power[words[1]] = figures
        elif words[0] == "tile" and len(words) == 6:
            tiles[words[1]] = (int(words[2]), figures)
        elif words[0] == "design" and len(words) == 4:
            design = figures
        else:
            raise CheckError("%s:%d: unparsed line %s" % (path, number, " ".join(words)))
    missing = sorted(set(cells) - set(power))
    if missing:
        raise CheckError("%s: no power figure for %d cells, first %s" % (path, len(missing), " ".join(missing[:5])))
    unknown = sorted(set(power) - set(cells))
    if unknown:
        raise CheckError("%s: power of %d cells not in the cell list, first %s" % (
            path, len(unknown), " ".join(unknown[:5])))
    if not tiles or design is None:
        raise CheckError("%s: no tile or design figures" % path)
    return power, tiles, design


def read_levels(path):
    """Totals of the level report in mW: the top's standard cells, its
    macros and each tile."""
    top = macro = 0.0
    tiles = {}
    for number, words in lines_of(path):
        if len(words) != 6 or words[0] != "power":
            raise CheckError("%s:%d: unparsed line %s" % (path, number, " ".join(words)))
        try:
            total = 1e3 * sum(float(word) for word in words[3:])
        except ValueError:
            raise CheckError("%s:%d: unparsed line %s" % (path, number, " ".join(words)))
        if words[1] == "top":
            if words[2] == "macro":
                macro += total
            else:
                top += total
        else:
            tiles[words[1]] = tiles.get(words[1], 0.0) + total
    if top <= 0 or not tiles:
        raise CheckError("%s: no power of the top or of a tile" % path)
    return top, macro, tiles


def check_layout(record, def_path):
    """The DEF must be the copy that the power report's netlists came from."""
    hashes = {}
    for number, words in lines_of(record):
        if len(words) != 3:
            raise CheckError("%s:%d: unparsed line" % (record, number))
        hashes[words[1]] = (words[0], words[2])
    name = os.path.basename(def_path)
    if name not in hashes:
        raise CheckError("%s names no %s" % (record, name))
    sha = hashlib.sha256()
    with open(need_file(def_path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() != hashes[name][0]:
        raise CheckError("%s differs from the layout of the power report (%s)" % (def_path, record))
    return ["  %-10s sha256 %s  from %s" % (key, value[0][:16], value[1])
            for key, value in sorted(hashes.items()) if key.endswith((".def", ".spef"))]


# Sorting

def classify(cells, places, die, tiles, tile_height):
    bottom = min(y for x, y in tiles.values())
    top = max(y for x, y in tiles.values()) + tile_height
    left, width = die[0], die[2] - die[0]
    for name, cell in cells.items():
        if name not in places:
            raise CheckError("%s is not in the layout" % name)
        master, (x, y) = places[name]
        if master != cell["master"]:
            raise CheckError("%s is %s in the layout, %s in the power session" % (name, master, cell["master"]))
        cell["kind"] = next(kind for kind, fits in KINDS if fits(cell))
        cell["band"] = BANDS[2] if y < bottom else BANDS[0] if y >= top else BANDS[1]
        cell["eighth"] = EIGHTHS[min(7, max(0, int(8 * (x - left) / width)))]
        if "." in name:
            cell["unit"] = name.split(".")[0]
        elif SYNTHESIS_NAME.match(name):
            cell["unit"] = "no unit, synthesis"
        else:
            cell["unit"] = "no unit, layout flow"
    missing = sorted(name for name, (master, place) in places.items() if name not in cells)
    if missing:
        raise CheckError("no power figure for %d cells of the layout, first %s" % (len(missing), " ".join(missing[:5])))
    return bottom, top


def table(title, rows, order, total):
    """Rows of cells and mW, each row summed from (count, internal, switching,
    leakage), with its share of the top's total."""
    lines = ["", title, "%-22s %7s %10s %10s %10s %10s %7s" % (
        "", "cells", "internal", "switching", "leakage", "total", "of top")]
    sums = [0, 0.0, 0.0, 0.0]
    for key in order:
        count, internal, switching, leakage = rows.get(key, (0, 0.0, 0.0, 0.0))
        sums = [a + b for a, b in zip(sums, (count, internal, switching, leakage))]
        whole = internal + switching + leakage
        lines.append("%-22s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" % (
            key, count, internal, switching, leakage, whole, 100 * whole / total))
    whole = sum(sums[1:])
    lines.append("%-22s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" % (
        "sum", sums[0], sums[1], sums[2], sums[3], whole, 100 * whole / total))
    return lines, sums


def gather(cells, power, field, selected=None):
    rows = {}
    for name, cell in cells.items():
        if cell["macro"] or (selected and not selected(cell)):
            continue
        key = cell[field]
        count, internal, switching, leakage = rows.get(key, (0, 0.0, 0.0, 0.0))
        figures = power[name]
        rows[key] = (count + 1, internal + figures[0], switching + figures[1], leakage + figures[2])
    return rows


# Report

def window(run, cells, power, tiles, design, levels):
    """Tables of one window, and the lines of every sum that misses."""
    kinds = [kind for kind, fits in KINDS]
    own = [power[name] for name, cell in cells.items() if not cell["macro"]]
    macros = [power[name] for name, cell in cells.items() if cell["macro"]]
    total = sum(sum(figures) for figures in own)
    macro = sum(sum(figures) for figures in macros)
    tile_total = sum(sum(figures) for count, figures in tiles.values())
    tile_count = sum(count for count, figures in tiles.values())
    level_top, level_macro, level_tiles = levels
    failures = []

    # Sums against the level report and the session's own total
    for what, ours, theirs in (("own cells of the top", total, level_top),
                               ("cells of the tiles", tile_total, sum(level_tiles.values())),
                               ("SRAMs of the top", macro, level_macro)):
        if abs(ours - theirs) > TOLERANCE * max(abs(theirs), 1e-9):
            failures.append("FAIL %s: %s sum to %.4f mW, the level report gives %.4f mW" % (run, what, ours, theirs))
    if sorted(tiles) != sorted(level_tiles):
        failures.append("FAIL %s: tiles %s here, %s in the level report" % (
            run, " ".join(sorted(tiles)), " ".join(sorted(level_tiles))))
    whole = total + macro + tile_total
    if abs(whole - sum(design)) > 1e-4 * sum(design):
        failures.append("FAIL %s: cells, SRAMs and tiles sum to %.4f mW, the design to %.4f mW" % (
            run, whole, sum(design)))

    lines = ["", "=" * 94, "%s: the top's own standard cells %.3f mW (level report %.3f mW)" % (run, total, level_top)]
    sections = []
    by_kind, sums = table("By kind", gather(cells, power, "kind"), kinds, total)
    sections.append(sums)
    lines += by_kind

    by_band = {}
    for name, cell in cells.items():
        if not cell["macro"]:
            key = (cell["kind"], cell["band"])
            by_band[key] = by_band.get(key, 0.0) + sum(power[name])
    lines += ["", "By kind and band, total mW", "%-22s" % "" + "".join("%12s" % band for band in BANDS)]
    for kind in kinds:
        lines.append("%-22s" % kind + "".join("%12.3f" % by_band.get((kind, band), 0.0) for band in BANDS))

    region, sums = table("By band", gather(cells, power, "band"), BANDS, total)
    sections.append(sums)
    lines += region
    region, sums = table("By eighth of the die's width, west to east", gather(cells, power, "eighth"), EIGHTHS, total)
    sections.append(sums)
    lines += region

    units = gather(cells, power, "unit")
    order = sorted(units, key=lambda unit: -sum(units[unit][1:]))
    by_unit, sums = table("By unit (first part of the instance name)", units, order, total)
    sections.append(sums)
    lines += by_unit

    wires = gather(cells, power, "kind", lambda cell: cell["dq"])
    dq, sums = table("Cells on the dq_* wires, by kind", wires, [kind for kind in kinds if kind in wires], total)
    lines += dq

    for sums in sections:
        if sums[0] != len(own) or abs(sum(sums[1:]) - total) > 1e-6 * total:
            failures.append("FAIL %s: a table sums to %d cells and %.4f mW, not %d and %.4f" % (
                run, sums[0], sum(sums[1:]), len(own), total))

    lines += ["", "%-22s %7d %10.3f %10.3f %10.3f %10.3f" % (
        ("tile instances (%d)" % len(tiles), tile_count) + tuple(sum(figures[part] for count, figures in tiles.values())
                                                                for part in range(3)) + (tile_total,))]
    lines.append("%-22s %7d %43.3f  not in the sums above" % ("SRAMs, Liberty", len(macros), macro))
    return lines, failures


def largest(cells, power):
    ranked = sorted((name for name, cell in cells.items() if not cell["macro"]), key=lambda name: -sum(power[name]))
    lines = ["", "Largest own cells at full load",
             "%-40s %-20s %-16s %-11s %-9s %-18s %8s" % ("instance", "master", "kind", "band", "eighth", "unit", "mW")]
    for name in ranked[:TOP_COUNT]:
        cell = cells[name]
        lines.append("%-40s %-20s %-16s %-11s %-9s %-18s %8.4f" % (
            name, cell["master"], cell["kind"], cell["band"], cell["eighth"], cell["unit"], sum(power[name])))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder of the session's cells.txt and RUN.power")
    parser.add_argument("--levels", required=True, help="folder of the level report's RUN.levels")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--layout", help="hashes of the layout copies, which the DEF must match")
    parser.add_argument("--full-load", default="workload")
    parser.add_argument("--report")
    args = parser.parse_args()

    cells = read_cells(os.path.join(args.work, "cells.txt"))
    tile, tile_height = tile_master(args.tile_lef)
    header = ["The top's own cells at SS from gate-level activity, each window of the level report", ""]
    if args.layout:
        header += ["Layouts:"] + check_layout(args.layout, args.def_path)
    die, tiles, places = read_placement(args.def_path, tile)
    bottom, top = classify(cells, places, die, tiles, tile_height)
    header += [
        "Bands: spine below y = %.3f um, tile row to y = %.3f um, north band above; die %.3f um wide, "
        "eighths of %.3f um" % (bottom, top, die[2] - die[0], (die[2] - die[0]) / 8),
        "A cell counts where its origin lies. Kinds are taken in the order of the first table. The SRAMs "
        "stand apart.",
        "Sums are checked against the level report to %.1f%%." % (100 * TOLERANCE)]

    lines = header
    failures = []
    for run in args.runs:
        power, tile_power, design = read_power(os.path.join(args.work, run + ".power"), cells)
        levels = read_levels(os.path.join(args.levels, run + ".levels"))
        text, missed = window(run, cells, power, tile_power, design, levels)
        lines += text
        failures += missed
        if run == args.full_load:
            lines += largest(cells, power)
    lines += [""] + (failures or ["PASS every sum within %.1f%% of the level report" % (100 * TOLERANCE)])
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return not failures


if __name__ == "__main__":
    try:
        sys.exit(0 if main() else 1)
    except (CheckError, OSError) as error:
        sys.exit("FAIL %s" % error)
