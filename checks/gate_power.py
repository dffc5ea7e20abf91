#!/usr/bin/env python3
"""Standard-cell power of the final netlists from gate-level activity."""
import argparse
import csv
import glob
import hashlib
import itertools
import os
import re
import shutil
import sys

import flat_session
import scan_shift

# Each bench run and the window that the bench prints for it
WINDOWS = {"workload": "full_load", "idle": "idle", "two_tiles": "two_tiles", "random_data": "random_data"}
IDLE_LIMIT = 0.15
TWO_TILES_LIMIT = 0.35
# The IR-drop budget holds 1.25 times full-load current.
IR_MARGIN = 1.25
GROUPS = ("clock", "register", "combinational", "leakage")
LABELS = {"clock": "clock", "register": "registers", "combinational": "comb.", "leakage": "leakage"}
FIELDS = ("run", "level", "instance") + tuple(group + "_mw" for group in GROUPS) + ("total_mw",)


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    return path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Layout

def snapshot(args):
    """Copies of both final layouts and their parasitics, replaced only when
    their content changes, so that a flow run that rewrites them during the
    reports cannot mix two layouts."""
    try:
        sources = {
            "tile.def": need_file(os.path.join(args.tile_dir, "final.def")),
            "tile.spef": flat_session.tile_spef(args.tile_dir),
            "top.def": need_file(os.path.join(args.top_dir, "final.def")),
            "top.spef": flat_session.top_spef(args.top_dir),
            "minotaur_tile.lef": need_file(args.tile_lef),
            "tile.lef": need_file(os.path.join(args.tile_dir, "minotaur_tile.lef")),
        }
    except flat_session.CheckError as error:
        raise CheckError(str(error))
    for name in ("tile", "top"):
        folder = args.tile_dir if name == "tile" else args.top_dir
        if os.path.getmtime(sources[name + ".def"]) < os.path.getmtime(os.path.join(folder, "final.odb")):
            raise CheckError("%s is older than %s/final.odb" % (sources[name + ".def"], folder))

    fresh = args.out + ".new"
    shutil.rmtree(fresh, ignore_errors=True)
    os.makedirs(fresh)
    lines = []
    for name, source in sorted(sources.items()):
        before = os.stat(source).st_mtime_ns
        shutil.copyfile(source, os.path.join(fresh, name))
        if os.stat(source).st_mtime_ns != before:
            raise CheckError("%s changed while it was copied" % source)
        lines.append("%s %s %s\n" % (digest(os.path.join(fresh, name)), name, source))
    record = os.path.join(args.out, "layout.txt")
    if os.path.isfile(record) and open(record).read() == "".join(lines):
        shutil.rmtree(fresh)
        print("layout unchanged")
        return
    with open(os.path.join(fresh, "layout.txt"), "w") as stream:
        stream.writelines(lines)
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(fresh, args.out)
    sys.stdout.writelines(lines)


def models(args):
    """The file list of the gate-level model, rewritten only when a file's
    content or a build setting changes, so that the model is never rebuilt
    for a new date alone."""
    platform = []
    for group in scan_shift.PLATFORM_MODELS:
        found = sorted(glob.glob(os.path.join(args.platform_models, "asap7sc7p5t_%s_RVT_*.v" % group)))
        if len(found) != 1:
            raise CheckError("expected one %s model file under %s" % (group, args.platform_models))
        platform += found
    try:
        cells = scan_shift.write_models(args.work, platform + args.models)
    except scan_shift.CheckError as error:
        raise CheckError(str(error))
    files = [need_file(path) for path in args.sources] + cells
    sha = hashlib.sha256(args.settings.encode())
    for path in files:
        sha.update(digest(path).encode())
    text = "".join(path + "\n" for path in files) + "// %s\n" % sha.hexdigest()
    if os.path.isfile(args.out) and open(args.out).read() == text:
        return
    with open(args.out, "w") as stream:
        stream.write(text)


# Windows and activity

def read_figures(path):
    figures = {}
    for line in open(need_file(path)):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    return figures


def bench_passed(path):
    text = open(need_file(path)).read()
    if re.search(r"BENCH FAIL|%Error|Assertion failed|POWER ERROR", text):
        return False
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS"


