#!/usr/bin/env python3
"""Static IR drop of the tile, the top and the two together, from their sign-off runs, at a load above full load."""
import argparse
import csv
import hashlib
import json
import os
import re
import sys

from ir_pictures import PictureError, check_finished, check_layout, read_voltages

RAILS = ("VDD", "VSS")
LAYOUT_SUFFIXES = (".def", ".gds", ".lef")


class Run:
    """One level's sign-off run: its report, and per rail the voltage map and the analysis log."""

    def __init__(self, level, folder, def_path):
        self.level = level
        self.folder = folder
        self.def_path = def_path
        self.report_path = os.path.join(folder, "report.json")
        self.voltage_paths = {rail: os.path.join(folder, "ir", "%s.voltage.csv" % rail) for rail in RAILS}
        self.log_paths = {rail: os.path.join(folder, "ir", "%s.log" % rail) for rail in RAILS}

    def files(self):
        return [self.report_path, self.def_path] + list(self.voltage_paths.values()) + list(self.log_paths.values())


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_log(path):
    """Supply, worst drop and power of one rail as the grid analysis printed them."""
    fields = {}
    for line in open(path):
        match = re.match(r"^(Supply voltage|Worstcase IR drop|Total power)\s*:\s*(\S+)\s+[VW]$", line.strip())
        if match:
            try:
                fields[match.group(1)] = float(match.group(2))
            except ValueError:
                raise PictureError("%s: unparsed line: %s" % (path, line.strip()))
    for name in ("Supply voltage", "Worstcase IR drop", "Total power"):
        if name not in fields:
            raise PictureError("%s has no '%s' line" % (path, name))
    return fields


def read_items(report_path):
    """The sign-off's own drop items, by rail."""
    report = json.load(open(report_path))
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get("drop/%s" % rail)
        if item is None:
            raise PictureError("%s has no ir item drop/%s" % (report_path, rail))
        match = re.search(r"([0-9.]+(?:e[-+]?\d+)?) mV at (\S+)", item.get("text", ""))
        if not match:
            raise PictureError("%s: unparsed ir item drop/%s: %s" % (report_path, rail, item.get("text")))
        found[rail] = (float(match.group(1)), item.get("status"), item.get("text"))
    return report, found


def block_instances(def_path, master):
    """Names of the instances of one master in the DEF's COMPONENTS section."""
    names = []
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return names
            words = line.split()
            if words[:1] == ["-"] and len(words) > 2 and words[2] == master:
                names.append(words[1].replace("\\", ""))
    raise PictureError("%s has no COMPONENTS section" % def_path)


def agrees(first, second):
    """Two figures of the same drop, one of them printed to three digits."""
    return abs(first - second) <= 0.006 * max(abs(first), abs(second)) + 1e-6


def rail_drops(points, rail, supply):
    return [((supply - volts) if rail == "VDD" else volts, name.replace("\\", ""), x, y)
            for name, x, y, volts in points]


def read_run(run, supply, skip_def_check):
    for path in run.files():
        if not os.path.isfile(path):
            raise PictureError("missing file %s" % path)
    for rail in RAILS:
        check_finished(run.report_path, run.voltage_paths[rail])
    if not skip_def_check:
        check_layout(run.report_path, run.def_path)
    report, items = read_items(run.report_path)

    rails = {}
    for rail in RAILS:
        log = read_log(run.log_paths[rail])
        expected = supply if rail == "VDD" else 0.0
        if abs(log["Supply voltage"] - expected) > 1e-3:
            raise PictureError("%s: supply %.3f V, not %.3f V" % (run.log_paths[rail], log["Supply voltage"], expected))
        drops = rail_drops(read_voltages(run.voltage_paths[rail], rail), rail, supply)
        worst = max(drops, key=lambda point: point[0])
        if not agrees(worst[0], log["Worstcase IR drop"]):
            raise PictureError("%s: worst drop %.3f mV, but its log reads %.3f mV" % (
                run.voltage_paths[rail], 1000 * worst[0], 1000 * log["Worstcase IR drop"]))
        if not agrees(1000 * worst[0], items[rail][0]):
            raise PictureError("%s: worst drop %.3f mV, but %s reads %s" % (
                run.voltage_paths[rail], 1000 * worst[0], run.report_path, items[rail][2]))
        rails[rail] = {"drops": drops, "worst": worst, "power_w": log["Total power"], "item": items[rail]}
    power = report.get("checks", {}).get("power", {}).get("items", [])
    total = [item.get("text") for item in power if item.get("name") == "total"]
    span = report.get("figures", {}).get("workload_ns")
    load = "%s%s" % (total[0] if total else "no power item",
                     "" if span is None else ", over %g ns" % span)
    return {"report": report, "rails": rails, "load": load}


