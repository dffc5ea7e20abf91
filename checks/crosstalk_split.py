#!/usr/bin/env python3
"""Where the crosstalk bound loses its slack: the worst paths of each class
that misses the bound, timed under both readings, with the loss split into
a clock part and a data part and named by net."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time

import flat_session
import spef_flatten
from crosstalk import spef_shares
from flat_session import CheckError

CORNERS = {"slow": "SS", "fast": "FF"}
JUDGED = {"slow": "setup", "fast": "hold"}
SESSION_LIMIT_S = 3600


def missing_classes(report, levels, modes):
    """Classes whose worst slack under the bound is negative at the judged
    corner, from the path class table of a crosstalk report."""
    found = {}
    for line in open(report):
        match = re.match(r"^(tile|top|flat)\s+(\w+)\s+(SS|FF)\s+(setup|hold)\s+(\w+)\s+(-?[0-9.]+|none)\s+"
                         r"(-?[0-9.]+)\s", line)
        if not match:
            continue
        level, mode, tag, check, cls, before, bound = match.groups()
        if level not in levels or mode not in modes or float(bound) >= 0:
            continue
        corner = "slow" if tag == "SS" else "fast"
        found.setdefault((level, mode, corner), []).append((cls, check))
    return found


def def_layers(path, wanted):
    """Wire length per routing layer of the wanted nets, from a DEF's NETS
    section, in DEF units."""
    lengths = {}
    net = None
    inside = False
    layer = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                net = name if name in wanted else None
                if net:
                    lengths.setdefault(net, {})
                continue
            if not net:
                continue
            for statement in re.split(r"(?=\b(?:ROUTED|NEW|FIXED|COVER)\b)", line):
                match = re.match(r"^(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(.*)$", statement.strip())
                if not match:
                    continue
                layer = match.group(1)
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2))
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    if x is not None:
                        lengths[net][layer] = lengths[net].get(layer, 0.0) + abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
    return lengths


def layer_text(lengths):
    """Layers that carry a tenth or more of a net's wire, longest first."""
    total = sum(lengths.values())
    if not total:
        return "-"
    kept = sorted(((length, layer) for layer, length in lengths.items() if length >= 0.1 * total), reverse=True)
    return " ".join("%s:%.0f%%" % (layer, 100 * length / total) for length, layer in kept)


