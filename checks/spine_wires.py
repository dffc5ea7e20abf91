#!/usr/bin/env python3
"""Routed length, extracted R and C, coupling and repeaters of the top's spine wires.

We read the routed top DEF and one corner's sign-off SPEF, sort the nets
between the spine's registers, the tiles and the dq_* ports into classes by
the path they lie on, and report each class with every net between two
repeaters counted as a net of its own. Any line of the two files that the
report needs and cannot read stops it, and so does a net of a class that the
SPEF lacks or a class without nets.
"""
import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys

import def_reader
import repeater_reach

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TECH_VIA = re.compile(r"^VIA(\d)(\d)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
REPAIR_ORIGIN = re.compile(r"^(rebuffer|load_slew|max_length|hold|output|input|wire|split|gain)\d+$")
NOT_DATA = {"CLK", "SE", "SI"}
FIT_JUDGED_UM = 20.0

HEAD_REGISTER = re.compile(r"^u_spine\.(head_|g_side\[\d+\]\.|g_slice\[\d+\]\.)")
HEAD_RETURN = re.compile(r"^u_spine\.(cfg_rsp_|u_response_gate\.)")
BRANCH = re.compile(r"^u_spine\.g_branch\[\d+\]\.u_branch\.")
BRANCH_RETURN = re.compile(r"^u_spine\.g_branch\[\d+\]\.u_branch\.(return_|u_return_gate\.)")
TILE = re.compile(r"^u_tile_\d+$")

CLASSES = [
    ("head to branch", "head registers to branch registers"),
    ("branch to tile", "branch registers to tile inputs"),
    ("tile to branch", "tile cfg_rdata and cfg_ack to branch return registers"),
    ("branch to head", "branch return registers to the head's return stage"),
    ("dq outputs", "tile dq_* outputs to the dq_* ports"),
]


class InputError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF

def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = TECH_VIA.match(name)
    if match:
        return ("M" + match.group(1), "V" + match.group(1), "M" + match.group(2))
    return None


def read_def_vias(lines, path):
    """Layers of the vias that the DEF defines itself."""
    vias = {}
    text = []
    for _, line in lines:
        if line.startswith("END VIAS"):
            break
        text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise InputError("%s: unparsed via %r" % (path, entry.strip()[:60]))
        metals = sorted({word for word in words if word in LAYERS}, key=LAYERS.index)
        cuts = sorted({word for word in words if re.match(r"^V\d$", word)})
        if len(metals) != 2 or len(cuts) != 1:
            raise InputError("%s: via %s joins no two metal layers" % (path, words[1]))
        vias[words[1]] = (metals[0], cuts[0], metals[1])
    return vias


def parse_wiring(tokens, start, net, vias, path):
    """Routed length by layer and vias by cut layer of one ROUTED statement."""
    lengths = collections.Counter()
    cuts = collections.Counter()
    index = start
    layer = None
    point = None

    def fail(message):
        raise InputError("%s: net %s: %s at %r" % (path, net, message, " ".join(tokens[index:index + 6])))

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            break
        if layer is None or token == "NEW":
            if token == "NEW":
                index += 1
            if index >= len(tokens) or tokens[index] not in LAYERS:
                fail("no routing layer")
            layer = tokens[index]
            point = None
            index += 1
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            close = index + 3 if tokens[index + 3] == ")" else index + 4
            if tokens[close] != ")":
                fail("unparsed point")
            try:
                x = point[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = point[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            except (TypeError, ValueError):
                fail("unparsed point")
            if point is not None:
                if x != point[0] and y != point[1]:
                    fail("diagonal segment")
                lengths[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail("unparsed RECT")
            index += 7
            continue
        if token == "VIRTUAL":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                fail("unparsed VIRTUAL")
            point = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
            continue
        layers = via_layers(token, vias)
        if layers is None:
            fail("unknown via %s" % token)
        if point is None:
            fail("via without a point")
        cuts[layers[1]] += 1
        if layer == layers[0]:
            layer = layers[2]
        elif layer == layers[2]:
            layer = layers[0]
        else:
            fail("via %s off layer %s" % (token, layer))
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTS:
            index += 1
    return lengths, cuts, index


def parse_net(tokens, vias, path, number):
    """Name, connections, routed length by layer and vias of one NETS entry."""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError("%s:%d: unparsed net %r" % (path, number, " ".join(tokens[:6])))
    name = def_reader.unescape(tokens[1])
    pins = []
    lengths = collections.Counter()
    cuts = collections.Counter()
    routed = False
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        if end not in (index + 3, index + 5) or (end == index + 5 and tokens[index + 3:end] != ["+", "SYNTHESIZED"]):
            raise InputError("%s:%d: net %s: unparsed connection" % (path, number, name))
        owner, pin = tokens[index + 1], def_reader.unescape(tokens[index + 2])
        pins.append((None if owner == "PIN" else def_reader.unescape(owner), pin))
        index = end + 1
    while tokens[index] == "+":
        keyword = tokens[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            more, via_count, index = parse_wiring(tokens, index + 2, name, vias, path)
            lengths.update(more)
            cuts.update(via_count)
            routed = True
        elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "SHIELDNET",
                         "ORIGINAL", "FIXEDBUMP", "FREQUENCY"):
            index += 3
        else:
            raise InputError("%s:%d: net %s: unparsed %s" % (path, number, name, " ".join(tokens[index:index + 3])))
    if tokens[index] != ";":
        raise InputError("%s:%d: net %s: unparsed %r" % (path, number, name, " ".join(tokens[index:index + 4])))
    return name, pins, lengths, cuts, routed


def read_def(path):
    """Units, masters and nets of a routed DEF in one pass."""
    layout = {"design": None, "units": None, "masters": {}, "nets": {}}
    vias = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) == 3:
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                    raise InputError("%s:%d: unparsed UNITS line" % (path, number))
                layout["units"] = int(words[3])
            elif words[0] == "VIAS":
                vias = read_def_vias(lines, path)
            elif words[0] == "COMPONENTS":
                masters = layout["masters"]
                for number, line in lines:
                    if line.startswith("END COMPONENTS"):
                        break
                    if line.startswith("    - "):
                        words = line.split(None, 3)
                        if len(words) < 3:
                            raise InputError("%s:%d: unparsed component" % (path, number))
                        masters[def_reader.unescape(words[1])] = words[2]
                    elif not line.lstrip().startswith("+"):
                        raise InputError("%s:%d: unparsed component line" % (path, number))
            elif words[0] == "NETS":
                count = int(words[1])
                tokens = []
                first = None
                for number, line in lines:
                    if line.startswith("END NETS"):
                        break
                    if not tokens:
                        first = number
                    tokens.extend(line.split())
                    if tokens and tokens[-1] == ";":
                        name, pins, lengths, cuts, routed = parse_net(tokens, vias, path, first)
                        layout["nets"][name] = {"pins": pins, "lengths": lengths, "cuts": cuts, "routed": routed}
                        tokens = []
                else:
                    raise InputError("%s: NETS has no END" % path)
                if tokens:
                    raise InputError("%s:%d: net cut short" % (path, first))
                if len(layout["nets"]) != count:
                    raise InputError("%s: NETS declares %d nets, %d read" % (path, count, len(layout["nets"])))
    for key, what in (("design", "DESIGN"), ("units", "UNITS")):
        if layout[key] is None:
            raise InputError("%s has no %s line" % (path, what))
    if not layout["masters"]:
        raise InputError("%s has no COMPONENTS section" % path)
    if not layout["nets"]:
        raise InputError("%s has no NETS section" % path)
    return layout


# SPEF

C_UNITS = {"PF": 1000.0, "FF": 1.0}
R_UNITS = {"OHM": 1.0, "KOHM": 1000.0}
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


def read_spef(path):
    """Total and coupling capacitance (fF), resistance (ohm) and connections of every *D_NET."""
    names = {}
    nets = {}
    header = {}
    c_scale = r_scale = None
    delimiter = ":"
    section = None
    net = None

    def resolve(word):
        if word.startswith("*"):
            base, mark, rest = word.partition(delimiter)
            if base not in names:
                raise InputError("%s:%d: %s is not in *NAME_MAP" % (path, number, base))
            word = names[base] + mark + rest
        return def_reader.unescape(word)

    def value(word):
        try:
            return float(word)
        except ValueError:
            raise InputError("%s:%d: unparsed value %r" % (path, number, word))

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "CAP" and key[0].isdigit():
                if len(words) == 3:
                    net["ground"] += value(words[2])
                elif len(words) == 4:
                    net["coupling"] += value(words[3])
                else:
                    raise InputError("%s:%d: unparsed *CAP line" % (path, number))
                continue
            if section == "RES" and key[0].isdigit():
                if len(words) != 4:
                    raise InputError("%s:%d: unparsed *RES line" % (path, number))
                net["res"] += value(words[3])
                continue
            if section == "CONN" and key in ("*P", "*I"):
                if len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise InputError("%s:%d: unparsed *CONN line" % (path, number))
                node = resolve(words[1])
                cell = words[words.index("*D") + 1] if "*D" in words else None
                if key == "*P":
                    net["conns"].append((None, node, words[2], cell))
                else:
                    owner, mark, pin = node.rpartition(delimiter)
                    if not mark:
                        raise InputError("%s:%d: instance pin without %s" % (path, number, delimiter))
                    net["conns"].append((owner, pin, words[2], cell))
                continue
            if section == "NAME_MAP" and key.startswith("*") and key[1:].isdigit():
                if len(words) != 2:
                    raise InputError("%s:%d: unparsed *NAME_MAP line" % (path, number))
                names[key] = words[1]
                continue
            if section == "PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            if key in SPEF_HEADER and net is None:
                header[key] = " ".join(words[1:]).strip('"')
                if key == "*DELIMITER":
                    delimiter = words[1]
                section = None
            elif key == "*C_UNIT" and net is None:
                if len(words) != 3 or words[2].upper() not in C_UNITS:
                    raise InputError("%s:%d: unparsed *C_UNIT line" % (path, number))
                c_scale = value(words[1]) * C_UNITS[words[2].upper()]
            elif key == "*R_UNIT" and net is None:
                if len(words) != 3 or words[2].upper() not in R_UNITS:
                    raise InputError("%s:%d: unparsed *R_UNIT line" % (path, number))
                r_scale = value(words[1]) * R_UNITS[words[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS") and net is None:
                section = key[1:]
            elif key == "*D_NET" and net is None:
                if c_scale is None or r_scale is None:
                    raise InputError("%s:%d: *D_NET before *C_UNIT and *R_UNIT" % (path, number))
                if len(words) != 3:
                    raise InputError("%s:%d: unparsed *D_NET line" % (path, number))
                name = resolve(words[1])
                net = {"total": value(words[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0, "conns": [],
                       "line": number}
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                section = key[1:]
            elif key == "*END" and net is not None:
                total = net["ground"] + net["coupling"]
                if abs(total - net["total"]) > 1e-3 * net["total"] + 1e-9:
                    raise InputError("%s:%d: net total %g against %g in its *CAP lines" % (
                        path, net["line"], net["total"], total))
                net = None
                section = None
            else:
                raise InputError("%s:%d: unparsed line %r" % (path, number, line.strip()[:60]))
    if net is not None:
        raise InputError("%s: the last *D_NET (line %d) has no *END" % (path, net["line"]))
    if not nets:
        raise InputError("%s has no *D_NET" % path)
    for net in nets.values():
        net["total"] *= c_scale
        net["ground"] *= c_scale
        net["coupling"] *= c_scale
        net["res"] *= r_scale
    return header, nets


def check_run(report, def_path, digest):
    """The sign-off run must have read this very DEF."""
    with open(report) as stream:
        try:
            inputs = json.load(stream).get("inputs", {})
        except ValueError:
            raise InputError("%s is no JSON" % report)
    recorded = [value for name, value in inputs.items() if os.path.basename(name) == os.path.basename(def_path)]
    if not recorded:
        raise InputError("%s lists no %s among its inputs" % (report, os.path.basename(def_path)))
    if digest not in recorded:
        raise InputError("the sign-off run of %s read another layout than %s" % (report, def_path))


# Classes

def is_stop(master):
    """Cells that end a path: registers, latches, clock gates, blocks and memories."""
    return (def_reader.FLIP_FLOP.match(master) or def_reader.CLOCK_GATE.match(master)
            or LATCH.match(master) or not master.endswith(("_R", "_L", "_SL", "_SRAM")))


class Netlist:
    def __init__(self, layout, parasitics):
        self.masters = layout["masters"]
        self.nets = layout["nets"]
        self.pin_net = {}
        self.cell_pins = collections.defaultdict(list)
        for name, net in self.nets.items():
            for owner, pin in net["pins"]:
                self.pin_net[(owner, pin)] = name
                if owner is not None:
                    self.cell_pins[owner].append(pin)
        self.extracted = parasitics
        self.direction = {}
        for net in parasitics.values():
            for owner, pin, direction, _ in net["conns"]:
                self.direction[(owner, pin)] = direction

    def pins_of(self, owner, direction):
        found = []
        for pin in self.cell_pins[owner]:
            known = self.direction.get((owner, pin))
            net = self.pin_net[(owner, pin)]
            if known is None and len(self.nets[net]["pins"]) > 1:
                if net not in self.extracted:
                    raise InputError("net %s of the DEF is missing in the SPEF" % net)
                raise InputError("pin %s/%s has no direction in the SPEF" % (owner, pin))
            if known == direction:
                found.append(pin)
        return found

    def through(self, owner):
        return owner is not None and owner in self.masters and not is_stop(self.masters[owner])

    def forward(self, sources):
        seen = set()
        queue = [self.pin_net[pin] for pin in sources if pin in self.pin_net]
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            for owner, pin in self.nets[name]["pins"]:
                if self.direction.get((owner, pin)) == "I" and self.through(owner):
                    queue.extend(self.pin_net[(owner, out)] for out in self.pins_of(owner, "O"))
        return seen

    def backward(self, sinks):
        seen = set()
        queue = [self.pin_net[pin] for pin in sinks if pin in self.pin_net]
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            for owner, pin in self.nets[name]["pins"]:
                if self.direction.get((owner, pin)) == "O" and self.through(owner):
                    queue.extend(self.pin_net[(owner, into)] for into in self.pins_of(owner, "I"))
        return seen


def class_ends(netlist):
    """Source and sink pins of every class."""
    ends = {name: ([], []) for name, _ in CLASSES}
    for owner, master in netlist.masters.items():
        if owner not in netlist.cell_pins:
            continue
        register = def_reader.FLIP_FLOP.match(master)
        sequential = register or def_reader.CLOCK_GATE.match(master)
        outputs = netlist.pins_of(owner, "O") if register or TILE.match(owner) else []
        data = [pin for pin in netlist.pins_of(owner, "I") if pin not in NOT_DATA] if sequential else []
        if TILE.match(owner):
            inputs = netlist.pins_of(owner, "I")
            ends["branch to tile"][1].extend((owner, pin) for pin in inputs)
            for pin in outputs:
                if pin.startswith(("cfg_rdata", "cfg_ack")):
                    ends["tile to branch"][0].append((owner, pin))
                elif pin.startswith("dq_"):
                    ends["dq outputs"][0].append((owner, pin))
        elif BRANCH_RETURN.match(owner):
            ends["branch to head"][0].extend((owner, pin) for pin in outputs)
            ends["tile to branch"][1].extend((owner, pin) for pin in data)
        elif BRANCH.match(owner):
            ends["branch to tile"][0].extend((owner, pin) for pin in outputs)
            ends["head to branch"][1].extend((owner, pin) for pin in data)
        elif HEAD_RETURN.match(owner):
            ends["branch to head"][1].extend((owner, pin) for pin in data)
        elif HEAD_REGISTER.match(owner):
            ends["head to branch"][0].extend((owner, pin) for pin in outputs)
    for name, net in netlist.nets.items():
        for owner, pin in net["pins"]:
            if owner is None and pin.startswith("dq_") and netlist.direction.get((None, pin)) == "O":
                ends["dq outputs"][1].append((None, pin))
    return ends


def classify(netlist):
    classes = {}
    owner_of = {}
    for name, (sources, sinks) in class_ends(netlist).items():
        if not sources or not sinks:
            raise InputError("class %s has no %s" % (name, "sources" if not sources else "sinks"))
        nets = netlist.forward(sources) & netlist.backward(sinks)
        for net in nets:
            if net in owner_of:
                raise InputError("net %s lies in classes %s and %s" % (net, owner_of[net], name))
            owner_of[net] = name
        classes[name] = sorted(nets)
    return classes


# Figures

def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def net_figures(name, layout, parasitics, netlist):
    net = layout["nets"][name]
    if name not in parasitics:
        raise InputError("net %s of the DEF is missing in the SPEF" % name)
    extracted = parasitics[name]
    def_pins = set(net["pins"])
    spef_pins = {(owner, pin) for owner, pin, _, _ in extracted["conns"]}
    if def_pins != spef_pins:
        raise InputError("net %s connects %d pins in the DEF and %d in the SPEF, %d of them apart" % (
            name, len(def_pins), len(spef_pins), len(def_pins ^ spef_pins)))
    scale = 1.0 / layout["units"]
    lengths = {layer: length * scale for layer, length in net["lengths"].items()}
    length = sum(lengths.values())
    if length <= 0:
        raise InputError("net %s has no routed length" % name)
    driver = [owner for owner, pin in net["pins"] if owner is not None and netlist.direction.get((owner, pin)) == "O"]
    return {"name": name, "lengths": lengths, "length": length, "cuts": net["cuts"], "res": extracted["res"],
            "cap": extracted["total"], "coupling": extracted["coupling"], "driver": driver[0] if driver else None}


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting; None for a singular system."""
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def least_squares(samples, columns, target, judged):
    """Coefficients of the fit and its RMS relative error on the judged samples."""
    matrix = [[sum(sample[a] * sample[b] for sample in samples) for b in columns] for a in columns]
    vector = [sum(sample[a] * sample[target] for sample in samples) for a in columns]
    coefficients = solve(matrix, vector)
    if coefficients is None or not judged:
        return None, None
    errors = [(sum(c * sample[name] for c, name in zip(coefficients, columns)) - sample[target]) / sample[target]
              for sample in judged]
    return dict(zip(columns, coefficients)), math.sqrt(sum(e * e for e in errors) / len(errors))


def layer_fit(figures, minimum_share, judged_length):
    """Per-layer R and C per um from the class nets.

    Resistance is fitted against the length on each layer and the vias on
    each cut layer, capacitance against the length on each layer and the
    number of vias, which stands for the pins' and the vias' own share."""
    layers = [layer for layer in LAYERS if any(layer in item["lengths"] for item in figures)]
    cut_layers = sorted({cut for item in figures for cut in item["cuts"]})
    samples = []
    for item in figures:
        sample = {layer: item["lengths"].get(layer, 0.0) for layer in layers}
        sample.update({cut: float(item["cuts"].get(cut, 0)) for cut in cut_layers})
        sample["vias"] = float(sum(item["cuts"].values()))
        sample["res"] = item["res"]
        sample["cap"] = item["cap"]
        sample["length"] = item["length"]
        if item["res"] > 0 and item["cap"] > 0:
            samples.append(sample)
    judged = [sample for sample in samples if sample["length"] >= judged_length]
    total = sum(item["length"] for item in figures)
    kept = [layer for layer in layers if sum(s[layer] for s in samples) >= minimum_share * total]
    # vias that always come in the same numbers make the fit singular, so they
    # then share one term
    res, res_error = least_squares(samples, kept + cut_layers, "res", judged)
    if res is None:
        res, res_error = least_squares(samples, kept + ["vias"], "res", judged)
    cap, cap_error = least_squares(samples, kept + ["vias"], "cap", judged)
    if res is None or cap is None:
        raise InputError("the per-layer fit of the class nets is singular or has no net of %g um" % judged_length)
    rows = {}
    for layer in layers:
        length = sum(s[layer] for s in samples)
        if layer in kept and res[layer] > 0 and cap[layer] > 0:
            rows[layer] = {"length": length, "r": res[layer], "c": cap[layer]}
        else:
            rows[layer] = {"length": length, "r": None, "c": None}
    vias = {cut: res[cut] for cut in cut_layers + ["vias"] if cut in res}
    return rows, vias, cap["vias"], res_error, cap_error, len(judged)


def stage_kind(master):
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return "logic"


def origin(owner):
    match = REPAIR_ORIGIN.match(owner)
    return match.group(1) if match else "synthesis"


# Report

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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--spef", required=True, help="sign-off SPEF of one corner")
    parser.add_argument("--corner", default="SS", help="name of the SPEF's corner in the report")
    parser.add_argument("--set-rc", required=True, help="the platform's setRC.tcl, the flow's wire estimate")
    parser.add_argument("--lib", required=True, help="Liberty file whose units setRC.tcl is written in")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that wrote the SPEF, "
                        "which must list the DEF among its inputs")
    parser.add_argument("--layers-out", help="per-layer R and C of the fit, for repeater_reach.py")
    parser.add_argument("--report", help="report file, written besides standard output")
    args = parser.parse_args()

    for path in (args.report, args.layers_out):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        for path in (args.def_path, args.spef, args.set_rc, args.lib):
            if not os.path.isfile(path):
                raise InputError("missing file %s" % path)
        library = repeater_reach.read_liberty(args.lib)
        estimate = repeater_reach.read_set_rc(args.set_rc, library)
        layout = read_def(args.def_path)
        header, parasitics = read_spef(args.spef)
        if header.get("*DESIGN") != layout["design"]:
            raise InputError("the SPEF is of design %s, the DEF of %s" % (header.get("*DESIGN"), layout["design"]))
        netlist = Netlist(layout, parasitics)
        classes = classify(netlist)
        figures = {}
        for name, _ in CLASSES:
            if not classes[name]:
                raise InputError("class %s holds no net" % name)
            figures[name] = [net_figures(net, layout, parasitics, netlist) for net in classes[name]]
        spine = [item for name, _ in CLASSES if name != "dq outputs" for item in figures[name]]
        fit, via_res, via_cap, res_error, cap_error, judged = layer_fit(spine, 0.01, FIT_JUDGED_UM)
        def_hash = file_digest(args.def_path)
        spef_hash = file_digest(args.spef)
        if args.signoff_report:
            check_run(args.signoff_report, args.def_path, def_hash)
    except (InputError, repeater_reach.InputError, OSError, ValueError, IndexError) as error:
        print("FAIL %s" % error)
        if args.report:
            with open(args.report, "w") as stream:
                stream.write("Spine wires\n\nFAIL %s\n" % error)
        return 1

    lines = ["Spine wires at %s" % args.corner, ""]
    lines.append("Layout %s (sha256 %s)" % (args.def_path, def_hash[:16]))
    lines.append("Parasitics %s (sha256 %s), %s %s of %s" % (
        args.spef, spef_hash[:16], header.get("*PROGRAM", "?"), header.get("*VERSION", "?"), header.get("*DATE", "?")))
    if args.signoff_report:
        lines.append("The sign-off run of %s read this layout." % args.signoff_report)
    else:
        lines.append("The sign-off run's inputs were not checked (no --signoff-report).")
    lines.append("Estimate %s in the units of %s" % (args.set_rc, os.path.basename(args.lib)))
    lines.append("")
    lines.append("Each net between two repeaters counts as a net. Lengths are the routed centre lines of the")
    lines.append("DEF's wires without vias and patches. Resistance is the sum of the net's *RES elements,")
    lines.append("vias and pin access included, and capacitance the net's *D_NET total without pin")
    lines.append("capacitance. Coupling below the extraction's threshold is grounded there, so the")
    lines.append("coupling shares are lower bounds.")
    lines.append("")

    # classes
    rows = []
    for name, text in CLASSES:
        rows.append([name, len(figures[name]), text])
    lines.extend(table(["Class", "Nets", "Path"], rows, "lrl"))
    lines.append("")

    # lengths by layer
    used = [layer for layer in LAYERS if any(layer in item["lengths"] for name, _ in CLASSES
                                             for item in figures[name])]
    rows = []
    for name, _ in CLASSES:
        total = sum(item["length"] for item in figures[name])
        row = [name, "%.0f" % total]
        for layer in used:
            length = sum(item["lengths"].get(layer, 0.0) for item in figures[name])
            row.append("%.0f (%.0f%%)" % (length, 100 * length / total))
        rows.append(row)
    lines.append("Routed length by layer, um")
    lines.append("")
    lines.extend(table(["Class", "Total"] + used, rows, "l" + "r" * (len(used) + 1)))
    lines.append("")

    # R and C per um
    rows = []
    for name, _ in CLASSES:
        total = sum(item["length"] for item in figures[name])
        res = sum(item["res"] for item in figures[name])
        cap = sum(item["cap"] for item in figures[name])
        mix_r = sum(estimate["layers"][layer][0] * item["lengths"].get(layer, 0.0)
                    for item in figures[name] for layer in estimate["layers"]) / total
        mix_c = sum(estimate["layers"][layer][1] * item["lengths"].get(layer, 0.0)
                    for item in figures[name] for layer in estimate["layers"]) / total
        rows.append([name, "%.1f" % (res / total), "%.3f" % (cap / total), "%.1f" % mix_r, "%.3f" % mix_c,
                     "%.2f" % (res / total / estimate["signal"][0]), "%.2f" % (cap / total / estimate["signal"][1])])
    lines.append("Extracted R and C per um of routed length against the estimate")
    lines.append("")
    lines.append("The estimate's signal average is %.1f ohm/um and %.3f fF/um. Its per-layer values are" % (
        estimate["signal"]))
    lines.append("weighted here by each class's routed length on every layer. The ratios divide the")
    lines.append("extracted values by the signal average.")
    lines.append("")
    lines.extend(table(["Class", "ohm/um", "fF/um", "Estimate by layer, ohm/um", "fF/um", "R ratio", "C ratio"],
                       rows, "lrrrrrr"))
    lines.append("")

    # per-layer fit
    rows = []
    for layer, row in fit.items():
        set_r, set_c = estimate["layers"].get(layer, (None, None))
        rows.append([layer, "%.0f" % row["length"],
                     "-" if row["r"] is None else "%.1f" % row["r"], "-" if row["c"] is None else "%.3f" % row["c"],
                     "-" if set_r is None else "%.1f" % set_r, "-" if set_c is None else "%.3f" % set_c])
    lines.append("Per-layer R and C fitted to the spine's nets (all classes but dq outputs)")
    lines.append("")
    lines.append("Resistance is fitted to the length on each layer and the vias on each cut layer, and")
    lines.append("capacitance to the length on each layer and one term a via for the pins and via stacks.")
    lines.append("The fit takes all %d nets and leaves out a layer under 1%% of their length or with a value" % (
        len(spine)))
    lines.append("of 0 or less. On the %d nets of %.0f um or more its RMS error is %.2f%% in R and %.1f%% in C," % (
        judged, FIT_JUDGED_UM, 100 * res_error, 100 * cap_error))
    lines.append("where the neighbours scatter the capacitance.")
    lines.append("")
    lines.extend(table(["Layer", "Length, um", "Fit ohm/um", "Fit fF/um", "Estimate ohm/um", "Estimate fF/um"],
                       rows, "lrrrrr"))
    lines.append("")
    lines.append("Via terms of the fit: %s, and %.3f fF a via." % (
        ", ".join("%s %.1f ohm" % ("any via" if cut == "vias" else cut, value)
                  for cut, value in sorted(via_res.items())), via_cap))
    lines.append("")

    # coupling
    rows = []
    for name, _ in CLASSES:
        shares = [(item["coupling"] / item["cap"] if item["cap"] > 0 else 0.0, item["name"]) for item in figures[name]]
        worst = max(shares)
        values = [share for share, _ in shares]
        rows.append([name, "%.1f%%" % (100 * sum(values) / len(values)), "%.1f%%" % (100 * percentile(values, 0.95)),
                     "%.1f%%" % (100 * worst[0]), worst[1]])
    lines.append("Coupling share: coupling capacitance over the net's total")
    lines.append("")
    lines.extend(table(["Class", "Mean", "95th pct", "Worst", "Worst net"], rows, "lrrrl"))
    lines.append("")

    # repeaters
    rows = []
    origins = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    for name, _ in CLASSES:
        kinds = collections.Counter()
        for item in figures[name]:
            owner = item["driver"]
            if owner is None or owner not in layout["masters"] or not netlist.through(owner):
                continue
            kind = stage_kind(layout["masters"][owner])
            kinds[kind] += 1
            if kind != "logic":
                origins[name][origin(owner)] += 1
                masters[name][layout["masters"][owner]] += 1
        total = sum(item["length"] for item in figures[name])
        repeaters = kinds["buffer"] + kinds["inverter"]
        longest = max(figures[name], key=lambda item: item["length"])
        rows.append([name, len(figures[name]), repeaters, kinds["buffer"], kinds["inverter"], kinds["logic"],
                     "%.0f" % total, "-" if not repeaters else "%.1f" % (total / repeaters),
                     "%.1f" % (total / len(figures[name])), "%.1f" % longest["length"]])
    lines.append("Repeaters")
    lines.append("")
    lines.append("A repeater is a buffer or an inverter that drives a net of the class from a net of the same")
    lines.append("class, and other logic counts the remaining gates on the paths. Length per repeater is the")
    lines.append("class's routed length over its repeaters, and length per net the mean distance between two")
    lines.append("drivers.")
    lines.append("")
    lines.extend(table(["Class", "Nets", "Repeaters", "Buffers", "Inverters", "Other logic", "Length, um",
                        "um/repeater", "um/net", "Longest net, um"], rows, "lrrrrrrrrr"))
    lines.append("")
    names = sorted({key for counter in origins.values() for key in counter})
    rows = [[name] + [origins[name][key] for key in names] for name, _ in CLASSES]
    lines.append("Repeaters by the step that placed them (instance name)")
    lines.append("")
    lines.extend(table(["Class"] + names, rows, "l" + "r" * len(names)))
    lines.append("")
    rows = [[name, ", ".join("%s %d" % item for item in masters[name].most_common(4))] for name, _ in CLASSES]
    lines.append("Most frequent repeater cells")
    lines.append("")
    lines.extend(table(["Class", "Cells"], rows, "ll"))

    if args.layers_out:
        with open(args.layers_out, "w") as stream:
            stream.write("# per-layer R and C fitted to the spine nets of %s (sha256 %s) and %s (sha256 %s)\n" % (
                args.def_path, def_hash[:16], args.spef, spef_hash[:16]))
            stream.write("layer,ohm_per_um,ff_per_um,length_um\n")
            for layer, row in fit.items():
                if row["r"] is not None:
                    stream.write("%s,%.4f,%.5f,%.1f\n" % (layer, row["r"], row["c"], row["length"]))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