def window_of(run, log):
    """The window of a run, in ns, from the FIGURE lines of its output."""
    if run not in WINDOWS:
        raise CheckError("no window is defined for the run %s" % run)
    figures = read_figures(log)
    names = ["%s_from_ns" % WINDOWS[run], "%s_to_ns" % WINDOWS[run]]
    missing = [name for name in names if name not in figures]
    if missing:
        raise CheckError("%s: no FIGURE %s line" % (log, " or ".join(missing)))
    try:
        start, end = (float(figures[name]) for name in names)
    except ValueError:
        raise CheckError("%s: unreadable FIGURE %s %s" % (log, names[0], figures[names[0]]))
    if end <= start:
        raise CheckError("%s: window %s to %s ns is empty" % (log, start, end))
    return figures[names[0]], figures[names[1]]


def window(args):
    if args.given:
        if not re.match(r"^[\d.]+:[\d.]+$", args.given):
            raise CheckError("a window is given as FROM:TO in ns, not %s" % args.given)
        start, end = args.given.split(":")
        print("+power_from_ns=%s +power_to_ns=%s" % (start, end))
        return
    if not bench_passed(args.log):
        raise CheckError("%s: the bench did not pass" % args.log)
    start, end = window_of(args.run, args.log)
    print("+power_from_ns=%s +power_to_ns=%s" % (start, end))


SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
SAIF_INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)$")
SAIF_CHARACTERS = re.compile(r"^[A-Za-z0-9_.$\[\]\\]+$")


def saif_name(name, where):
    """Names go to the timer as the writer gives them. Its reader takes the
    dots, dollars and brackets of the netlist's escaped names as they stand,
    and would not parse any other character."""
    if not SAIF_CHARACTERS.match(name):
        raise CheckError("%s: name %s holds a character that the SAIF reader cannot take" % (where, name))
    return name


def activity(args):
    """The window's SAIF from the writer's two files, with the toggles of its
    first dump taken off and the duration of the window itself."""
    if not bench_passed(args.log):
        raise CheckError("%s: the bench did not pass" % args.log)
    match = re.search(r"^POWER WINDOW from_ns (\S+) to_ns (\S+) ticks (\d+) (\d+) precision (-?\d+)$",
                      open(args.log).read(), re.M)
    if not match:
        raise CheckError("%s has no POWER WINDOW line" % args.log)
    traced = match.group(1), match.group(2)
    opened, closed, precision = (int(word) for word in match.groups()[2:])
    duration = closed - opened
    source = "given"
    if args.figures:
        source = "figures"
        for log in (args.figures, args.log):
            if window_of(args.run, log) != traced:
                raise CheckError("%s prints the window %s to %s ns, but the run traced %s to %s ns"
                                 % ((log,) + window_of(args.run, log) + traced))

    nets = toggles = 0
    with open(need_file(args.start)) as first, open(need_file(args.window)) as second, \
            open(args.out + ".new", "w") as out:
        for number, (line, snap) in enumerate(itertools.zip_longest(second, first), 1):
            where = "%s:%d" % (args.window, number)
            if line is None or snap is None:
                raise CheckError("%s and %s differ in length" % (args.start, args.window))
            found = SAIF_NET.match(line)
            if found:
                indent, name, _, high, count = found.groups()
                held = SAIF_NET.match(snap)
                if not held or held.group(2) != name:
                    raise CheckError("%s: the two SAIF files differ at %s" % (where, name))
                if held.group(5) not in ("0", "1"):
                    raise CheckError("%s: %s toggles %s times in the start file, which holds one dump"
                                     % (args.start, name, held.group(5)))
                high = int(high)
                count = int(count) - int(held.group(5))
                if count < 0 or high > duration:
                    raise CheckError("%s: impossible activity of %s" % (where, name))
                nets += 1
                toggles += count
                out.write("%s(%s (T0 %d) (T1 %d) (TZ 0) (TX 0) (TB 0) (TC %d))\n"
                          % (indent, saif_name(name, where), duration - high, high, count))
                continue
            found = SAIF_INSTANCE.match(line)
            if found:
                out.write("%s(INSTANCE %s\n" % (found.group(1), saif_name(found.group(2), where)))
            elif line.startswith("(DURATION "):
                if int(line.split()[1].rstrip(")")) != closed:
                    raise CheckError("%s: the duration is not the window's end" % args.window)
                out.write("(DURATION %d)\n" % duration)
            elif line.strip() in ("", "(NET", ")") or line.startswith(("//", "(SAIF", "(DIRECTION", "(PROGRAM",
                                                                       "(DIVIDER", "(TIMESCALE")):
                out.write(line)
            else:
                raise CheckError("%s: unparsed line %s" % (where, line.strip()))
            if line != snap and not line.startswith("(DURATION "):
                raise CheckError("%s: the two SAIF files differ" % where)
    if not nets or not toggles:
        raise CheckError("%s: %d nets and %d toggles in the window" % (args.window, nets, toggles))
    os.replace(args.out + ".new", args.out)
    with open(args.out + ".window", "w") as stream:
        stream.write("%s %s %s %s %d %d %d %d %d\n" % ((args.run, source) + traced
                                                      + (opened, closed, precision, nets, toggles)))
    print("ACTIVITY %s %d nets %d toggles over %d ticks" % (args.run, nets, toggles, duration))


