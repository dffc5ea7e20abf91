#!/usr/bin/env python3
"""Idle and two-tile standard-cell power against full load."""
import argparse
import csv
import json
import os
import re
import sys

import def_reader

IDLE_LIMIT = 0.15
TWO_TILES_LIMIT = 0.35
# The IR-drop budget holds 1.25 times full-load current.
IR_MARGIN = 1.25
GROUPS = ("Sequential", "Combinational", "Clock")
FIELDS = ("run", "level", "instance", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "annotated")


def read_report(path):
    """Standard-cell power of one report in mW, macros and pads left out."""
    try:
        with open(path) as stream:
            report = json.load(stream)
        power = {kind: 1e3 * sum(report[group][kind] for group in GROUPS)
                 for kind in ("internal", "switching", "leakage", "total")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise def_reader.ParseError("%s: unreadable power report (%s)" % (path, error))
    annotation = os.path.splitext(path)[0] + ".annotation"
    try:
        counts = {}
        with open(annotation) as stream:
            for line in stream:
                match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
                if match:
                    counts[match.group(1)] = int(match.group(2))
                elif line.strip():
                    raise def_reader.ParseError("%s: unparsed line %r" % (annotation, line))
    except OSError as error:
        raise def_reader.ParseError(str(error))
    power["annotated"] = sum(count for origin, count in counts.items() if origin != "unannotated")
    if not power["annotated"]:
        raise def_reader.ParseError("%s: no pin annotated" % annotation)
    return power


def collect(args):
    rows = []
    for run in args.runs:
        levels = [("top", "top", "%s_top.json" % run)]
        levels += [("tile", "u_tile_%d" % tile, "%s_tile_%d.json" % (run, tile)) for tile in range(args.tiles)]
        for level, instance, name in levels:
            power = read_report(os.path.join(args.reports, name))
            rows.append(dict(run=run, level=level, instance=instance,
                             **{key + ("_mw" if key != "annotated" else ""): value
                                for key, value in power.items()}))
    masters = def_reader.read_def(args.top_def)["components"]
    for spec in args.sram_mw:
        master, milliwatts = spec.split("=")
        for instance in sorted(name for name, cell in masters.items() if cell == master):
            rows.append(dict(run="workload", level="sram", instance=instance, internal_mw=0,
                             switching_mw=0, leakage_mw=0, total_mw=float(milliwatts), annotated=0))
    with open(args.table_out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    return rows


def read_table(path):
    rows = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                for field in FIELDS[3:]:
                    row[field] = float(row[field])
            except (KeyError, TypeError, ValueError):
                raise def_reader.ParseError("%s: unparsed row %r" % (path, row))
            rows.append(row)
    return rows


def judge(rows, runs, out):
    levels = {}
    for row in rows:
        if row["level"] != "sram":
            entry = levels.setdefault(row["run"], {"top": 0.0, "tile": 0.0, "tiles": 0, "tile_leak": 0.0})
            entry[row["level"]] += row["total_mw"]
            if row["level"] == "tile":
                entry["tiles"] += 1
                entry["tile_leak"] = max(entry["tile_leak"], row["leakage_mw"])
    missing = [run for run in runs if run not in levels or not levels[run]["tiles"]]
    if missing:
        raise def_reader.ParseError("no power for %s" % " ".join(missing))
    tile_counts = {levels[run]["tiles"] for run in runs}
    if len(tile_counts) != 1:
        raise def_reader.ParseError("runs cover different tile counts %s" % sorted(tile_counts))
    full = levels["workload"]["top"] + levels["workload"]["tile"]
    if full <= 0:
        raise def_reader.ParseError("full-load power is zero")

    lines = ["Standard-cell power at SS 0.63 V 100 C, placement parasitics (estimate)", "",
             "%-12s %10s %10s %10s %8s %16s" % ("run", "top mW", "tiles mW", "total mW",
                                               "of full", "worst tile leak mW")]
    for run in runs:
        entry = levels[run]
        total = entry["top"] + entry["tile"]
        lines.append("%-12s %10.3f %10.3f %10.3f %7.1f%% %16.4f" % (
            run, entry["top"], entry["tile"], total, 100 * total / full, entry["tile_leak"]))
    srams = [row for row in rows if row["level"] == "sram"]
    lines.append("")
    lines.append("SRAMs beside, at full load (estimate): %s, %.1f mW in all" % (
        ", ".join("%s %.1f" % (row["instance"], row["total_mw"]) for row in srams) or "none",
        sum(row["total_mw"] for row in srams)))
    lines.append("")

    failed = False
    for run, limit in (("idle", IDLE_LIMIT), ("two_tiles", TWO_TILES_LIMIT)):
        if run not in levels:
            continue
        ratio = (levels[run]["top"] + levels[run]["tile"]) / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append("%s %s at %.1f%% of full load, limit %.0f%%" % (verdict, run, 100 * ratio, 100 * limit))
    if "random_data" in levels:
        ratio = (levels["random_data"]["top"] + levels["random_data"]["tile"]) / full
        if ratio > IR_MARGIN:
            lines.append("NOTE random_data draws %.2f times full load, more than the %.2f that "
                         "the IR-drop margin covers" % (ratio, IR_MARGIN))
        else:
            lines.append("NOTE random_data draws %.2f times full load, within the IR-drop margin of %.2f"
                         % (ratio, IR_MARGIN))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        with open(out, "w") as stream:
            stream.write(text)
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", help="folder of <run>_top.json and <run>_tile_<n>.json")
    parser.add_argument("--table", help="judge a table written earlier instead")
    parser.add_argument("--runs", nargs="+", default=["workload", "random_data", "idle", "two_tiles"])
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--top-def")
    parser.add_argument("--sram-mw", nargs="*", default=[], metavar="MASTER=MW")
    parser.add_argument("--table-out")
    parser.add_argument("--report")
    args = parser.parse_args()
    if "workload" not in args.runs:
        sys.exit("FAIL full load (workload) is not among the runs")
    if args.table:
        rows = read_table(args.table)
    elif args.reports and args.top_def and args.table_out:
        rows = collect(args)
    else:
        sys.exit("FAIL give --table, or --reports with --top-def and --table-out")
    sys.exit(0 if judge(rows, args.runs, args.report) else 1)


if __name__ == "__main__":
    try:
        main()
    except (def_reader.ParseError, OSError) as error:
        sys.exit("FAIL %s" % error)