def shared_layout(tile, top):
    """Layout files that both runs list must be the same files, so that the top's map is of the signed-off tile."""
    tile_inputs = tile["report"].get("inputs", {})
    top_inputs = top["report"].get("inputs", {})
    shared = [name for name in tile_inputs if name in top_inputs and name.endswith(LAYOUT_SUFFIXES)]
    if not shared:
        raise PictureError("the top's run lists none of the layout files that the tile's run read")
    for name in shared:
        if tile_inputs[name] != top_inputs[name]:
            raise PictureError("the top's run read another %s than the tile's run" % name)
    return shared


def worst_at(drops, names, voltages):
    """Worst drop among the named instances, each of which the map must hold."""
    wanted = set(names)
    found = {name: (drop, name, x, y) for drop, name, x, y in drops if name in wanted}
    missing = [name for name in names if name not in found]
    if missing:
        raise PictureError("%s has no voltage at %s" % (voltages, ", ".join(missing)))
    return max(found.values(), key=lambda point: point[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-run", required=True, help="sign-off run folder of the tile")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF, which the run must have read")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, which the run must have read")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts")
    parser.add_argument("--load", type=float, required=True, help="load against the runs' full load")
    parser.add_argument("--limit-pct", type=float, required=True, help="both levels together at full load")
    parser.add_argument("--tile-share-pct", type=float, required=True, help="the tile's share at full load")
    parser.add_argument("--top-share-pct", type=float, required=True, help="the top's share at full load")
    parser.add_argument("--skip-def-check", action="store_true",
                        help="read runs of other layouts, for trials of the arithmetic only; the verdict fails")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    for path in (args.report, args.table):
        if os.path.exists(path):
            os.remove(path)

    # runs and the tiles in the top
    tile_run = Run("tile", args.tile_run, args.tile_def)
    top_run = Run("top", args.top_run, args.top_def)
    errors = []
    runs = {}
    for run in (tile_run, top_run):
        try:
            runs[run.level] = read_run(run, args.supply, args.skip_def_check)
        except (PictureError, OSError, ValueError) as error:
            errors.append(str(error))
    if not errors:
        tile, top = runs["tile"], runs["top"]
        try:
            shared = shared_layout(tile, top)
            tile_master = tile["report"].get("top")
            if not tile_master:
                raise PictureError("%s names no top design" % tile_run.report_path)
            tiles = block_instances(args.top_def, tile_master)
            if not tiles:
                raise PictureError("%s places no %s" % (args.top_def, tile_master))
            worst_tiles = {rail: worst_at(top["rails"][rail]["drops"], tiles, top_run.voltage_paths[rail])
                           for rail in RAILS}
        except (PictureError, OSError, ValueError) as error:
            errors.append(str(error))
    if errors:
        lines = ["FAIL %s" % error for error in errors]
        print("\n".join(lines))
        with open(args.report, "w") as stream:
            stream.write("Static IR drop at %g x full load\n\n%s\n" % (args.load, "\n".join(lines)))
        return 2

    # drops at the higher load
    limits = {"tile": args.tile_share_pct * args.load, "top": args.top_share_pct * args.load,
              "tile plus top": args.limit_pct * args.load}
    rows = []
    verdicts = []
    for rail in RAILS:
        tile_worst = tile["rails"][rail]["worst"]
        top_worst = top["rails"][rail]["worst"]
        worst_tile = worst_tiles[rail]
        levels = [
            ("tile", tile_worst[0], "%s (%.2f, %.2f)" % tile_worst[1:]),
            ("top", top_worst[0], "%s (%.2f, %.2f)" % top_worst[1:]),
            ("top at tile", worst_tile[0], "%s (%.2f, %.2f)" % worst_tile[1:]),
            ("stacked at tile", tile_worst[0] + worst_tile[0], "the tile's worst cell in %s" % worst_tile[1]),
            ("tile plus top", tile_worst[0] + top_worst[0], "sum of the two worst drops"),
        ]
        for level, drop, where in levels:
            scaled_mv = 1000 * args.load * drop
            share = 100 * args.load * drop / args.supply
            limit = limits.get(level)
            status = "" if limit is None else ("PASS" if share <= limit else "FAIL")
            rows.append((rail, level, 1000 * drop, scaled_mv, share, limit, status, where))
            if status:
                verdicts.append("%s %s %s %.2f%% (%.2f mV), limit %.2f%%, %s" % (
                    status, rail, level, share, scaled_mv, limit, where))

    failed = any(line.startswith("FAIL") for line in verdicts)
    if args.skip_def_check:
        verdicts.append("FAIL layouts not checked against the final DEFs (--skip-def-check)")
        failed = True

    # table and report
    with open(args.table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rail", "level", "full_load_mv", "scaled_mv", "scaled_pct", "limit_pct", "status", "at"])
        for rail, level, full_mv, scaled_mv, share, limit, status, where in rows:
            writer.writerow([rail, level, "%.3f" % full_mv, "%.3f" % scaled_mv, "%.3f" % share,
                             "" if limit is None else "%.2f" % limit, status, where])

    lines = ["Static IR drop at %g x full load" % args.load, ""]
    for run, data in ((tile_run, tile), (top_run, top)):
        power = sorted(set("%.3g mW" % (1000 * data["rails"][rail]["power_w"]) for rail in RAILS))
        if args.skip_def_check:
            lines.append("%s run %s was not checked against %s (--skip-def-check)." % (
                run.level.capitalize(), run.folder, run.def_path))
        else:
            lines.append("%s run %s read %s (sha256 %s)." % (
                run.level.capitalize(), run.folder, run.def_path, file_digest(run.def_path)[:16]))
        lines.append("Its power is %s, and its grid analysis took %s." % (data["load"], " and ".join(power)))
    lines.append("Both runs read the same %s." % ", ".join(shared))
    lines.extend([
        "",
        "Each grid analysis takes its run's power as full load, which the locked limits set to the",
        "full-load window of the workload run. Static drop is linear in the load current at a fixed grid",
        "resistance, so every drop is multiplied by %g. The drops of the two levels add." % args.load,
        "The verdict on both together takes the sum of the tile's worst drop and the top's worst drop",
        "anywhere, which is conservative. The tile's worst drop on top of the top's worst drop at a tile",
        "instance (stacked at tile) is listed beside it and not judged.",
        "",
        "Limits in %% of %.2f V: tile %.2f%% (%g%% x %g), top %.2f%% (%g%% x %g), tile plus top %.2f%% (%g%% x %g)." % (
            args.supply, limits["tile"], args.tile_share_pct, args.load, limits["top"], args.top_share_pct,
            args.load, limits["tile plus top"], args.limit_pct, args.load),
        "",
        "%-4s  %-16s  %9s  %9s  %7s  %6s  %-4s  %s" % ("Rail", "Level", "mV, full", "mV, x%g" % args.load,
                                                   "Share", "Limit", "", "At"),
    ])
    for rail, level, full_mv, scaled_mv, share, limit, status, where in rows:
        lines.append("%-4s  %-16s  %9.3f  %9.3f  %6.2f%%  %6s  %-4s  %s" % (
            rail, level, full_mv, scaled_mv, share, "" if limit is None else "%.2f%%" % limit, status, where))
    lines.extend(["", "The sign-off's own items at full load:"])
    for rail in RAILS:
        for run, data in ((tile_run, tile), (top_run, top)):
            _, status, text = data["rails"][rail]["item"]
            lines.append("  %s drop/%s %s, %s" % (run.level, rail, status, text))
    lines.append("")
    lines.extend(verdicts)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for line in verdicts:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