# Report

def read_levels(path, run):
    """Rows of the power session, and its figures by level and by the
    timer's own groups, each as internal, switching and leakage in mW."""
    raw = {}
    for number, line in enumerate(open(need_file(path)), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if len(words) != 6 or words[0] != "power":
            raise CheckError("%s:%d: unparsed line %s" % (path, number, line.strip()))
        try:
            figures = [1e3 * float(word) for word in words[3:]]
        except ValueError:
            raise CheckError("%s:%d: unparsed line %s" % (path, number, line.strip()))
        level, group = words[1], words[2]
        if group not in ("clock", "register", "combinational", "macro"):
            raise CheckError("%s:%d: unknown group %s" % (path, number, group))
        if group in raw.setdefault(level, {}):
            raise CheckError("%s:%d: %s %s given twice" % (path, number, level, group))
        raw[level][group] = figures
    if "top" not in raw or not any(level.startswith("u_tile_") for level in raw):
        raise CheckError("%s: no power of the top or of a tile for %s" % (path, run))
    table = []
    for level in sorted(raw, key=lambda name: (name != "top", len(name), name)):
        entry = dict.fromkeys(GROUPS, 0.0)
        for group, (internal, switching, leakage) in raw[level].items():
            if group != "macro":
                entry[group] += internal + switching
                entry["leakage"] += leakage
        table.append(dict(run=run, level="top" if level == "top" else "tile", instance=level,
                          **{group + "_mw": entry[group] for group in GROUPS},
                          total_mw=sum(entry[group] for group in GROUPS)))
    return table, raw


def comparison(raw, tiles):
    """Full load in the timer's groups, each with its own leakage, which is
    how the sign-off reports a level."""
    lines = ["Full load in report_power's groups, leakage inside each group, mW",
             "%-10s %10s %10s %10s %10s %10s %10s %10s" % ("level", "clock", "sequential", "comb.", "total",
                                                       "internal", "switching", "leakage")]
    for name, levels, scale in (("mean tile", [level for level in raw if level != "top"], 1.0 / tiles),
                                ("top", ["top"], 1.0)):
        group_sum = {}
        parts = [0.0, 0.0, 0.0]
        for level in levels:
            for group, figures in raw[level].items():
                if group == "macro":
                    continue
                group_sum[group] = group_sum.get(group, 0.0) + sum(figures)
                parts = [a + b for a, b in zip(parts, figures)]
        lines.append("%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" % (
            (name,) + tuple(scale * group_sum.get(group, 0.0) for group in ("clock", "register", "combinational"))
            + (scale * sum(parts),) + tuple(scale * part for part in parts)))
    macro = sum(sum(groups["macro"]) for groups in raw.values() if "macro" in groups)
    lines.append("SRAMs by their own Liberty files and this activity, not counted: %.3f mW" % macro)
    return lines


def read_table(path):
    rows = []
    with open(need_file(path), newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                for field in FIELDS[3:]:
                    row[field] = float(row[field])
            except (KeyError, TypeError, ValueError):
                raise CheckError("%s: unparsed row %r" % (path, row))
            rows.append(row)
    return rows


def sums(rows, run):
    """Standard-cell power of a run: the top, the tiles summed, and the chip,
    each by group."""
    result = {}
    for part in ("top", "tiles", "chip"):
        picked = [row for row in rows if row["run"] == run and row["level"] != "sram"
                  and (part == "chip" or row["level"] == part.rstrip("s"))]
        result[part] = {group: sum(row[group + "_mw"] for row in picked) for group in GROUPS}
        result[part]["total"] = sum(row["total_mw"] for row in picked)
        result[part]["count"] = len(picked)
    return result


def judge(rows, runs, tiles, notes, out):
    missing = [run for run in runs if not any(row["run"] == run and row["level"] == "top" for row in rows)]
    if "workload" not in runs:
        raise CheckError("full load (workload) is not among the runs")
    if missing:
        raise CheckError("no power for %s" % " ".join(missing))
    totals = {run: sums(rows, run) for run in runs}
    for run in runs:
        if totals[run]["tiles"]["count"] != tiles:
            raise CheckError("%s has power for %d tiles, expected %d" % (run, totals[run]["tiles"]["count"], tiles))
    full = totals["workload"]["chip"]["total"]
    if full <= 0:
        raise CheckError("full-load power is zero")

    lines = ["Standard-cell power at SS 0.63 V 100 C from gate-level activity, extracted parasitics", ""]
    lines += notes
    header = "%-12s %-10s" % ("run", "level") + "".join("%10s" % LABELS[group] for group in GROUPS) + "%10s %8s" % (
        "total", "of full")
    lines += ["", "Power in mW", header]
    for run in runs:
        for part in ("top", "tiles", "mean tile", "chip"):
            entry = totals[run]["tiles" if part == "mean tile" else part]
            scale = 1.0 / tiles if part == "mean tile" else 1.0
            lines.append("%-12s %-10s" % (run, part) + "".join("%10.3f" % (scale * entry[group]) for group in GROUPS)
                         + "%10.3f %7.1f%%" % (scale * entry["total"], 100 * scale * entry["total"] / full))
    lines += ["", "Per tile, total mW"]
    lines.append("%-12s" % "run" + "".join("%9s" % ("tile %d" % tile) for tile in range(tiles)))
    for run in runs:
        per_tile = {row["instance"]: row["total_mw"] for row in rows if row["run"] == run and row["level"] == "tile"}
        lines.append("%-12s" % run + "".join("%9.3f" % per_tile.get("u_tile_%d" % tile, float("nan"))
                                             for tile in range(tiles)))
    srams = [row for row in rows if row["level"] == "sram" and row["run"] == "workload"]
    lines += ["", "SRAMs beside, not in the figures above (estimate, every run): %s, %.1f mW in all" % (
        ", ".join("%s %.1f" % (row["instance"], row["total_mw"]) for row in srams) or "none",
        sum(row["total_mw"] for row in srams)), ""]

    failed = False
    for run, limit in (("idle", IDLE_LIMIT), ("two_tiles", TWO_TILES_LIMIT)):
        if run not in totals:
            continue
        ratio = totals[run]["chip"]["total"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append("%s %s at %.1f%% of full load, limit %.0f%%" % (verdict, run, 100 * ratio, 100 * limit))
    if "random_data" in totals:
        ratio = totals["random_data"]["chip"]["total"] / full
        if ratio > IR_MARGIN:
            lines.append("NOTE random_data draws %.2f times full load, more than the %.2f that the IR-drop margin "
                         "covers" % (ratio, IR_MARGIN))
        else:
            lines.append("NOTE random_data draws %.2f times full load, within the IR-drop margin of %.2f"
                         % (ratio, IR_MARGIN))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        with open(out, "w") as stream:
            stream.write(text)
    return not failed


def describe(args):
    """Lines on the layouts and windows behind the figures, and the runs
    whose window was given by hand."""
    lines = [
        "Activity: the bench on the final netlists in zero delay, so glitches are left out, as SAIF over each window.",
        "Parasitics: both levels' extracted SPEF on the flat top with eight tiles, propagated clocks of the",
        "  functional constraints. The SRAMs are left out of the figures and stand beside them as estimates.",
        "Clock network: every cell whose outputs all lie on a propagated clock (tree buffers and inverters, clock",
        "  gates), as report_power forms its Clock group. A register's clock pin counts with the registers.",
        "",
        "Layouts:"]
    for line in open(need_file(args.layout)):
        words = line.split()
        if len(words) != 3:
            raise CheckError("%s: unparsed line %s" % (args.layout, line.strip()))
        if words[1].endswith((".def", ".spef")):
            lines.append("  %-10s sha256 %s  from %s" % (words[1], words[0][:16], words[2]))
    hashes = {line.split()[1]: line.split()[0] for line in open(args.layout)}
    if hashes.get("minotaur_tile.lef") != hashes.get("tile.lef"):
        lines.append("NOTE the top was laid out with a tile abstract other than the final tile's")
    lines += ["", "Windows:", "  %-12s %-8s %10s %10s %8s %7s %10s" % (
        "run", "source", "from ns", "to ns", "ns", "cycles", "toggles")]
    given = []
    for run in args.runs:
        path = os.path.join(args.levels, run + ".saif.window")
        words = open(need_file(path)).read().split()
        if len(words) != 9 or words[0] != run:
            raise CheckError("%s: unparsed window record" % path)
        start, end = float(words[2]), float(words[3])
        length = (int(words[5]) - int(words[4])) * 10.0 ** (9 + int(words[6]))
        lines.append("  %-12s %-8s %10.3f %10.3f %8.3f %7.1f %10s" % (
            run, words[1], start, end, length, length / args.period_ns, words[8]))
        if words[1] != "figures":
            given.append(run)
    return lines, given


def report(args):
    given = []
    if args.table:
        rows = read_table(args.table)
        notes = ["Table %s" % args.table]
    else:
        notes, given = describe(args)
        rows = []
        for run in args.runs:
            table, raw = read_levels(os.path.join(args.levels, run + ".levels"), run)
            rows += table
            if run == "workload":
                notes += [""] + comparison(raw, args.tiles)
        for spec in args.sram_mw:
            master, milliwatts = spec.split("=")
            instances = [line.split()[1] for line in open(need_file(os.path.join(args.levels, "macros.txt")))
                         if line.split()[2:3] == [master]]
            if not instances:
                raise CheckError("no instance of %s in the design" % master)
            for run in args.runs:
                for instance in instances:
                    rows.append(dict(run=run, level="sram", instance=instance, clock_mw=0, register_mw=0,
                                     combinational_mw=0, leakage_mw=0, total_mw=float(milliwatts)))
        with open(args.table_out, "w", newline="") as stream:
            writer = csv.DictWriter(stream, FIELDS)
            writer.writeheader()
            writer.writerows(rows)
    passed = judge(rows, args.runs, args.tiles, notes, args.report)
    if given:
        line = "FAIL the windows of %s were given by hand, not read from the bench" % " ".join(given)
        print(line)
        if args.report:
            with open(args.report, "a") as stream:
                stream.write(line + "\n")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("layout", help="copy the final layouts")
    command.add_argument("--tile-dir", required=True)
    command.add_argument("--top-dir", required=True)
    command.add_argument("--tile-lef", required=True, help="the tile's abstract that the top was laid out with")
    command.add_argument("--out", required=True)

    command = commands.add_parser("models", help="file list of the gate-level model")
    command.add_argument("--platform-models", required=True, help="folder of the kit's RVT cell models")
    command.add_argument("--models", nargs="+", required=True, help="own cell models, RVT names")
    command.add_argument("--sources", nargs="+", required=True, help="bench, netlists and macro models")
    command.add_argument("--settings", default="", help="build options, which count as content")
    command.add_argument("--work", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("window", help="plusargs of a run's window")
    command.add_argument("--run", required=True)
    command.add_argument("--log", help="output of the run without activity")
    command.add_argument("--given", metavar="FROM:TO", help="a window in ns for trials")

    command = commands.add_parser("activity", help="the window's SAIF")
    command.add_argument("--run", required=True)
    command.add_argument("--log", required=True, help="output of the run with activity")
    command.add_argument("--figures", help="output of the run that gave the window")
    command.add_argument("--start", required=True)
    command.add_argument("--window", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report", help="reports, table and verdict")
    command.add_argument("--runs", nargs="+", default=list(WINDOWS))
    command.add_argument("--tiles", type=int, default=8)
    command.add_argument("--levels", help="folder of the power session's <run>.levels and macros.txt, "
                         "and of the windows' records")
    command.add_argument("--layout", help="hashes of the layout copies")
    command.add_argument("--period-ns", type=float, default=0.909)
    command.add_argument("--table", help="judge a table written earlier instead")
    command.add_argument("--sram-mw", nargs="*", default=[], metavar="MASTER=MW")
    command.add_argument("--table-out")
    command.add_argument("--report")

    args = parser.parse_args()
    if args.command == "report" and not args.table and not (args.levels and args.layout and args.table_out):
        parser.error("give --table, or --levels, --layout and --table-out")
    if args.command == "window" and not (args.log or args.given):
        parser.error("give --log or --given")
    passed = {"layout": snapshot, "models": models, "window": window, "activity": activity,
              "report": report}[args.command](args)
    sys.exit(0 if passed in (None, True) else 1)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        sys.exit("FAIL %s" % error)