PIN_LINE = re.compile(r"^(?:\s*(-?[0-9.]+))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
PIN_NAME = re.compile(r"^[^ ]+$")
VALUE_LINE = re.compile(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.+?)\s*$")


def parse_path(lines, start, end):
    """Clock arrivals, credit, slack and stages of one full_clock_expanded
    report. A stage is a net with the delay of its driver into it and of
    the wire to the next pin."""
    launch_lines, capture_lines = [], []
    section = launch_lines
    facts = {"crpr": 0.0}
    for line in lines:
        if "data arrival time" in line and section is launch_lines:
            facts["arrival"] = float(line.split()[0])
            section = capture_lines
            continue
        match = re.match(r"^\s+(-?[0-9.]+)\s+slack", line)
        if match:
            facts["slack"] = float(match.group(1))
            continue
        section.append(line)
    if "arrival" not in facts or "slack" not in facts:
        raise ValueError("no arrival or slack")

    def walk(section_lines):
        pins = []
        stages = []
        open_stage = None
        for line in section_lines:
            match = PIN_LINE.match(line)
            if match:
                pins.append((match.group(6), float(match.group(3)), float(match.group(4))))
                if open_stage is not None:
                    open_stage["delay"] += float(match.group(3))
                    open_stage = None
                continue
            match = NET_LINE.match(line)
            if match and pins:
                open_stage = {"net": match.group(1), "delay": pins[-1][1], "driver": pins[-1][0]}
                stages.append(open_stage)
                continue
            match = VALUE_LINE.match(line)
            if match:
                pins.append((match.group(3), float(match.group(1)), float(match.group(2))))
                if match.group(3) == "clock reconvergence pessimism":
                    facts["crpr"] = float(match.group(1))
        return pins, stages

    launch_pins, launch_stages = walk(launch_lines)
    capture_pins, capture_stages = walk(capture_lines)
    names = [pin[0] for pin in launch_pins]
    if start not in names:
        raise ValueError("start %s not in the report" % start)
    first = names.index(start)
    # the launch clock arrives at the last pin before the data starts; an
    # input's external delay counts with the data
    clock_index = first - 1
    while clock_index >= 0 and launch_pins[clock_index][0] in ("input external delay",):
        clock_index -= 1
    facts["launch"] = launch_pins[clock_index][2] if clock_index >= 0 else 0.0
    capture_times = [pin for pin in capture_pins if PIN_NAME.match(pin[0])]
    facts["capture"] = capture_times[-1][2] if capture_times else 0.0
    facts["data"] = facts["arrival"] - facts["launch"]
    data_stages, clock_stages = [], []
    for stage in launch_stages:
        index = names.index(stage["driver"]) if stage["driver"] in names else -1
        (data_stages if index >= first else clock_stages).append(stage)
    facts["launch_stages"] = [(s["net"], s["delay"]) for s in clock_stages]
    facts["data_stages"] = [(s["net"], s["delay"]) for s in data_stages]
    facts["capture_stages"] = [(s["net"], s["delay"]) for s in capture_stages]
    return facts



def parse_sessions(text):
    """Paths of one session's log by (class, check, index)."""
    paths = {}
    current = None
    lines = []
    for line in text.splitlines():
        match = re.match(r"^splitpath (\S+) (setup|hold) (\d+) (\S+) (\S+)$", line)
        if match:
            current = (match.group(1), match.group(2), int(match.group(3)), match.group(4), match.group(5))
            lines = []
            continue
        if line == "endsplit" and current:
            paths[current[:3]] = (current[3], current[4], lines)
            current = None
            continue
        if current:
            lines.append(line)
    return paths


def run_pair(timer, script, pair, environment, work):
    """The bound's session and the sign-off session of one level, mode and
    corner, side by side: the second waits for the first one's paths."""
    results = {}

    def one(name, extra):
        env = dict(os.environ, **environment, **extra)
        log = os.path.join(work, name + ".log")
        started = time.time()
        try:
            with open(log, "w") as stream:
                code = subprocess.run(shlex.split(timer) + [script], env=env, stdout=stream,
                                      stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        results[name] = (code, open(log).read(), time.time() - started)

    threads = [threading.Thread(target=one, args=item) for item in pair]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    return results


def stage_rows(signoff_stages, bound_stages, where, loose=False):
    """Stages of both readings side by side. An input's budget counts from
    the clock of a reference register near the mean arrival, which each
    reading picks for itself, so an input path's launch clock nets may
    differ (loose); a net of one reading alone has None for the other."""
    if [net for net, _ in signoff_stages] == [net for net, _ in bound_stages]:
        return [(net, a, b) for (net, a), (_, b) in zip(signoff_stages, bound_stages)]
    if not loose:
        raise ValueError("%s nets differ between the readings" % where)
    signoff = dict(signoff_stages)
    bound = dict(bound_stages)
    order = [net for net, _ in signoff_stages] + [net for net, _ in bound_stages if net not in signoff]
    return [(net, signoff.get(net), bound.get(net)) for net in order]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, in pairs")
    parser.add_argument("--top", default="minotaur_dg")
    parser.add_argument("--tile", default="minotaur_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's SS.spef and FF.spef")
    parser.add_argument("--tile-parasitics", required=True, help="folder of the tile's SS.spef and FF.spef")
    parser.add_argument("--flat-parasitics", help="folder of flat_SS.spef and flat_FF.spef; "
                        "made from the two levels' when not given")
    parser.add_argument("--tile-lib", required=True, help="the tile's timing view, CORNER for SS or FF")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--crosstalk-report", required=True, help="the crosstalk check's report, for the misses")
    parser.add_argument("--levels", nargs="+", default=["tile", "top", "flat"])
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--vt", default="RVT LVT SLVT")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram_256x64")
    parser.add_argument("--late-factor", default="2")
    parser.add_argument("--early-factor", default="0")
    parser.add_argument("--sdc-pattern", default="constraints/%s.%s.sdc")
    parser.add_argument("--from-logs", help="read the sessions' logs in this folder instead of running the timer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Crosstalk bound split: late arrivals take coupling x%s, early x%s; sign-off reads x1"
             % (args.late_factor, args.early_factor)]
    failures = []
    results = {}
    sessions = []
    try:
        os.makedirs(args.work, exist_ok=True)
        report = flat_session.need_file(args.crosstalk_report)
        misses = missing_classes(report, args.levels, args.modes)
        if not misses:
            raise CheckError("no class misses the bound in %s" % report)
        spefs = {}
        for level_name, folder in (("top", args.top_parasitics), ("tile", args.tile_parasitics)):
            for corner, tag in CORNERS.items():
                spefs[(level_name, corner)] = flat_session.need_file(os.path.join(folder, tag + ".spef"))
        top_def = flat_session.need_file(args.top_def)
        tile_def = flat_session.need_file(args.tile_def)
        if "flat" in args.levels:
            for corner, tag in CORNERS.items():
                if args.flat_parasitics:
                    spefs[("flat", corner)] = flat_session.need_file(
                        os.path.join(args.flat_parasitics, "flat_%s.spef" % tag))
                    continue
                instances = sorted(set(re.findall(r"^\s*%s\s+(\S+)" % re.escape(args.tile),
                                                  open(args.top_netlist).read(), re.M)))
                out = os.path.join(args.work, "flat_%s.spef" % tag)
                try:
                    spef_flatten.flatten(spefs[("top", corner)], spefs[("tile", corner)], instances, out)
                except ValueError as error:
                    raise CheckError("flat SPEF at %s: %s" % (tag, error))
                spefs[("flat", corner)] = out
        environment = {
            "XT_TOP": args.top, "XT_TILE": args.tile, "XT_TILE_COUNT": str(args.tiles),
            "XT_TOP_NETLIST": flat_session.need_file(args.top_netlist),
            "XT_TILE_NETLIST": flat_session.need_file(args.tile_netlist),
            "XT_VT": args.vt, "XT_MACROS": args.macros,
            "XT_LATE_FACTOR": args.late_factor, "XT_EARLY_FACTOR": args.early_factor,
            "XT_SPLIT_COUNT": str(args.count), "XT_SPLIT_WAIT": str(SESSION_LIMIT_S - 60),
        }
        lines.append("  misses read from %s" % report)
        lines.append("  top netlist  %s, %s" % (args.top_netlist, flat_session.layout_of(args.top_netlist)))
        lines.append("  tile netlist %s, %s" % (args.tile_netlist, flat_session.layout_of(args.tile_netlist)))
        lines.append("  top DEF %s, tile DEF %s" % (top_def, tile_def))
        for key in sorted(spefs):
            lines.append("  %s %s parasitics %s" % (key[0], CORNERS[key[1]], spefs[key]))

        pairs = []
        for (level, mode, corner), classes in sorted(misses.items()):
            design = args.tile if level == "tile" else args.top
            sdc = flat_session.need_file(args.sdc_pattern % (design, mode))
            tile_lib = flat_session.need_file(args.tile_lib.replace("CORNER", CORNERS[corner])) \
                if level == "top" else ""
            name = "%s_%s_%s" % (level, mode, corner)
            common = {"XT_LEVEL": level, "XT_MODE": mode, "XT_CORNER": corner, "XT_SDC": sdc,
                      "XT_TILE_LIB": tile_lib, "XT_TOP_SPEF": spefs.get(("top", corner), ""),
                      "XT_TILE_SPEF": spefs.get(("tile", corner), ""),
                      "XT_FLAT_SPEF": spefs.get(("flat", corner), ""),
                      "XT_SPLIT_CLASSES": " ".join("%s %s" % item for item in classes),
                      "XT_SPLIT_PATHS": os.path.join(args.work, name + "_paths.txt")}
            pairs.append((name, level, [
                (name + "_bound", dict(common, XT_READING="bound", XT_SPLIT_ROLE="pick")),
                (name + "_signoff", dict(common, XT_READING="signoff", XT_SPLIT_ROLE="time"))]))
            sessions += [name + "_bound", name + "_signoff"]
        # the flat pairs are the longest, so they start first
        pairs.sort(key=lambda item: (item[1] != "flat", item[0]))
        if args.from_logs:
            for name in sessions:
                log = flat_session.need_file(os.path.join(args.from_logs, name + ".log"))
                results[name] = (0, open(log).read(), 0.0)
        else:
            for name, _, _ in pairs:
                stale = os.path.join(args.work, name + "_paths.txt")
                if os.path.exists(stale):
                    os.remove(stale)
            # The flat pairs run one after another beside the others, so
            # that no more than two flat sessions hold their memory at once.
            flat_pairs = [item for item in pairs if item[1] == "flat"]
            other_pairs = [item for item in pairs if item[1] != "flat"]

            def run(items):
                for name, level, pair in items:
                    results.update(run_pair(args.timer, "checks/crosstalk_split.tcl", pair, environment, args.work))

            other_slots = max(1, args.jobs // 2 - (1 if flat_pairs else 0))
            threads = [threading.Thread(target=run, args=(flat_pairs,))]
            threads += [threading.Thread(target=run, args=(other_pairs[slot::other_slots],))
                        for slot in range(other_slots)]
            for thread in threads:
                thread.start()
            for thread in threads:
                thread.join()
    except CheckError as error:
        failures.append(str(error))

    parsed = {}
    for name in sessions:
        if name not in results:
            continue
        failure = flat_session.session_failure(name, results[name])
        if failure:
            failures.append(failure)
            continue
        parsed[name] = parse_sessions(results[name][1])

    # Paths of both readings, matched by class, check and rank
    records = []
    for name in sorted({session.rsplit("_", 1)[0] for session in sessions}):
        bound = parsed.get(name + "_bound")
        signoff = parsed.get(name + "_signoff")
        if bound is None or signoff is None:
            continue
        level, mode, corner = name.split("_")
        if not bound:
            failures.append("%s: the bound's session timed no path" % name)
        for key in sorted(bound):
            if key not in signoff:
                failures.append("%s: %s %s path %d not timed under sign-off's reading" % ((name,) + key))
                continue
            start, end, bound_lines = bound[key]
            start_s, end_s, signoff_lines = signoff[key]
            if (start, end) != (start_s, end_s):
                failures.append("%s: %s %s path %d has other ends under sign-off's reading" % ((name,) + key))
                continue
            try:
                b = parse_path(bound_lines, start, end)
                s = parse_path(signoff_lines, start, end)
                rows = {part: stage_rows(s[part], b[part], "%s %s %s %d %s" % ((name,) + key + (part,)),
                                         loose=part == "launch_stages" and "/" not in start)
                        for part in ("launch_stages", "capture_stages", "data_stages")}
            except ValueError as error:
                failures.append("%s: %s %s path %d unreadable: %s" % ((name,) + key + (error,)))
                continue
            check = key[1]
            sign = 1 if check == "setup" else -1
            credit_s = sign * s["crpr"]
            credit_b = sign * b["crpr"]
            loss = s["slack"] - b["slack"]
            clock = sign * ((b["launch"] - s["launch"]) - (b["capture"] - s["capture"])) - (credit_b - credit_s)
            data = sign * (b["data"] - s["data"])
            records.append({
                "session": name, "level": level, "mode": mode, "corner": corner, "class": key[0],
                "check": check, "rank": key[2], "start": start, "end": end,
                "slack": (s["slack"], b["slack"]), "launch": (s["launch"], b["launch"]),
                "capture": (s["capture"], b["capture"]), "credit": (credit_s, credit_b),
                "data": (s["data"], b["data"]), "loss": loss, "clock_part": clock, "data_part": data,
                "rest": loss - clock - data, "stages": rows})

    # Coupling shares and layers of every net named
    wanted = {"top": set(), "tile": set()}
    for record in records:
        for part, rows in record["stages"].items():
            for net, _, _ in rows:
                if record["level"] == "tile":
                    wanted["tile"].add(net)
                elif record["level"] == "flat" and re.match(r"^u_tile_\d+/", net):
                    wanted["tile"].add(net.split("/", 1)[1])
                else:
                    wanted["top"].add(net)
    shares = {}
    layers = {}
    if records:
        shares = {level: spef_shares(spefs[(level, "slow")], wanted[level]) for level in ("top", "tile")}
        layers = {"top": def_layers(top_def, wanted["top"]), "tile": def_layers(tile_def, wanted["tile"])}

    def net_facts(level, net):
        where = "top"
        if level == "tile":
            where = "tile"
        elif level == "flat" and re.match(r"^u_tile_\d+/", net):
            where, net = "tile", net.split("/", 1)[1]
        share = shares[where].get(net)
        return (share[0] if share else None, share[1] * 1000 if share else None,
                layer_text(layers[where].get(net, {})))

    # Tables
    lines += ["", "Worst paths by class under the bound (ps): slack sign-off -> bound, loss, clock part, data part,",
              "rest (setup or hold time); a loss is positive for setup and hold alike", ""]
    by_class = {}
    for record in records:
        by_class.setdefault((record["session"], record["class"], record["check"]), []).append(record)
    summary = []
    for (session, cls, check), items in sorted(by_class.items()):
        items.sort(key=lambda record: record["rank"])
        lines.append("%s %s %s" % (session, cls, check))
        for record in items:
            lines.append("  %2d %8.2f -> %8.2f  loss %7.2f  clock %7.2f  data %7.2f  rest %6.2f  %s -> %s" % (
                record["rank"], record["slack"][0], record["slack"][1], record["loss"], record["clock_part"],
                record["data_part"], record["rest"], record["start"], record["end"]))
        count = len(items)
        mean = lambda field: sum(record[field] for record in items) / count
        summary.append((session, cls, check, count, items[0]["loss"], items[0]["clock_part"], items[0]["data_part"],
                        mean("loss"), mean("clock_part"), mean("data_part"),
                        min(record["clock_part"] / record["loss"] for record in items if record["loss"] > 0)
                        if any(record["loss"] > 0 for record in items) else 0.0,
                        max(record["clock_part"] / record["loss"] for record in items if record["loss"] > 0)
                        if any(record["loss"] > 0 for record in items) else 0.0))
    lines += ["", "Class summary (ps): worst path's loss, clock and data part; mean over the paths; clock share range",
              ""]
    lines.append("%-18s %-22s %-5s %5s %8s %8s %8s %8s %8s %8s %12s" % (
        "session", "class", "check", "paths", "loss", "clock", "data", "mean", "clock", "data", "clock share"))
    for item in summary:
        lines.append("%-18s %-22s %-5s %5d %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %5.0f-%3.0f%%" % (
            item[:4] + item[4:10] + (100 * item[10], 100 * item[11])))

    lines += ["", "Worst path of each class, stage by stage (ps): delay of the net's driver into it and of its wire,",
              "sign-off's reading, the bound, change; coupling share of the net's wire capacitance and its total",
              "(sign-off's SS extraction); routing layers from the DEF", ""]
    for (session, cls, check), items in sorted(by_class.items()):
        record = items[0]
        level = record["level"]
        lines.append("%s %s %s: %s -> %s" % (session, cls, check, record["start"], record["end"]))
        lines.append("  slack %.2f -> %.2f; launch clock %.2f -> %.2f, capture clock %.2f -> %.2f, credit %.2f -> %.2f,"
                     " data %.2f -> %.2f" % (record["slack"] + record["launch"] + record["capture"]
                                             + record["credit"] + record["data"]))
        lines.append("  loss %.2f = clock %.2f + data %.2f + rest %.2f" % (
            record["loss"], record["clock_part"], record["data_part"], record["rest"]))
        capture_nets = {net for net, _, _ in record["stages"]["capture_stages"]}
        launch_nets = {net for net, _, _ in record["stages"]["launch_stages"]}
        for part, title in (("launch_stages", "launch clock"), ("capture_stages", "capture clock"),
                            ("data_stages", "data")):
            lines.append("  %s" % title)
            for net, a, b in record["stages"][part]:
                share, total, routed = net_facts(level, net)
                shared = part != "data_stages" and net in launch_nets and net in capture_nets
                number = lambda value: "%9.2f" % value if value is not None else "%9s" % "-"
                lines.append("    %s %s %8s  %6s %8s  %-18s %s%s" % (
                    number(a), number(b), "%.2f" % (b - a) if a is not None and b is not None else "-", "%.1f%%" % (100 * share) if share is not None else "-",
                    "%.2f" % total if total is not None else "-", routed, net, "  (shared)" if shared else ""))
        lines.append("")

    with open(os.path.join(args.work, "split.json"), "w") as stream:
        json.dump(records, stream, indent=1)

    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS %d paths of %d classes timed under both readings" % (len(records), len(by_class)))
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as stream:
        stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
