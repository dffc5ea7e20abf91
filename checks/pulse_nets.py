#!/usr/bin/env python3
"""The data nets that the crosstalk check finds at or over half the supply,
described from the layout and compared between two layouts.

For each net of a list written by 'checks/crosstalk.py --over-list' it reads
the final DEF: whether the net keeps a non-default rule, its wire by layer,
and the stage that made it (present in the placed DEF, added by the route
stage's repair, or added by the ECO). Nets are matched between two
layouts by the pins of named instances that they reach (registers, SRAMs,
tiles and ports keep their names across layouts; repair buffers do not).
An analysis for the run records, not a check: it judges nothing."""
import argparse
import collections
import re
import sys

from crosstalk_split import def_layers, layer_text

NAMED = re.compile(r"^(u_|PIN$)|\$")


def def_nets(path):
    """Connections and rule of every net in a DEF's NETS section:
    {net: (set of (instance, pin), rule or None)}."""
    nets = {}
    inside = False
    name = None
    text = []

    def close():
        if name is None:
            return
        body = " ".join(text)
        body = body.split(" + ROUTED", 1)[0]
        pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split(" + ", 1)[0]))
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        nets[name] = ({(inst.replace("\\", ""), pin) for inst, pin in pins}, rule.group(1) if rule else None)

    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                close()
                break
            words = line.split()
            if words and words[0] == "-":
                close()
                name = words[1].replace("\\", "")
                text = [line.strip()]
            elif name is not None and len(text) < 400 and "ROUTED" not in " ".join(text[-1:]):
                text.append(line.strip())
    if not inside:
        raise ValueError("%s has no NETS section" % path)
    return nets


def read_over(path):
    over = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise ValueError("unreadable line in %s: %s" % (path, line.strip()))
        if words[0] == "top":
            over[words[1]] = float(words[2])
    return over


def describe(over_path, final_def, placed_def, before_eco_def):
    over = read_over(over_path)
    final = def_nets(final_def)
    placed = set(def_nets(placed_def))
    before_eco = set(def_nets(before_eco_def))
    layers = def_layers(final_def, set(over))
    rows = []
    for net, peak in over.items():
        if net not in final:
            raise ValueError("net %s is not in %s" % (net, final_def))
        pins, rule = final[net]
        origin = "placed" if net in placed else "route" if net in before_eco else "eco"
        key = frozenset((inst, pin) for inst, pin in pins if NAMED.search(inst))
        rows.append({"net": net, "peak": peak, "rule": rule or "-", "origin": origin, "key": key,
                     "layers": layer_text(layers.get(net, {})),
                     "length": sum(layers.get(net, {}).values()) / 1000.0})
    return rows


def group(key):
    """A short name for the instances a net reaches: the first named
    instance with its indices taken out."""
    names = sorted(inst for inst, pin in key)
    if not names:
        return "(repair cells only)"
    return re.sub(r"\[\d+\]", "[]", names[0].split("$")[0]).rsplit(".", 1)[0]


def summary(title, rows):
    lines = ["%s: %d nets" % (title, len(rows))]
    for label, field in (("by rule", "rule"), ("by stage that made the net", "origin")):
        counts = collections.Counter(row[field] for row in rows)
        lines.append("  %s: %s" % (label, ", ".join("%s %d" % pair for pair in counts.most_common())))
    counts = collections.Counter(row["layers"].split(":")[0] for row in rows)
    lines.append("  by longest layer: %s" % ", ".join("%s %d" % pair for pair in counts.most_common()))
    counts = collections.Counter(group(row["key"]) for row in rows)
    lines.append("  by the instances reached (first 12):")
    for name, count in counts.most_common(12):
        lines.append("    %4d  %s" % (count, name))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--over", nargs=2, required=True, metavar=("OLD", "NEW"),
                        help="the --over-list files of the two layouts")
    parser.add_argument("--final-def", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--placed-def", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--before-eco-def", nargs=2, required=True, metavar=("OLD", "NEW"),
                        help="the DEF written at the ECO's bound round, after its first rounds")
    parser.add_argument("--names", nargs=2, default=("old", "new"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        old = describe(args.over[0], args.final_def[0], args.placed_def[0], args.before_eco_def[0])
        new = describe(args.over[1], args.final_def[1], args.placed_def[1], args.before_eco_def[1])
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    old_keys = {row["key"] for row in old if row["key"]}
    lines = []
    lines += summary("%s: top data nets at or over half the supply" % args.names[0], old)
    lines += summary("%s: top data nets at or over half the supply" % args.names[1], new)
    added = [row for row in new if not row["key"] or row["key"] not in old_keys]
    kept = [row for row in new if row["key"] and row["key"] in old_keys]
    lines += [""] + summary("%s: nets whose named pins no net over the threshold reaches in %s"
                            % (args.names[1], args.names[0]), added)
    lines += summary("%s: nets whose named pins a net over the threshold reaches in %s too"
                     % (args.names[1], args.names[0]), kept)
    lines += ["", "%s, every net over the threshold: peak, rule, stage, length um, layers, net, instances"
              % args.names[1]]
    for row in sorted(new, key=lambda row: -row["peak"]):
        lines.append("%5.1f%% %-12s %-6s %7.1f  %-20s %-12s %s" % (
            row["peak"], row["rule"], row["origin"], row["length"], row["layers"], row["net"], group(row["key"])))
    text = "\n".join(lines)
    print(text)
    with open(args.report, "w") as stream:
        stream.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
