#!/usr/bin/env python3
"""Longest wire a repeater can drive within the slew and load limits, and the delay-optimal spacing."""
import argparse
import csv
import gzip
import math
import os
import re
import sys

LN9 = math.log(9.0)
LAYERS = ["M2", "M4", "M6"]
CELLS = ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]
FLOW_SPACING = 30.0


class InputError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]')


def tokens_of(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise InputError("%s: unparsed text %r" % (path, text[position:match.start()].strip()[:40]))
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise InputError("%s: unparsed text at the end" % path)
    return found


def parse_group(tokens, index, path):
    """One group body from the token after its '{' to the matching '}'."""
    group = {"attrs": {}, "complex": {}, "groups": []}
    while True:
        if index >= len(tokens):
            raise InputError("%s: a group has no closing brace" % path)
        name = tokens[index]
        if name == "}":
            return group, index + 1
        if tokens[index + 1] == ":":
            # the semicolon may be left out at the end of a line
            group["attrs"][name] = tokens[index + 2].strip('"')
            index += 4 if tokens[index + 3] == ";" else 3
            continue
        if tokens[index + 1] != "(":
            raise InputError("%s: unparsed statement at %r" % (path, " ".join(tokens[index:index + 4])))
        close = tokens.index(")", index)
        args = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
        if tokens[close + 1] == "{":
            child, index = parse_group(tokens, close + 2, path)
            child["type"] = name
            child["args"] = args
            group["groups"].append(child)
        elif tokens[close + 1] == ";":
            group["complex"].setdefault(name, []).append(args)
            index = close + 2
        else:
            raise InputError("%s: unparsed statement at %r" % (path, " ".join(tokens[index:close + 2])))


def children(group, kind, name=None):
    return [child for child in group["groups"]
            if child["type"] == kind and (name is None or child["args"][:1] == [name])]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        tokens = tokens_of(stream.read(), path)
    if len(tokens) < 5 or tokens[0] != "library" or tokens[4] != "{":
        raise InputError("%s does not start with a library group" % path)
    library, _ = parse_group(tokens, 5, path)
    library["type"] = "library"
    library["args"] = [tokens[2]]
    units = {}
    load = library["complex"].get("capacitive_load_unit")
    if not load or len(load[0]) != 2:
        raise InputError("%s has no capacitive_load_unit" % path)
    scale = {"ff": 1.0, "pf": 1000.0}.get(load[0][1].lower())
    if scale is None:
        raise InputError("%s: capacitive_load_unit in %s" % (path, load[0][1]))
    units["cap_ff"] = float(load[0][0]) * scale
    match = re.match(r"^(\d+(?:\.\d+)?)\s*(ohm|kohm)$", library["attrs"].get("pulling_resistance_unit", ""), re.I)
    if not match:
        raise InputError("%s has no pulling_resistance_unit in ohm or kohm" % path)
    units["res_ohm"] = float(match.group(1)) * (1000.0 if match.group(2).lower() == "kohm" else 1.0)
    match = re.match(r"^(\d+(?:\.\d+)?)\s*(ps|ns)$", library["attrs"].get("time_unit", ""), re.I)
    if not match:
        raise InputError("%s has no time_unit in ps or ns" % path)
    units["time_ps"] = float(match.group(1)) * (1000.0 if match.group(2).lower() == "ns" else 1.0)
    library["units"] = units
    library["path"] = path
    return library


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, library):
        path = library["path"]
        templates = children(library, "lu_table_template", group["args"][0] if group["args"] else None)
        variables = [templates[0]["attrs"].get(key) for key in ("variable_1", "variable_2")] if templates else []
        if variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise InputError("%s: table %s is not indexed by input slew and then load" % (path, group["type"]))
        values = group["complex"].get("values")
        index_1 = group["complex"].get("index_1")
        index_2 = group["complex"].get("index_2")
        if not values or not index_1 or not index_2:
            raise InputError("%s: table %s lacks its indices or values" % (path, group["type"]))
        self.slews = numbers(index_1[0][0])
        self.loads = numbers(index_2[0][0])
        self.rows = [numbers(row) for row in values[0]]
        if len(self.rows) != len(self.slews) or any(len(row) != len(self.loads) for row in self.rows):
            raise InputError("%s: table %s does not match its indices" % (path, group["type"]))

    @staticmethod
    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, slew, load):
        """Bilinear in slew and load, extrapolated beyond the table's edges."""
        i, u = self.bracket(self.slews, slew)
        j, v = self.bracket(self.loads, load)
        low = self.rows[i][j] + v * (self.rows[i][j + 1] - self.rows[i][j])
        high = self.rows[i + 1][j] + v * (self.rows[i + 1][j + 1] - self.rows[i + 1][j])
        return low + u * (high - low)


