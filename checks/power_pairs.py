#!/usr/bin/env python3
"""Power of the two-tile workload on other pairs of tiles against full load."""
import argparse
import os
import sys

import gate_power
from gate_power import CheckError, need_file


def pair_tiles(run):
    """The tiles of a run named pair_HEX, from its tile_enable."""
    try:
        enable = int(run[len("pair_"):], 16) if run.startswith("pair_") else None
    except ValueError:
        enable = None
    if enable is None or not 0 < enable < 256 or bin(enable).count("1") != 2:
        raise CheckError("%s names no pair of tiles" % run)
    return [tile for tile in range(8) if enable >> tile & 1]


def register_windows(run):
    """The derived bench prints each pair's window under the run's own name."""
    pair_tiles(run)
    gate_power.WINDOWS[run] = run


def window_record(run, folders):
    found = [path for path in (os.path.join(folder, run + ".saif.window") for folder in folders)
             if os.path.isfile(path)]
    if len(found) != 1:
        raise CheckError("%d window records of %s in %s" % (len(found), run, " ".join(folders)))
    words = open(found[0]).read().split()
    try:
        if len(words) != 9 or words[0] != run:
            raise ValueError
        return dict(path=found[0], source=words[1], start=float(words[2]), end=float(words[3]),
                    ticks=int(words[5]) - int(words[4]), precision=int(words[6]), toggles=int(words[8]))
    except ValueError:
        raise CheckError("%s: unparsed window record" % found[0])


def tiles_of(run):
    if run == "two_tiles":
        return [0, 1]
    return pair_tiles(run)


def report(args):
    runs = [args.full] + args.runs
    lines = ["Two tiles active on other pairs, standard-cell power at SS 0.63 V 100 C from gate-level activity,",
             "extracted parasitics, against full load (%s) of the same session" % args.full, "", "Layouts:"]
    for line in open(need_file(args.layout)):
        words = line.split()
        if len(words) != 3:
            raise CheckError("%s: unparsed line %s" % (args.layout, line.strip()))
        if words[1].endswith((".def", ".spef")):
            lines.append("  %-10s sha256 %s  from %s" % (words[1], words[0][:16], words[2]))

    windows = {run: window_record(run, args.activity) for run in runs}
    lines += ["", "Windows:", "  %-12s %-8s %10s %10s %8s %10s" % ("run", "source", "from ns", "to ns", "cycles",
                                                                  "toggles")]
    for run in runs:
        record = windows[run]
        if record["source"] != "figures":
            raise CheckError("the window of %s was given by hand, not read from the bench" % run)
        cycles = record["ticks"] * 10.0 ** (9 + record["precision"]) / args.period_ns
        lines.append("  %-12s %-8s %10.3f %10.3f %8.1f %10d" % (run, record["source"], record["start"],
                                                               record["end"], cycles, record["toggles"]))

    rows = []
    for run in runs:
        rows += gate_power.read_levels(os.path.join(args.levels, run + ".levels"), run)[0]
    totals = {run: gate_power.sums(rows, run) for run in runs}
    for run in runs:
        if totals[run]["tiles"]["count"] != args.tiles:
            raise CheckError("%s has power for %d tiles, expected %d" % (run, totals[run]["tiles"]["count"],
                                                                         args.tiles))
    full = totals[args.full]["chip"]["total"]
    if full <= 0:
        raise CheckError("full-load power is zero")

    lines += ["", "Power in mW", "%-12s %-8s %10s %10s %10s %10s %8s" % ("run", "tiles", "top", "pair", "others",
                                                                        "chip", "of full")]
    per_tile = {}
    for run in runs:
        per_tile[run] = {row["instance"]: row["total_mw"] for row in rows if row["run"] == run and row["level"] == "tile"}
        missing = ["u_tile_%d" % tile for tile in range(args.tiles) if "u_tile_%d" % tile not in per_tile[run]]
        if missing:
            raise CheckError("%s has no power for %s" % (run, " ".join(missing)))
        active = tiles_of(run) if run != args.full else list(range(args.tiles))
        pair = sum(per_tile[run]["u_tile_%d" % tile] for tile in active)
        chip = totals[run]["chip"]["total"]
        lines.append("%-12s %-8s %10.3f %10.3f %10.3f %10.3f %7.1f%%" % (
            run, "all" if run == args.full else ",".join(str(tile) for tile in active), totals[run]["top"]["total"], pair,
            totals[run]["tiles"]["total"] - pair, chip, 100 * chip / full))
    lines += ["", "Per tile, total mW", "%-12s" % "run" + "".join("%9s" % ("tile %d" % tile)
                                                                for tile in range(args.tiles))]
    for run in runs:
        lines.append("%-12s" % run + "".join("%9.3f" % per_tile[run]["u_tile_%d" % tile] for tile in range(args.tiles)))
    lines.append("")

    failed = False
    for spec in args.same:
        run, _, reference = spec.partition("=")
        if run not in windows or reference not in windows:
            raise CheckError("--same %s names a run that is not reported" % spec)
        first, second = windows[run], windows[reference]
        if (first["start"], first["end"], first["toggles"]) != (second["start"], second["end"], second["toggles"]):
            failed = True
            lines.append("FAIL %s does not repeat %s: window %g to %g ns with %d toggles against %g to %g ns with %d"
                         % (run, reference, first["start"], first["end"], first["toggles"], second["start"],
                            second["end"], second["toggles"]))
        else:
            lines.append("PASS %s repeats %s: the same window and %d toggles, %.3f against %.3f mW" % (
                run, reference, first["toggles"], totals[run]["chip"]["total"], totals[reference]["chip"]["total"]))

    for run in args.runs:
        ratio = totals[run]["chip"]["total"] / full
        verdict = "PASS" if ratio <= gate_power.TWO_TILES_LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        lines.append("%s %s at %.1f%% of full load, limit %.0f%%" % (verdict, run, 100 * ratio,
                                                                      100 * gate_power.TWO_TILES_LIMIT))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="plusargs of a pair run's window")
    command.add_argument("--run", required=True, help="pair_HEX")
    command.add_argument("--log", required=True, help="output of the run without activity")

    command = commands.add_parser("activity", help="the window's SAIF of a pair run")
    command.add_argument("--run", required=True, help="pair_HEX")
    command.add_argument("--log", required=True, help="output of the run with activity")
    command.add_argument("--figures", required=True, help="output of the run that gave the window")
    command.add_argument("--start", required=True)
    command.add_argument("--window", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("report", help="report and verdict")
    command.add_argument("--full", default="workload", help="the full-load run")
    command.add_argument("--runs", nargs="+", required=True, help="two_tiles and pair_HEX runs")
    command.add_argument("--tiles", type=int, default=8)
    command.add_argument("--levels", required=True, help="folder of the power session's <run>.levels")
    command.add_argument("--activity", nargs="+", required=True, help="folders of the runs' window records")
    command.add_argument("--layout", required=True, help="hashes of the layout copies")
    command.add_argument("--period-ns", type=float, default=0.909)
    command.add_argument("--same", nargs="*", default=[], metavar="RUN=REFERENCE",
                         help="runs that must repeat another's window and activity")
    command.add_argument("--report")

    args = parser.parse_args()
    if args.command == "window":
        register_windows(args.run)
        args.given = None
        passed = gate_power.window(args)
    elif args.command == "activity":
        register_windows(args.run)
        passed = gate_power.activity(args)
    else:
        passed = report(args)
    sys.exit(0 if passed in (None, True) else 1)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        sys.exit("FAIL %s" % error)
