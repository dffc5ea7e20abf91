#!/usr/bin/env python3
"""Crosstalk bound of the tile alone, the top alone and flat, in every mode.

Each level, mode and corner is read twice from the sign-off's own
extraction: once as sign-off reads it (coupling grounded once) and once as
the bound (late arrivals take every coupling capacitance twice, early
arrivals none of it; checks/crosstalk.tcl). The bound must keep setup at SS
and hold at FF at 0 ps or more, and break no slew or capacitance limit at
SS. Per path class the report gives both readings, the loss between them,
and the nets of the bound's worst path with their coupling shares."""
import argparse
import fnmatch
import glob
import math
import os
import re
import sys

import flat_session
import liberty_drive
import spef_flatten
from flat_session import CheckError

LEVEL_MODES = {"tile": ("func", "shift"), "top": ("func", "shift", "mbist"), "flat": ("func", "shift", "mbist")}
CORNERS = {"slow": "SS", "fast": "FF"}
READINGS = ("signoff", "bound")
# what the bound is judged on at each corner
JUDGED = {"slow": "setup", "fast": "hold"}


def spef_shares(path, wanted, neighbours=None):
    """Coupling share of each wanted net of a SPEF: the sum of its coupling
    capacitances over its total wire capacitance, both as the file gives
    them (the total counts each coupling once). Where a dict is given for
    neighbours, it takes each wanted net's coupling in pF by neighbour."""
    names = {}
    shares = {}
    wanted = set(wanted)
    if not wanted:
        return shares
    with open(path) as stream:
        section = None
        net = None
        total = 0.0
        coupled = 0.0
        resistance = 0.0
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip() and not line.startswith("*PORTS") \
                        and not line.startswith("*D_NET"):
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                total = float(words[2])
                coupled = 0.0
                resistance = 0.0
                section = "net"
            elif section == "net" and line.startswith("*CAP"):
                section = "cap"
            elif section == "cap" and line.startswith("*RES"):
                section = "res"
            elif section in ("cap", "res") and line.startswith("*"):
                section = "net"
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    coupled += float(words[3])
                    if neighbours is not None and net in wanted:
                        first, second = (names.get(node.split(":")[0], node.split(":")[0])
                                         for node in words[1:3])
                        other = second if first == net else first
                        found = neighbours.setdefault(net, {})
                        found[other] = found.get(other, 0.0) + float(words[3])
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
            if line.startswith("*END") and net is not None:
                if net in wanted and total > 0:
                    shares[net] = (coupled / total, total, coupled, resistance)
                net = None
                section = None
    return shares


def drive_resistance(lib_dir, cell, corner_tag):
    """Holding resistance of a cell's output in kOhm: the largest slope of
    its delay tables against load between the two largest loads, at the
    input slew nearest 20 ps (ps per fF), over ln 2, since a step through R
    into C reaches half its swing after 0.69 RC."""
    import glob
    import gzip
    for path in sorted(glob.glob(os.path.join(lib_dir, "*_%s_*.lib*" % corner_tag))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        start = text.find("cell (%s)" % cell)
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        slopes = []
        for table in re.finditer(r"cell_(?:rise|fall) \(\w+\) \{(.*?)\}", body, re.S):
            block = table.group(1)
            index_1 = [float(v) for v in re.search(r'index_1 \("([^"]*)"\)', block).group(1).split(",")]
            index_2 = [float(v) for v in re.search(r'index_2 \("([^"]*)"\)', block).group(1).split(",")]
            rows = re.search(r'values \((.*?)\);', block, re.S).group(1)
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
            row = rows[min(range(len(index_1)), key=lambda i: abs(index_1[i] - 20.0))]
            slopes.append((row[-1] - row[-2]) / (index_2[-1] - index_2[-2]))
        if slopes:
            return max(slopes) / math.log(2)
    return None


def parse_session(text):
    """Summary, classes and worst paths of one session's log."""
    found = flat_session.summary(text)
    classes = {}
    paths = {}
    clock_nets = []
    data_nets = []
    data_count = None
    credited = []
    current = None
    lines = []
    for line in text.splitlines():
        if line.startswith("dq_hold ") or line.startswith("launched "):
            credited.append(line)
            continue
        if line.startswith("credited_inputs "):
            credited.append(line)
            continue
        if line.startswith("clocknet "):
            words = line.split()
            clock_nets.append((words[1], words[2], words[3], float(words[4])))
            continue
        if line.startswith("datanet "):
            words = line.split()
            data_nets.append((words[1].split(","), words[2], words[3], words[4], float(words[5])))
            continue
        if line.startswith("datanets "):
            words = line.split()
            data_count = (int(words[1]), int(words[3]), words[4:])
            continue
        match = re.match(r"^class (\S+) (setup|hold) (-?[0-9.]+) (\S+) (\S+)$", line)
        if match:
            classes[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4), match.group(5))
            continue
        match = re.match(r"^path (\S+) (setup|hold)$", line)
        if match:
            current = (match.group(1), match.group(2))
            lines = []
            continue
        if line == "endpath" and current:
            paths[current] = lines
            current = None
            continue
        if current:
            lines.append(line)
    found = dict(found, clock_nets=clock_nets, data_nets=data_nets, data_count=data_count) \
        if found is not None else None
    return found, classes, paths, credited