class Repeater:
    """A single-input cell in the library's units turned into ps, fF and ohm."""

    def __init__(self, library, name):
        path = library["path"]
        units = library["units"]
        cells = children(library, "cell", name)
        if len(cells) != 1:
            raise InputError("%s has no cell %s" % (path, name))
        cell = cells[0]
        inputs = [pin for pin in children(cell, "pin") if pin["attrs"].get("direction") == "input"]
        outputs = [pin for pin in children(cell, "pin") if pin["attrs"].get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise InputError("%s: %s is not a cell of one input and one output" % (path, name))
        pin_in, pin_out = inputs[0], outputs[0]
        self.name = name
        self.c_in = units["cap_ff"] * max(float(pin_in["attrs"].get(key, 0.0))
                                          for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
        if "max_capacitance" not in pin_out["attrs"]:
            raise InputError("%s: %s has no max_capacitance" % (path, name))
        self.max_cap = units["cap_ff"] * float(pin_out["attrs"]["max_capacitance"])
        limit = pin_in["attrs"].get("max_transition", library["attrs"].get("default_max_transition"))
        if limit is None:
            raise InputError("%s: %s has no max_transition" % (path, name))
        self.max_slew = units["time_ps"] * float(limit)
        arcs = [arc for arc in children(pin_out, "timing") if arc["attrs"].get("related_pin") == pin_in["args"][0]]
        if len(arcs) != 1:
            raise InputError("%s: %s has no single timing arc" % (path, name))
        self.tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = children(arcs[0], kind)
            if len(found) != 1:
                raise InputError("%s: %s has no %s table" % (path, name, kind))
            self.tables[kind] = Table(found[0], library)
        self.time = units["time_ps"]
        self.cap = units["cap_ff"]

    def slew(self, slew_in, load):
        slew_in, load = slew_in / self.time, load / self.cap
        return self.time * max(self.tables["rise_transition"](slew_in, load),
                               self.tables["fall_transition"](slew_in, load))

    def delay(self, slew_in, load):
        slew_in, load = slew_in / self.time, load / self.cap
        return self.time * 0.5 * (self.tables["cell_rise"](slew_in, load) + self.tables["cell_fall"](slew_in, load))

    def drive(self, slew_in):
        """Drive resistance (ohm) and intrinsic delay (ps) from the delay table's straight line over its loads."""
        loads = [self.cap * load for load in self.tables["cell_rise"].loads]
        delays = [self.delay(slew_in, load) for load in loads]
        mean_load = sum(loads) / len(loads)
        mean_delay = sum(delays) / len(delays)
        slope = (sum((a - mean_load) * (b - mean_delay) for a, b in zip(loads, delays))
                 / sum((a - mean_load) ** 2 for a in loads))
        return 1000.0 * slope, mean_delay - slope * mean_load


# Wire values

SET_LAYER = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
SET_VIA = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$")
SET_WIRE = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")


def read_set_rc(path, library):
    """The flow's estimate in ohm/um and fF/um; its values are in the units of the library read first."""
    res = library["units"]["res_ohm"]
    cap = library["units"]["cap_ff"]
    estimate = {"layers": {}, "vias": {}, "signal": None, "clock": None}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = SET_LAYER.match(line)
            if match:
                estimate["layers"][match.group(1)] = (float(match.group(2)) * res, float(match.group(3)) * cap)
                continue
            match = SET_VIA.match(line)
            if match:
                estimate["vias"][match.group(1)] = float(match.group(2)) * res
                continue
            match = SET_WIRE.match(line)
            if match:
                estimate[match.group(1)] = (float(match.group(2)) * res, float(match.group(3)) * cap)
                continue
            raise InputError("%s:%d: unparsed line" % (path, number))
    if not estimate["layers"] or estimate["signal"] is None:
        raise InputError("%s has no per-layer or signal values" % path)
    return estimate


def read_layers(path):
    values = {}
    with open(path) as stream:
        source = stream.readline().strip()
        if not source.startswith("#"):
            raise InputError("%s:1: no source line" % path)
        reader = csv.reader(stream)
        if next(reader, None) != ["layer", "ohm_per_um", "ff_per_um", "length_um"]:
            raise InputError("%s:2: unparsed header" % path)
        for number, row in enumerate(reader, 3):
            try:
                values[row[0]] = (float(row[1]), float(row[2]))
            except (IndexError, ValueError):
                raise InputError("%s:%d: unparsed line" % (path, number))
    if not values:
        raise InputError("%s holds no layer" % path)
    return source.lstrip("# "), values


# Reach and spacing
#
# The far-end slew of a stage is sqrt(S_drv^2 + (ln 9 * T_elmore)^2), where
# S_drv is the table's output slew into the whole load and T_elmore =
# r L (c L / 2 + C_in) the Elmore delay of the distributed wire into the next
# input; this is the PERI extension of the step response's 10-90% time to a
# ramp input (Kashyap, Alpert, Liu and Devgan, 2002), the metric that static
# timers commonly use for slew degradation.

def far_slew(cell, r, c, length, slew_in):
    load = c * length + cell.c_in
    elmore = r * length * (c * length / 2 + cell.c_in) / 1000.0
    return math.hypot(cell.slew(slew_in, load), LN9 * elmore)


def reach(cell, r, c, slew_in):
    """Longest wire within max_transition at its far end and max_capacitance at the driver."""
    cap_reach = (cell.max_cap - cell.c_in) / c
    low, high = 0.0, cap_reach
    if far_slew(cell, r, c, high, slew_in) <= cell.max_slew:
        return cap_reach, "max_capacitance"
    if far_slew(cell, r, c, low, slew_in) > cell.max_slew:
        return 0.0, "max_transition"
    for _ in range(60):
        middle = (low + high) / 2
        if far_slew(cell, r, c, middle, slew_in) <= cell.max_slew:
            low = middle
        else:
            high = middle
    return low, "max_transition"


def chain(cell, r, c, length):
    """Delay per mm of a chain of equal stages, with each input slew the far-end slew of the stage before."""
    slew = cell.max_slew / 4
    for _ in range(50):
        slew = min(far_slew(cell, r, c, length, slew), 4 * cell.max_slew)
    stage = cell.delay(slew, c * length + cell.c_in) + r * length * (c * length / 2 + cell.c_in) / 1000.0
    return 1000.0 * stage / length, slew


def best_spacing(cell, r, c, longest):
    low, high = 1.0, max(longest, 2.0)
    ratio = (math.sqrt(5) - 1) / 2
    for _ in range(80):
        a = high - ratio * (high - low)
        b = low + ratio * (high - low)
        if chain(cell, r, c, a)[0] <= chain(cell, r, c, b)[0]:
            high = b
        else:
            low = a
    return (low + high) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty file of the repeaters at the corner")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--layers", nargs="+", default=LAYERS)
    parser.add_argument("--extracted", help="per-layer R and C written by spine_wires.py --layers-out")
    parser.add_argument("--set-rc", help="the platform's setRC.tcl")
    parser.add_argument("--input-slew", type=float, help="slew into the driver in ps (default its max_transition)")
    parser.add_argument("--flow-spacing", type=float, default=FLOW_SPACING, help="spacing to compare with, um")
    parser.add_argument("--report", help="report file, written besides standard output")
    args = parser.parse_args()

    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    try:
        if not args.extracted and not args.set_rc:
            raise InputError("neither --extracted nor --set-rc gives wire values")
        for path in [args.lib] + [path for path in (args.extracted, args.set_rc) if path]:
            if not os.path.isfile(path):
                raise InputError("missing file %s" % path)
        library = read_liberty(args.lib)
        cells = [Repeater(library, name) for name in args.cells]
        sources = []
        if args.extracted:
            origin, values = read_layers(args.extracted)
            missing = [layer for layer in args.layers if layer not in values]
            if missing:
                raise InputError("%s has no fit for %s" % (args.extracted, " ".join(missing)))
            sources.append(("extracted", origin, values))
        if args.set_rc:
            estimate = read_set_rc(args.set_rc, library)
            missing = [layer for layer in args.layers if layer not in estimate["layers"]]
            if missing:
                raise InputError("%s has no values for %s" % (args.set_rc, " ".join(missing)))
            sources.append(("estimate", args.set_rc, estimate["layers"]))
    except (InputError, OSError, ValueError, IndexError) as error:
        print("FAIL %s" % error)
        if args.report:
            with open(args.report, "w") as stream:
                stream.write("Repeater reach\n\nFAIL %s\n" % error)
        return 1

    lines = ["Repeater reach and spacing", ""]
    lines.append("Library %s" % args.lib)
    for kind, origin, _ in sources:
        lines.append("Wire values, %s: %s" % (kind, origin))
    lines.append("")
    rows = []
    for cell in cells:
        slew_in = cell.max_slew if args.input_slew is None else args.input_slew
        lines.append("%s: input %.3f fF, max_capacitance %.2f fF, max_transition %.0f ps" % (
            cell.name, cell.c_in, cell.max_cap, cell.max_slew))
        for kind, _, values in sources:
            for layer in args.layers:
                r, c = values[layer]
                length, limit = reach(cell, r, c, slew_in)
                best = best_spacing(cell, r, c, length)
                best_delay, best_slew = chain(cell, r, c, best)
                flow_delay, _ = chain(cell, r, c, args.flow_spacing)
                drive, intrinsic = cell.drive(best_slew)
                classic = math.sqrt(2 * drive * cell.c_in / (r * c))
                with_intrinsic = math.sqrt(2 * (intrinsic * 1000.0 + drive * cell.c_in) / (r * c))
                rows.append([cell.name.split("_")[0], layer, kind, "%.1f" % r, "%.3f" % c, "%.0f" % length, limit,
                             "%.0f" % best, "%.0f" % best_slew, "%.0f" % drive, "%.1f" % intrinsic,
                             "%.0f" % classic, "%.0f" % with_intrinsic, "%.0f" % best_delay, "%.0f" % flow_delay])
    lines.append("")
    lines.append("Reach is the longest wire from the driver to one input of the same cell before the far-end")
    lines.append("slew (worse of rise and fall) reaches max_transition or the load reaches max_capacitance,")
    lines.append("with %s into the driver." % ("the input's max_transition" if args.input_slew is None
                                             else "%.0f ps" % args.input_slew))
    lines.append("Spacing C gives the least delay per mm for a chain of equal stages, each with the table's")
    lines.append("delay into its full load, the wire's Elmore delay and the previous stage's far-end slew at")
    lines.append("its input (slew at C). R_drv and t0 are the slope and zero-load intercept of the mean of")
    lines.append("cell_rise and cell_fall over the table's loads at that slew. Spacing A is")
    lines.append("sqrt(2 R_drv C_in / (r c)), and B is sqrt(2 (t0 + R_drv C_in) / (r c)), which also pays for")
    lines.append("the buffer's intrinsic delay. The last two columns give the chain's delay at C and at %.0f um." % (
        args.flow_spacing))
    lines.append("")
    lines.extend(table(["Cell", "Layer", "Values", "ohm/um", "fF/um", "Reach, um", "Bound by", "C, um",
                        "Slew at C, ps", "R_drv, ohm", "t0, ps", "A, um", "B, um", "ps/mm at C",
                        "ps/mm at %.0f um" % args.flow_spacing], rows, "lllrrrlrrrrrrrr"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 0


def table(header, rows, aligns):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if align == "l" else str(cell).rjust(width)
                 for cell, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
        if row is header:
            lines.append("  ".join("-" * width for width in widths))
    return lines


if __name__ == "__main__":
    sys.exit(main())
