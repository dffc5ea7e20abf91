"""Coupling capacitance of chosen nets split by the layers of the victim's
and the aggressor's wires, from OpenROAD's extraction of a routed level.

Run under openroad -python. The extraction is sign-off's: the level's
database, the platform's cut resistances and rcx_patterns.rules, one
process corner.

A coupling capacitance hangs on a node of each of its two nets, and each
node closes one resistor segment of its net's wire. The layer of a node is
the layer of the wire shapes that its segment covers: a segment ends at its
node's shape and starts after the shape that closes the segment before it
in shape order. Where a segment covers wires on two or more layers, its
coupling is divided among them by wire length, and that part is counted as
approximate."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def node_layers(net):
    """Wire length per metal layer of each capacitance node of a net, keyed
    by the node's number as the SPEF writes it."""
    wire = net.getWire()
    if wire is None:
        return {}
    segments = []
    for rseg in net.getRSegs():
        node = rseg.getTargetCapNode()
        if node is None:
            continue
        segments.append((rseg.getShapeId(), node.getNode()))
    segments.sort()
    # wire shapes in the order of their ids: a shape id is the index of its
    # instruction in the wire, so ids of other instructions are skipped
    shapes = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    while walker.getNextPath(path):
        step = odb.dbWirePathShape()
        while walker.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((step.junction_id, None, via.getBottomLayer().getName() if via else None, None))
            else:
                shapes.append((step.junction_id, step.layer.getName() if step.layer else None,
                               max(shape.getDX(), shape.getDY()),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    shapes.sort(key=lambda item: item[0])
    found = {}
    position = 0
    for shape_id, node in segments:
        lengths = defaultdict(float)
        below = None
        boxes = []
        while position < len(shapes) and shapes[position][0] <= shape_id:
            _, layer, value, box = shapes[position]
            if layer is not None:
                lengths[layer] += value
                boxes.append((layer, box))
            elif value is not None:
                below = value
            position += 1
        if not lengths and below is not None:
            # a segment of vias alone takes the lower layer of its last via
            lengths[below] = 1.0
        found[node] = dict(lengths)
        node_boxes[(net.getId(), node)] = boxes
    return found


# wire rectangles of each node, (net id, node) to [(layer, box)]
node_boxes = {}


def gap(first, second):
    """Distance between two rectangles, 0 where they touch or overlap"""
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx * dx + dy * dy) ** 0.5


def chosen_classes(level, clock_log, split):
    """Clock nets by class from a crosstalk session's clocknet lines, and
    the data nets of the split's worst paths that lie in this level."""
    classes = {}
    for line in open(clock_log):
        if line.startswith("clocknet "):
            words = line.split()
            classes.setdefault("clock " + words[1], []).append(words[2])
            # the top's trunks apart from the tiles' branches
            if words[1] == "trunks_and_branches":
                part = "tile branches" if re.match(r"^u_tile_\d+_", words[2]) else "trunks"
                classes.setdefault("clock %s" % part, []).append(words[2])
    if not classes:
        raise ValueError("no clocknet line in %s" % clock_log)
    if split:
        for record in json.load(open(split)):
            for net, _, _ in record["stages"]["data_stages"]:
                inside = re.match(r"^u_tile_\d+/(.*)$", net)
                if record["level"] == "flat":
                    where, name = ("tile", inside.group(1)) if inside else ("top", net)
                else:
                    where, name = record["level"], net
                if where == level:
                    key = "data %s %s" % (record["level"], record["class"])
                    if name not in classes.setdefault(key, []):
                        classes[key].append(name)
    return classes


def aggressor_kind(net, clock_nets, tile_master):
    """Clock, dq_* wire, tile port net (the spine's and the configuration
    wires), long net (100 um or more) or other"""
    name = net.getName()
    if name in clock_nets:
        return "clock"
    if name.startswith("dq_"):
        return "dq"
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() == tile_master:
            pin = iterm.getMTerm().getName()
            return "dq" if pin.startswith("dq_") else "tile port"
    for bterm in net.getBTerms():
        if bterm.getName().startswith("dq_"):
            return "dq"
    wire = net.getWire()
    if wire is not None and wire.getLength() >= 100 * net.getBlock().getDbUnitsPerMicron():
        return "long"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("top", "tile"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--platform-tcl", default="flow/common/load.tcl")
    parser.add_argument("--clock-log", required=True, help="crosstalk session log with the clocknet lines")
    parser.add_argument("--split", help="split.json of checks/crosstalk_split.py, for the data nets")
    parser.add_argument("--spef", required=True, help="sign-off's SPEF, to compare each net's total coupling")
    parser.add_argument("--tile", default="minotaur_tile")
    parser.add_argument("--out", required=True, help="JSON written with the split")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        for path in (args.odb, args.rules, args.clock_log, args.spef) + ((args.split,) if args.split else ()):
            if not os.path.isfile(path):
                raise ValueError("missing file %s" % path)
        classes = chosen_classes(args.level, args.clock_log, args.split)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1
    clock_nets = {name for cls, names in classes.items() if cls.startswith("clock ") for name in names}

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    design.evalTclString("source %s" % args.platform_tcl)
    design.evalTclString("set_cut_resistances")
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString("extract_parasitics -ext_model_file %s" % args.rules)
    block = design.getBlock()

    chosen = {}
    missing = []
    for cls, names in classes.items():
        for name in names:
            net = block.findNet(name)
            if net is None:
                missing.append(name)
                continue
            chosen.setdefault(net.getId(), (net, set()))[1].add(cls)
    if missing:
        print("FAIL %d nets not in the database, first %s" % (len(missing), missing[:5]))
        return 1

    layers_of = {}

    def layers(net, node):
        if net.getId() not in layers_of:
            layers_of[net.getId()] = node_layers(net)
        return layers_of[net.getId()].get(node)

    # Every coupling capacitance, from the chosen net's side. Exact pairs
    # are those whose two nodes each close wire on one layer alone.
    per_net = {}
    for net_id, (net, _) in chosen.items():
        per_net[net_id] = {"name": net.getName(), "total": 0.0, "pairs": defaultdict(float),
                           "exact": defaultdict(float), "approximate": 0.0, "unplaced": 0.0,
                           "aggressors": defaultdict(float), "ground": net.getTotalCapacitance(0)}
    kinds = {}
    gaps = []
    for seg in block.getCCSegs():
        source = seg.getSourceCapNode()
        target = seg.getTargetCapNode()
        value = seg.getCapacitance(0)
        for mine, other in ((source, target), (target, source)):
            net = mine.getNet()
            if net.getId() not in per_net:
                continue
            record = per_net[net.getId()]
            record["total"] += value
            other_net = other.getNet()
            record["aggressors"][other_net.getName()] += value
            if other_net.getName() not in kinds:
                kinds[other_net.getName()] = aggressor_kind(other_net, clock_nets, args.tile)
            victim = layers(net, mine.getNode())
            aggressor = layers(other_net, other.getNode())
            if not victim or not aggressor:
                record["unplaced"] += value
                continue
            exact = len(victim) == 1 and len(aggressor) == 1
            if exact and len(gaps) < 20000:
                mine_boxes = node_boxes.get((net.getId(), mine.getNode()), [])
                other_boxes = node_boxes.get((other_net.getId(), other.getNode()), [])
                if mine_boxes and other_boxes:
                    gaps.append((min(gap(a, b) for _, a in mine_boxes for _, b in other_boxes), value,
                                 next(iter(victim)) == next(iter(aggressor))))
            if not exact:
                record["approximate"] += value
            victim_total = sum(victim.values())
            aggressor_total = sum(aggressor.values())
            for victim_layer, victim_length in victim.items():
                for aggressor_layer, aggressor_length in aggressor.items():
                    key = "%s %s" % (victim_layer, aggressor_layer)
                    part = value * victim_length / victim_total * aggressor_length / aggressor_total
                    record["pairs"][key] += part
                    if exact:
                        record["exact"][key] += part

    for net_id, (net, _) in chosen.items():
        lengths = defaultdict(float)
        layers(net, None)
        for node_lengths in layers_of[net_id].values():
            for layer, length in node_lengths.items():
                lengths[layer] += length
        per_net[net_id]["lengths"] = dict(lengths)

    # total coupling of each chosen net against sign-off's SPEF
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from crosstalk import spef_shares
    signoff = spef_shares(args.spef, [record["name"] for record in per_net.values()])
    worst = (0.0, "")
    failures = []
    for record in per_net.values():
        found = signoff.get(record["name"])
        if found is None:
            if record["total"] > 0:
                failures.append("%s has coupling but no entry in %s" % (record["name"], args.spef))
            continue
        theirs = found[2] * 1000
        deviation = abs(record["total"] - theirs) / max(theirs, 1e-6)
        if deviation > worst[0]:
            worst = (deviation, "%s %.4f fF here, %.4f fF in sign-off" % (record["name"], record["total"], theirs))
    if worst[0] > 0.01:
        failures.append("coupling differs from sign-off's SPEF by %.1f%% (%s)" % (100 * worst[0], worst[1]))

    out = {"level": args.level, "odb": args.odb, "classes": classes, "kinds": kinds, "nets": {}}
    for net_id, record in per_net.items():
        out["nets"][record["name"]] = {
            "classes": sorted(chosen[net_id][1]), "coupling": record["total"], "ground": record["ground"],
            "pairs": dict(record["pairs"]), "exact": dict(record["exact"]), "approximate": record["approximate"],
            "unplaced": record["unplaced"], "lengths": record["lengths"],
            "aggressors": sorted(record["aggressors"].items(), key=lambda item: -item[1])}
    with open(args.out, "w") as stream:
        json.dump(out, stream, indent=1)

    # Report by class
    lines.append("Coupling by layer, %s, from %s (extraction as sign-off's, %d nets chosen)" % (
        args.level, args.odb, len(per_net)))
    lines.append("Total coupling of every chosen net against sign-off's SPEF: largest deviation %.3f%% (%s)" % (
        100 * worst[0], worst[1] or "-"))
    lines += ["", "Share of the coupling (fF) on the victim's own layer, one layer above, one below, further;",
              "exact: both nodes on wire of one layer; approximate: split by wire length", ""]
    lines.append("%-34s %5s %9s %7s %7s %7s %7s %7s %7s  %s" % (
        "class", "nets", "coupling", "same", "above", "below", "further", "exact", "unplaced", "wire by layer"))
    for cls in classes:
        members = [record for record in per_net.values() if cls in chosen[block.findNet(record["name"]).getId()][1]]
        total = sum(record["total"] for record in members)
        buckets = defaultdict(float)
        exact_same = exact_total = 0.0
        wire = defaultdict(float)
        for record in members:
            for key, value in record["pairs"].items():
                victim, aggressor = key.split()
                step = layer_number(aggressor) - layer_number(victim) \
                    if layer_number(aggressor) is not None and layer_number(victim) is not None else 99
                buckets["same" if step == 0 else "above" if step == 1 else "below" if step == -1 else "further"] \
                    += value
            for key, value in record["exact"].items():
                exact_total += value
                victim, aggressor = key.split()
                if victim == aggressor:
                    exact_same += value
            for layer, length in record["lengths"].items():
                wire[layer] += length
        unplaced = sum(record["unplaced"] for record in members)
        wire_total = sum(wire.values()) or 1.0
        wire_text = " ".join("%s:%.0f%%" % (layer, 100 * length / wire_total)
                             for layer, length in sorted(wire.items(), key=lambda item: -item[1])
                             if length >= 0.05 * wire_total)
        share = lambda value: "%6.1f%%" % (100 * value / total) if total else "%7s" % "-"
        lines.append("%-34s %5d %9.2f %s %s %s %s %s %s  %s" % (
            cls, len(members), total, share(buckets["same"]), share(buckets["above"]), share(buckets["below"]),
            share(buckets["further"]), share(exact_total), share(unplaced), wire_text))
        if exact_total:
            lines.append("%-34s exact pairs alone: %.1f%% on the same layer" % ("", 100 * exact_same / exact_total))
    lines += ["", "Aggressors of each clock class by kind (share of the class's coupling)", ""]
    for cls in classes:
        if not cls.startswith("clock "):
            continue
        members = [record for record in per_net.values() if cls in chosen[block.findNet(record["name"]).getId()][1]]
        total = sum(record["total"] for record in members) or 1.0
        by_kind = defaultdict(float)
        by_net = defaultdict(float)
        for record in members:
            for name, value in record["aggressors"].items():
                by_kind[kinds[name]] += value
                by_net[name] += value
        lines.append("%-34s %s" % (cls, "  ".join("%s %.1f%%" % (kind, 100 * value / total)
                                                   for kind, value in sorted(by_kind.items(), key=lambda i: -i[1]))))
        top = sorted(by_net.items(), key=lambda item: -item[1])[:5]
        lines.append("%-34s largest: %s" % ("", ", ".join("%s (%s) %.1f%%" % (name, kinds[name], 100 * value / total)
                                                          for name, value in top)))
    # Known answer: a coupling capacitance between two wires of one layer
    # each must join wires that lie side by side, a few tracks apart at
    # most, and the layers as found must agree with that.
    units = block.getDbUnitsPerMicron()
    lines += ["", "Check of the layers found, on %d coupling capacitances whose nodes each lie on one layer:" % len(gaps)]
    if gaps:
        ordered = sorted(distance for distance, _, _ in gaps)
        same = sum(1 for _, _, flag in gaps if flag)
        lines.append("  %d on the same layer; distance between the two nodes' wires: median %.3f um, 99th percentile"
                     " %.3f um, largest %.3f um" % (same, ordered[len(ordered) // 2] / units,
                                                    ordered[int(0.99 * (len(ordered) - 1))] / units,
                                                    ordered[-1] / units))
        if ordered[int(0.99 * (len(ordered) - 1))] > 2.0 * units:
            failures.append("coupled nodes lie more than 2 um apart: the layers found do not hold")
    else:
        failures.append("no coupling capacitance with single-layer nodes to check the layers on")
    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS coupling of %d nets split by layer; totals as sign-off's SPEF within 1%%" % len(per_net))
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as stream:
        stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    # the interpreter of openroad reports a SystemExit as an error, so the
    # status goes out directly
    code = main()
    sys.stdout.flush()
    os._exit(code)