def path_facts(lines):
    """Nets, clock arrivals and pessimism credit of a full path report."""
    nets = []
    launch = capture = crpr = None
    seen_data = False
    for line in lines:
        match = re.match(r"^\s+(?:-?[0-9.]+\s+)?(\S+) \(net\)$", line)
        if match:
            nets.append(match.group(1))
            continue
        match = re.match(r"^\s.*?(-?[0-9.]+)\s+[v^]\s+(\S+)/(CLK|clk) \(", line)
        if match:
            if not seen_data:
                launch = float(match.group(1))
            else:
                capture = float(match.group(1))
        if "data arrival time" in line:
            seen_data = True
        match = re.match(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism", line)
        if match:
            crpr = float(match.group(1))
    return nets, launch, capture, crpr


# Fastest edge of a neighbour, in ps: the smallest input slew of the
# library's tables above the unloaded edge of a strong buffer at FF
AGGRESSOR_EDGE_PS = 10.0
# The clock port's driver, as the constraints model it
PORT_DRIVER = "BUFx8_ASAP7_75t_R"


def clock_net_report(args, parsed, shares):
    lines = []
    failures = []
    lib_dir = os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM")
    resistances = {}
    for level in ("tile", "top"):
        name = "%s_func_slow_signoff" % level
        if level not in args.levels or name not in parsed:
            continue
        nets = parsed[name][0].get("clock_nets", [])
        if not nets:
            failures.append("%s: no clock net listed" % name)
            continue
        lines += ["", "Clock nets of the %s (sign-off's extraction at SS): coupling share of the wire capacitance, "
                  "and the estimated peak of a pulse coupled by neighbours against half the supply" % level,
                  "(peak: the least of the charge shared, Cc / (Cc + Cg + pins), and Cc x (driver + wire ohms) "
                  "/ %.0f ps)" % AGGRESSOR_EDGE_PS, "",
                  "%-22s %5s %8s %8s %8s  %s" % ("class", "nets", "mean", "worst", "peak", "worst peak on")]
        by_class = {}
        for cls, net, driver, pin_cap in nets:
            found = shares[level].get(net)
            if not found:
                failures.append("%s clock net %s has no parasitics in the SPEF" % (level, net))
                continue
            share, total, coupled, wire_ohms = found
            cell = PORT_DRIVER if driver == "port" else driver
            if cell not in resistances:
                resistances[cell] = drive_resistance(lib_dir, cell, "SS")
            if resistances[cell] is None:
                failures.append("no delay table of %s in %s" % (cell, lib_dir))
                continue
            coupled_ff = coupled * 1000.0
            ground_ff = (total - coupled) * 1000.0
            ohms = resistances[cell] * 1000.0 + wire_ohms
            shared = coupled_ff / (coupled_ff + ground_ff + pin_cap) if coupled_ff > 0 else 0.0
            ramp = ohms * coupled_ff * 1e-15 / (AGGRESSOR_EDGE_PS * 1e-12)
            peak = min(shared, ramp)
            by_class.setdefault(cls, []).append((share, peak, net, cell, coupled_ff, ground_ff + pin_cap, ohms))
        for cls in ("trunks_and_branches", "tree_above_leaves", "leaves"):
            items = by_class.get(cls)
            if not items:
                continue
            worst = max(items, key=lambda item: item[1])
            lines.append("%-22s %5d %7.1f%% %7.1f%% %7.1f%%  %s (%s, %.2f fF coupled, %.2f fF ground and pins, "
                         "%.0f ohms)" % (cls, len(items), 100 * sum(i[0] for i in items) / len(items),
                                         100 * max(i[0] for i in items), 100 * worst[1], worst[2], worst[3],
                                         worst[4], worst[5], worst[6]))
            if worst[1] >= 0.5:
                failures.append("%s clock net %s: coupled pulse estimated at %.0f%% of the supply, at or over "
                                "the switching threshold" % (level, worst[2], 100 * worst[1]))
    return lines, failures


# The data ports' driver, as the constraints model it
DATA_PORT_DRIVER = "BUFx4_ASAP7_75t_R"
DATA_CLASSES = {"tile": ("register_data", "register_enable", "set_reset"),
                "top": ("register_data", "register_enable", "set_reset", "sram_inputs", "tile_inputs")}
# nets over the threshold that the report lists in full, per level
LISTED_OVER = 25


def pulse_peak(coupled_ff, ground_ff, pin_ff, ohms):
    """Peak of a coupled pulse as a share of the supply: the charge share,
    and below it the ramp bound where a holding resistance is known."""
    if coupled_ff <= 0:
        return 0.0, 0.0, None
    shared = coupled_ff / (coupled_ff + ground_ff + pin_ff)
    if ohms is None:
        return shared, shared, None
    ramp = ohms * coupled_ff * 1e-15 / (AGGRESSOR_EDGE_PS * 1e-12)
    return min(shared, ramp), shared, ramp


def data_net_report(args, parsed, shares, neighbours):
    """Pulse estimate of every data net into a register, clock gate, SRAM
    or tile, by the class of its loads. Returns the report's lines, the
    failures, and the nets at or over half the supply as (level, net,
    message)."""
    lines = []
    failures = []
    over = []
    peaks = {}
    lib_dir = os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM")
    for level in ("tile", "top"):
        name = "%s_func_slow_signoff" % level
        if level not in args.levels or name not in parsed:
            continue
        found = parsed[name][0]
        nets = found.get("data_nets", [])
        count = found.get("data_count")
        if count is None or not nets:
            failures.append("%s: no data net listed" % name)
            continue
        if count[0] != len(nets):
            failures.append("%s: %d data nets listed of %d" % (name, len(nets), count[0]))
        if count[1]:
            failures.append("%s: %d register, SRAM or tile input pins on no net, first %s"
                            % (name, count[1], " ".join(count[2])))

        # Holding resistances, read once per driver pin. Tie cells have no
        # delay tables and the SRAM models' tables do not grow with load, so
        # their nets are taken at the charge share alone, which bounds the
        # ramp estimate from above.
        libraries = sorted(glob.glob(os.path.join(lib_dir, "*_SS_*.lib*")))
        libraries += [os.path.join(lib_dir, macro + ".lib") for macro in args.macros.split()]
        if level == "top":
            libraries.append(args.tile_lib.replace("CORNER", "SS"))
        drivers = set()
        for classes, net, cell, pin, pin_cap in nets:
            drivers.add((DATA_PORT_DRIVER, "Y") if cell == "port" else (cell, pin))
        try:
            resistances = liberty_drive.holding_resistances(
                [flat_session.need_file(path) for path in libraries],
                {driver for driver in drivers if not driver[0].startswith("TIE")})
        except (CheckError, ValueError, OSError) as error:
            failures.append("%s: Liberty tables unreadable: %s" % (level, error))
            continue
        charge_only = set()
        for driver in sorted(drivers):
            if driver[0].startswith("TIE") or (resistances.get(driver) == 0.0 and driver[0].startswith("fakeram")):
                charge_only.add(driver)
            elif resistances.get(driver) is None:
                failures.append("%s: no delay table of %s/%s in %s" % (level, driver[0], driver[1], lib_dir))

        by_class = {}
        missing = []
        for classes, net, cell, pin, pin_cap in nets:
            driver = (DATA_PORT_DRIVER, "Y") if cell == "port" else (cell, pin)
            wire = shares[level].get(net)
            if not wire:
                missing.append(net)
                continue
            if driver not in charge_only and resistances.get(driver) is None:
                continue
            share, total, coupled, wire_ohms = wire
            coupled_ff = coupled * 1000.0
            ground_ff = (total - coupled) * 1000.0
            ohms = None if driver in charge_only else resistances[driver] + wire_ohms
            peak, shared, ramp = pulse_peak(coupled_ff, ground_ff, pin_cap, ohms)
            item = (peak, net, "port %s" % pin if cell == "port" else "%s/%s" % (cell, pin),
                    coupled_ff, ground_ff, pin_cap, ohms, shared, ramp, classes, wire_ohms)
            for cls in classes:
                by_class.setdefault(cls, []).append(item)
        if missing:
            failures.append("%s: %d data nets have no parasitics in the SPEF, first %s"
                            % (level, len(missing), " ".join(missing[:5])))

        lines += ["", "Data nets of the %s (sign-off's extraction at SS) by the pins that they reach: the estimated "
                  "peak of a coupled pulse against half the supply, as for the clock nets" % level,
                  "(data ports driven by %s as the constraints model them; tie cells and SRAM outputs at the "
                  "charge share alone)" % DATA_PORT_DRIVER, "",
                  "%-16s %6s %7s %6s  %s" % ("class", "nets", "worst", "over", "worst peak on")]
        for cls in DATA_CLASSES[level]:
            items = by_class.get(cls, [])
            if not items:
                lines.append("%-16s %6d %7s %6s" % (cls, 0, "-", "-"))
                continue
            worst = max(items)
            lines.append("%-16s %6d %6.1f%% %6d  %s (%s, Cc %.2f fF, Cg %.2f fF, pins %.2f fF, %s)" % (
                cls, len(items), 100 * worst[0], sum(1 for item in items if item[0] >= 0.5), worst[1], worst[2],
                worst[3], worst[4], worst[5], "charge share" if worst[6] is None else "%.0f ohms" % worst[6]))
        for cls in sorted(set(by_class) - set(DATA_CLASSES[level])):
            failures.append("%s: data nets of unexpected class %s" % (level, cls))

        listed = {}
        for items in by_class.values():
            for item in items:
                if item[0] >= 0.5:
                    listed[item[1]] = item
        if listed:
            # The largest neighbour alone, against the same capacitance,
            # tells a net that one aggressor can upset from one that needs
            # all of its neighbours to switch together.
            alone = 0
            wire_only = 0
            for item in listed.values():
                if pulse_peak(item[3], item[4], item[5], item[10])[0] >= 0.5:
                    wire_only += 1
                coupling = neighbours[level].get(item[1], {})
                largest = max(coupling.values()) * 1000.0 if coupling else 0.0
                if largest / (item[3] + item[4] + item[5]) >= 0.5:
                    alone += 1
            lines += ["", "Data nets of the %s at or over half the supply, worst first, with the largest "
                      "neighbour. Of %d nets, %d reach half the supply from their largest neighbour alone, and %d "
                      "with no driver resistance" % (level, len(listed), alone, wire_only),
                      "", "%6s %6s %6s %6s %6s %6s %6s %6s  %s" % ("peak", "share", "ramp", "Cc fF", "Cg fF",
                                                                    "pins", "ohms", "wire",
                                                                    "net, driver, classes, neighbour Cc fF")]
            for item in sorted(listed.values(), reverse=True)[:LISTED_OVER]:
                coupling = neighbours[level].get(item[1], {})
                largest = max(coupling, key=coupling.get) if coupling else "none"
                lines.append("%5.1f%% %5.1f%% %6s %6.2f %6.2f %6.2f %6s %6.0f  %s  %s  %s  %s %.2f" % (
                    100 * item[0], 100 * item[7], "-" if item[8] is None else "%.0f%%" % (100 * item[8]),
                    item[3], item[4], item[5], "-" if item[6] is None else "%.0f" % item[6], item[10], item[1],
                    item[2], ",".join(item[9]), largest, 1000.0 * coupling.get(largest, 0.0)))
            if len(listed) > LISTED_OVER:
                lines.append("  and %d more" % (len(listed) - LISTED_OVER))
        for net, item in sorted(listed.items(), key=lambda pair: -pair[1][0]):
            peaks[(level, net)] = item[0]
            over.append((level, net, "%s data net %s (%s, driven by %s): coupled pulse estimated at %.0f%% of "
                         "the supply, at or over the switching threshold" % (level, net, ",".join(item[9]), item[2],
                                                                             100 * item[0])))
    return lines, failures, over, peaks


def pending_rows(path, prefix="crosstalk:"):
    """Rows of the pending list that name items of this check, as (key,
    reason): crosstalk:LEVEL:MODE_CORNER_CHECK for the bound and
    glitch:LEVEL:NET for a data net's pulse, either of which may hold *. The
    sign-off command takes rows whose first part names none of its
    configurations as the project's own."""
    rows = []
    if not path or not os.path.isfile(path):
        return rows
    for line in open(path):
        line = line.split("#", 1)[0].strip() if line.lstrip().startswith("#") else line.strip()
        if not line:
            continue
        words = line.split(None, 1)
        if words[0].startswith(prefix):
            rows.append((words[0], words[1] if len(words) > 1 else ""))
    return rows


# A row of the pending list holds its misses to the figures that it was
# listed with: '[held ITEM FIGURE, ...]' opens its reason. For a row of the
# bound, ITEM is MODE_CORNER_CHECK (a pattern, such as *_FF_hold) and
# FIGURE the worst slack in ps under the bound that the item may read, for
# setup and hold, or the number of broken limits, for slew and capacitance.
# For a glitch row, 'nets N' is the most nets over the threshold that it may
# hold. A listed miss may stand at its figure but never grow worse.
HELD = re.compile(r"^\[held ([^\]]*)\]")


def held_figures(reason):
    """The held figures of a pending row's reason as a list of (item,
    figure), None where it holds none; ValueError where unreadable."""
    found = HELD.match(reason)
    if not found:
        return None
    figures = []
    for part in found.group(1).split(","):
        words = part.split()
        if len(words) != 2:
            raise ValueError("'%s' is not ITEM FIGURE" % part.strip())
        figures.append((words[0], float(words[1])))
    if not figures:
        raise ValueError("no figure")
    return figures


def held_failures(rows, parsed, levels, over):
    """Failures of the held figures: a row that holds no figure, a figure
    that cannot be read or names nothing, and an item that reads worse than
    its row holds it to. rows are the pending rows of the bound and of the
    pulses; over the nets at or over the threshold as (level, net, message)."""
    failures = []
    for key, reason in rows:
        parts = key.split(":")
        level_part = parts[1] if len(parts) >= 3 else "*"
        try:
            figures = held_figures(reason)
        except ValueError as error:
            failures.append("pending row %s: held figures unreadable: %s" % (key, error))
            continue
        if key.startswith("glitch:"):
            read = [level for level in ("tile", "top") if fnmatch.fnmatchcase(level, level_part)
                    and "%s_func_slow_signoff" % level in parsed]
            if not read:
                continue
            if figures is None or [item for item, figure in figures] != ["nets"]:
                failures.append("pending row %s holds its nets to no figure ('[held nets N]')" % key)
                continue
            count = sum(1 for level, net, message in over
                        if fnmatch.fnmatchcase("glitch:%s:%s" % (level, net), key))
            if count > figures[0][1]:
                failures.append("pending row %s: %d data nets at or over the switching threshold, more than the "
                                "%d it holds" % (key, count, figures[0][1]))
            continue
        # a row of the bound: every item of each level that it names, read
        # from the bound's sessions
        items = {}
        for level in levels:
            if not fnmatch.fnmatchcase(level, level_part):
                continue
            for mode in LEVEL_MODES[level]:
                for corner, tag in CORNERS.items():
                    bound = parsed.get("%s_%s_%s_bound" % (level, mode, corner))
                    if not bound:
                        continue
                    x = bound[0]
                    for check in ("setup", "hold", "slew", "capacitance"):
                        if check in ("slew", "capacitance") and corner != "slow":
                            continue
                        name = "%s_%s_%s" % (mode, tag, check)
                        if not fnmatch.fnmatchcase("crosstalk:%s:%s" % (level, name), key):
                            continue
                        if check in ("setup", "hold"):
                            items[(level, name)] = (float(x[check + "_judged"]), check)
                        else:
                            items[(level, name)] = (int(x[check + "_violations"]), check)
        if not items:
            continue
        if figures is None:
            failures.append("pending row %s holds its misses to no figure ('[held ITEM FIGURE, ...]')" % key)
            continue
        for item, figure in figures:
            named = [(level, name) for level, name in items if fnmatch.fnmatchcase(name, item)]
            if not named:
                failures.append("pending row %s: held item %s names nothing that was read" % (key, item))
        for (level, name), (value, check) in sorted(items.items()):
            held = [figure for item, figure in figures if fnmatch.fnmatchcase(name, item)]
            if not held:
                continue
            if check in ("setup", "hold") and value < held[0]:
                failures.append("%s %s %s: %s under the bound %.2f ps, worse than the %.2f ps that pending row %s "
                                "holds it to" % ((level,) + tuple(name.split("_")[:2]) + (check, value, held[0], key)))
            elif check in ("slew", "capacitance") and value > held[0]:
                failures.append("%s %s %s: %d %s limits broken under the bound, more than the %d that pending row "
                                "%s holds it to" % ((level,) + tuple(name.split("_")[:2]) + (value, check, held[0], key)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--top", default="minotaur_dg")
    parser.add_argument("--tile", default="minotaur_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--top-netlist", default="", help="needed for the top and flat levels")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-parasitics", help="folder of the top's SS.spef and FF.spef")
    parser.add_argument("--tile-parasitics", help="folder of the tile's SS.spef and FF.spef")
    parser.add_argument("--tile-lib", default="", help="the tile's timing view, CORNER for SS or FF")
    parser.add_argument("--vt", default="RVT LVT SLVT")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram_256x64")
    parser.add_argument("--late-factor", default="2")
    parser.add_argument("--early-factor", default="0")
    parser.add_argument("--levels", nargs="+", default=list(LEVEL_MODES))
    parser.add_argument("--sdc-pattern", default="constraints/%s.%s.sdc", help="level name and mode")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list; rows crosstalk:LEVEL:ITEM leave a miss of the bound open")
    parser.add_argument("--pulses-only", action="store_true",
                        help="run the func session at SS as sign-off reads it, for the pulse estimates alone")
    parser.add_argument("--from-logs", help="judge the session logs in this folder instead of running the timer "
                        "(the self-test's inputs)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--over-list", help="write every data net at or over the threshold to this file, a line "
                        "each: level, net, peak in percent")
    args = parser.parse_args()

    if args.pulses_only:
        lines = ["Coupled pulses on the clock and data nets, from the func session at SS as sign-off reads it"]
    else:
        lines = ["Crosstalk bound: late arrivals take coupling x%s, early arrivals x%s; sign-off reads x1"
                 % (args.late_factor, args.early_factor)]
    failures = []
    misses = []
    results = {}
    sessions = {}
    spefs = {}
    try:
        os.makedirs(args.work, exist_ok=True)
        needed = {"top": bool(set(args.levels) & {"top", "flat"}),
                  "tile": bool(set(args.levels) & {"tile", "flat"})}
        for level_name, folder in (("top", args.top_parasitics), ("tile", args.tile_parasitics)):
            if not needed[level_name]:
                continue
            for corner, tag in CORNERS.items():
                if args.pulses_only and corner != "slow":
                    continue
                spefs[(level_name, corner)] = flat_session.snapshot(
                    flat_session.need_file(os.path.join(folder, tag + ".spef")),
                    os.path.join(args.work, "inputs", level_name))
        # The flat sessions read one SPEF with the tile's parasitics in every
        # instance (checks/spef_flatten.py): the timer leaves 'read_spef
        # -path' out of a reading with -min or -max.
        if "flat" in args.levels and not args.pulses_only:
            with open(flat_session.need_file(args.top_netlist)) as stream:
                instances = sorted(set(re.findall(r"^\s*%s\s+(\S+)" % re.escape(args.tile), stream.read(), re.M)))
            if len(instances) != args.tiles:
                raise CheckError("%d instances of %s in %s, expected %d" % (
                    len(instances), args.tile, args.top_netlist, args.tiles))
            for corner, tag in CORNERS.items():
                out = os.path.join(args.work, "inputs", "flat_%s.spef" % tag)
                try:
                    count, joined = spef_flatten.flatten(spefs[("top", corner)], spefs[("tile", corner)],
                                                         instances, out)
                except ValueError as error:
                    raise CheckError("flat SPEF at %s: %s" % (tag, error))
                spefs[("flat", corner)] = out
                lines.append("  flat %s parasitics %s, %d nets, %d joined at tile pins" % (tag, out, count, joined))
        environment = {
            "XT_TOP": args.top, "XT_TILE": args.tile, "XT_TILE_COUNT": str(args.tiles),
            "XT_TOP_NETLIST": flat_session.snapshot(flat_session.need_file(args.top_netlist),
                                                    os.path.join(args.work, "inputs")) if needed["top"] else "",
            "XT_TILE_NETLIST": flat_session.snapshot(flat_session.need_file(args.tile_netlist),
                                                     os.path.join(args.work, "inputs")),
            "XT_VT": args.vt, "XT_MACROS": args.macros,
            "XT_LATE_FACTOR": args.late_factor, "XT_EARLY_FACTOR": args.early_factor,
            "XT_PULSES_ONLY": "1" if args.pulses_only else "0",
        }
        if needed["top"]:
            lines.append("  top netlist      %s, %s" % (args.top_netlist, flat_session.layout_of(args.top_netlist)))
        lines.append("  tile netlist     %s, %s" % (args.tile_netlist, flat_session.layout_of(args.tile_netlist)))
        for key in sorted(spefs):
            lines.append("  %s %s parasitics %s" % (key[0], CORNERS[key[1]], spefs[key]))
        for level in args.levels:
            for mode in LEVEL_MODES[level]:
                design = args.tile if level == "tile" else args.top
                sdc = flat_session.need_file(args.sdc_pattern % (design, mode))
                for corner, tag in CORNERS.items():
                    tile_lib = flat_session.need_file(args.tile_lib.replace("CORNER", tag)) \
                        if level == "top" and not (args.pulses_only and corner != "slow") else ""
                    for reading in READINGS:
                        if args.pulses_only and (level == "flat" or mode != "func" or corner != "slow"
                                                 or reading != "signoff"):
                            continue
                        sessions["%s_%s_%s_%s" % (level, mode, corner, reading)] = {
                            "XT_LEVEL": level, "XT_MODE": mode, "XT_CORNER": corner, "XT_READING": reading,
                            "XT_SDC": sdc, "XT_TILE_LIB": tile_lib,
                            "XT_TOP_SPEF": spefs.get(("top", corner), ""),
                            "XT_TILE_SPEF": spefs.get(("tile", corner), ""),
                            "XT_FLAT_SPEF": spefs.get(("flat", corner), "")}
        # the flat sessions are the longest, so they start first
        order = sorted(sessions, key=lambda name: (not name.startswith("flat"), name))
        sessions = {name: sessions[name] for name in order}
        if args.from_logs:
            for name in sessions:
                log = flat_session.need_file(os.path.join(args.from_logs, name + ".log"))
                results[name] = (0, open(log).read(), 0.0)
        else:
            results = flat_session.run_sessions(args.timer, "checks/crosstalk.tcl", sessions, environment,
                                                args.work, args.jobs)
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
        parsed[name] = parse_session(results[name][1])

    wanted = {"top": set(), "tile": set()}
    for name, (found, classes, paths, _) in parsed.items():
        for key, report in paths.items():
            for net in path_facts(report)[0]:
                if found["level"] == "tile":
                    wanted["tile"].add(net)
                elif re.match(r"^u_tile_\d+/", net) and found["level"] == "flat":
                    wanted["tile"].add(net.split("/", 1)[1])
                else:
                    wanted["top"].add(net)
    for name, (found, classes, paths, _) in parsed.items():
        for cls, net, driver, pin_cap in found.get("clock_nets", []):
            wanted[found["level"]].add(net)
        for classes, net, cell, pin, pin_cap in found.get("data_nets", []):
            wanted[found["level"]].add(net)
    shares = {"top": {}, "tile": {}}
    neighbours = {"top": {}, "tile": {}}
    if parsed:
        for level_name in ("top", "tile"):
            if (level_name, "slow") in spefs:
                shares[level_name] = spef_shares(spefs[(level_name, "slow")], wanted[level_name],
                                                 neighbours[level_name])

    def share_of(level, net):
        if level == "tile":
            return shares["tile"].get(net)
        if level == "flat" and re.match(r"^u_tile_\d+/", net):
            return shares["tile"].get(net.split("/", 1)[1])
        return shares["top"].get(net)

    if parsed and not args.pulses_only:
        lines += ["", "Worst slack in ps by level, mode and corner: sign-off's reading, the bound, and the bound",
                  "without the common clock credit on input paths that the timer omits (raw)", "",
                  "%-5s %-6s %-4s %9s %9s %9s %9s %9s %9s %7s %7s %10s %10s" % (
                      "level", "mode", "corner", "setup", "bound", "raw", "hold", "bound", "raw", "slews", "caps",
                      "slew slack", "cap slack")]
    for level in args.levels:
        for mode in LEVEL_MODES[level]:
            for corner, tag in CORNERS.items():
                base = parsed.get("%s_%s_%s_signoff" % (level, mode, corner))
                bound = parsed.get("%s_%s_%s_bound" % (level, mode, corner))
                if not base or not bound:
                    continue
                b, x = base[0], bound[0]
                lines.append("%-5s %-6s %-6s %9s %9s %9s %9s %9s %9s %7s %7s %10s %10s" % (
                    level, mode, tag, b["setup_judged"], x["setup_judged"], x["setup_wns"], b["hold_judged"],
                    x["hold_judged"], x["hold_wns"], x["slew_violations"], x["capacitance_violations"],
                    x["slew_worst_slack"], x["capacitance_worst_slack"]))
                check = JUDGED[corner]
                if float(x[check + "_judged"]) < 0:
                    misses.append(("crosstalk:%s:%s_%s_%s" % (level, mode, tag, check), level,
                                   "%s %s %s: %s under the bound %s ps (%s without the input credit, %s endpoints)"
                                   % (level, mode, tag, check, x[check + "_judged"], x[check + "_wns"],
                                      x[check + "_violations"])))
                if corner == "slow":
                    for limit in ("slew", "capacitance"):
                        if int(x[limit + "_violations"]):
                            misses.append(("crosstalk:%s:%s_%s_%s" % (level, mode, tag, limit), level,
                                           "%s %s %s: %s %s limits broken under the bound, worst %s at %s" % (
                                               level, mode, tag, x[limit + "_violations"], limit,
                                               x[limit + "_worst_slack"], x[limit + "_worst_pin"])))

    if parsed and not args.pulses_only:
        lines += ["", "Input paths at the judged corner under the bound, with the common clock credit: worst slack, "
                  "start, end, credit in ps", ""]
        for name in sessions:
            if name.endswith("_bound") and name in parsed:
                corner = name.split("_")[2]
                check = JUDGED[corner]
                for line in parsed[name][3]:
                    if line.startswith("credited_inputs ") and line.split()[1] == check:
                        lines.append("%-26s %s" % (name[:-6], " ".join(line.split()[1:])))
        lines += ["", "Paths that a register, SRAM or tile launches, at the judged corner under the bound: worst "
                  "slack, start, end", ""]
        for name in sessions:
            if name.endswith("_bound") and name in parsed:
                check = JUDGED[name.split("_")[2]]
                for line in parsed[name][3]:
                    if line.startswith("launched ") and line.split()[1] == check:
                        lines.append("%-26s %s" % (name[:-6], " ".join(line.split()[1:])))
    if parsed and not args.pulses_only:
        lines += ["", "dq_* hold at FF against the reference register's early and late arrival (ps): worst slack "
                  "as the timer reads it, early and late arrival, slack against the late arrival", ""]
        for name in sessions:
            if "_fast_" in name and name in parsed:
                for line in parsed[name][3]:
                    if line.startswith("dq_hold "):
                        words = line.split()
                        lines.append("%-30s %s: %s against %s early, %s late: %s (reference %s)" % (
                            name, words[1], words[2], words[3], words[4], words[5], words[6]))
    if parsed and not args.pulses_only:
        lines += ["", "Clock arrival at the registers in ps (late max and mean, early min and mean)", ""]
        for name in sessions:
            if name.endswith("_bound") and name in parsed and name.replace("_bound", "_signoff") in parsed:
                x = parsed[name][0]
                b = parsed[name.replace("_bound", "_signoff")][0]
                lines.append("%-26s late %8s -> %8s, mean %8s -> %8s; early %8s -> %8s, mean %8s -> %8s" % (
                    name[:-6], b["clock_late_max"], x["clock_late_max"], b["clock_late_mean"], x["clock_late_mean"],
                    b["clock_early_min"], x["clock_early_min"], b["clock_early_mean"], x["clock_early_mean"]))

    if parsed and not args.pulses_only:
        lines += ["", "Path classes at the judged corner: worst slack in ps, sign-off's reading, the bound, loss", ""]
        for level in args.levels:
            for mode in LEVEL_MODES[level]:
                for corner, tag in CORNERS.items():
                    check = JUDGED[corner]
                    base = parsed.get("%s_%s_%s_signoff" % (level, mode, corner))
                    bound = parsed.get("%s_%s_%s_bound" % (level, mode, corner))
                    if not base or not bound:
                        continue
                    for (cls, chk), (slack, start, end) in sorted(bound[1].items()):
                        if chk != check:
                            continue
                        before = base[1].get((cls, chk))
                        before_text = "%8.2f" % before[0] if before else "%8s" % "none"
                        loss = "%7.2f" % (before[0] - slack) if before else "%7s" % "-"
                        lines.append("%-5s %-6s %-3s %-5s %-24s %s %8.2f %s  %s -> %s" % (
                            level, mode, tag, check, cls, before_text, slack, loss, start, end))

    if parsed and not args.pulses_only:
        lines += ["", "Nets of the bound's worst path of each class at the judged corner, func mode",
                  "(coupling share of the wire capacitance and total wire capacitance in fF at SS extraction;",
                  " launch and capture clock arrivals and the pessimism credit in ps)", ""]
        for level in args.levels:
            for corner, tag in CORNERS.items():
                check = JUDGED[corner]
                bound = parsed.get("%s_func_%s_bound" % (level, corner))
                if not bound:
                    continue
                for (cls, chk), report in sorted(bound[2].items()):
                    if chk != check:
                        continue
                    nets, launch, capture, crpr = path_facts(report)
                    slack = bound[1][(cls, chk)][0]
                    lines.append("%s %s %s %s: %.2f ps, clocks %s / %s, credit %s" % (
                        level, tag, check, cls, slack, launch, capture, crpr))
                    listed = []
                    for net in dict.fromkeys(nets):
                        found = share_of(level, net)
                        if found:
                            listed.append((found[0], net, found[1]))
                    listed.sort(reverse=True)
                    for share, net, total in listed[:6]:
                        lines.append("    %5.1f%% of %7.2f fF  %s" % (100 * share, total * 1000, net))

    # Clock nets: coupling shares by class and the pulse that neighbours can
    # couple onto each (doc/plan.rst, Crosstalk)
    clock_lines, clock_failures = clock_net_report(args, parsed, shares)
    lines += clock_lines
    failures += clock_failures

    # Data nets: the same estimate by the class of pins that they reach.
    # A net at or over the threshold fails unless a glitch row of the
    # pending list names it, and a glitch row that names no such net fails.
    data_lines, data_failures, over, peaks = data_net_report(args, parsed, shares, neighbours)
    if args.over_list:
        with open(args.over_list, "w") as stream:
            for level, net, message in over:
                stream.write("%s %s %.1f\n" % (level, net, 100 * peaks[(level, net)]))
    lines += data_lines
    failures += data_failures
    glitch_opened = []
    glitch_rows = pending_rows(args.pending, "glitch:")
    glitch_used = set()
    listed_failures = 0
    for level, net, message in over:
        item = "glitch:%s:%s" % (level, net)
        matched = [key for key, reason in glitch_rows if key == item or fnmatch.fnmatchcase(item, key)]
        if matched:
            glitch_used.update(matched)
            glitch_opened.append("%s (pending: %s)" % (message, dict(glitch_rows)[matched[0]]))
        elif listed_failures < LISTED_OVER:
            failures.append(message)
            listed_failures += 1
    unlisted = sum(1 for level, net, message in over
                   if not any(key == "glitch:%s:%s" % (level, net) or fnmatch.fnmatchcase(
                       "glitch:%s:%s" % (level, net), key) for key, reason in glitch_rows)) - listed_failures
    if unlisted > 0:
        failures.append("%d more data nets at or over the switching threshold" % unlisted)
    for key, reason in glitch_rows:
        level_part = key.split(":")[1] if key.count(":") >= 2 else "*"
        read = [level for level in ("tile", "top") if fnmatch.fnmatchcase(level, level_part)
                and "%s_func_slow_signoff" % level in parsed]
        if read and key not in glitch_used:
            failures.append("pending row %s names no data net at or over the threshold; remove it" % key)

    if len(parsed) != len(sessions):
        failures.append("%d of %d sessions gave no result" % (len(sessions) - len(parsed), len(sessions)))
    # Misses of the bound that a row of the pending list names are open, not
    # failed; a row that names nothing failing must go.
    rows = pending_rows(args.pending)
    used = set()
    opened = []
    for item, level, message in misses:
        matched = [key for key, reason in rows if fnmatch.fnmatchcase(item, key)]
        if matched:
            used.update(matched)
            opened.append("%s (pending: %s)" % (message, dict(rows)[matched[0]]))
            try:
                figures = held_figures(dict(rows)[matched[0]]) or []
            except ValueError:
                figures = []
            name = item.split(":", 2)[2]
            if figures and not any(fnmatch.fnmatchcase(name, held) for held, figure in figures):
                failures.append("%s: pending row %s holds no figure for it" % (message, matched[0]))
        else:
            failures.append(message)
    # each row holds its misses to the figures it was listed with
    failures += held_failures(rows + glitch_rows, parsed, args.levels, over)
    if parsed and len(parsed) == len(sessions) and not args.pulses_only:
        for key, reason in rows:
            level_part = key.split(":")[1] if key.count(":") >= 2 else "*"
            if not any(fnmatch.fnmatchcase(level, level_part) for level in args.levels):
                continue
            if key not in used:
                failures.append("pending row %s names no miss of the bound; remove it" % key)
    opened += glitch_opened
    lines += ["", "Sessions' logs: %s/LEVEL_MODE_CORNER_READING.log" % args.work, ""]
    for item in opened:
        lines.append("OPEN %s" % item)
    for failure in failures:
        lines.append("FAIL %s" % failure)
    pulse_levels = ", ".join(level for level in args.levels if level != "flat")
    if not failures and not opened and args.pulses_only:
        lines.append("PASS coupled pulses on the clock and data nets of %s under half the supply" % pulse_levels)
    elif not failures and not opened:
        lines.append("PASS crosstalk bound met on %s in every mode: setup at SS and hold at FF at 0 ps or more, "
                     "no slew or capacitance limit broken at SS; coupled pulses on the clock and data nets of %s "
                     "under half the supply" % (", ".join(args.levels), pulse_levels))
    elif not failures:
        lines.append("OPEN crosstalk: %d items on the pending list, nothing else failed" % len(opened))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
