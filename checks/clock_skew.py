#!/usr/bin/env python3
"""Clock insertion delay and skew of the flat top with its tiles, at both corners."""
import argparse
import os
import sys

import flat_session
from flat_session import CheckError

CORNERS = ("slow", "fast")
PERIOD_PS = 909.0
# Sign-off's bound for registers on port paths on ASAP7: within 5% of the
# period or 30 ps of their mean, whichever is wider. The port budgets count
# from the mean arrival, so a register further off eats into its budget.
PORT_BOUND_PS = max(0.05 * PERIOD_PS, 30.0)
# The paths between clk and axi_clk carry the difference of the two trees
# on top of the 20 ps allowed at the ports, so the trees' means are held to
# the same bound.
AXI_BOUND_PS = PORT_BOUND_PS


def groups(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["group"] and len(words) == 10:
            found[words[1]] = {"count": int(words[3]), "mean": float(words[5]), "min": float(words[7]),
                               "max": float(words[9])}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_session.add_arguments(parser)
    parser.add_argument("--sdc", default="constraints/minotaur_dg.func.sdc")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        environment = flat_session.flat_environment(args)
        sdc = flat_session.need_file(args.sdc)
        sessions = {corner: {"FLAT_CORNER": corner, "FLAT_SDC": sdc} for corner in CORNERS}
        results = flat_session.run_sessions(args.timer, "checks/clock_skew.tcl", sessions, environment,
                                            args.work, args.jobs)
    except CheckError as error:
        failures.append(str(error))
        results = {}

    if results:
        lines.append("Clock insertion delay of %s with %d x %s, %s, ps midway between early and late"
                     % (args.top, args.tiles, args.tile, args.sdc))
        for label, path in zip(("top netlist", "tile netlist", "top parasitics", "tile parasitics"), args.sources):
            lines.append("  %-16s %s%s" % (label, path, ", " + flat_session.layout_of(path)
                                            if path.endswith(".v") else ""))
        lines.append("Bounds: port registers within %.1f ps of their mean, axi_clk's mean within %.1f ps of clk's"
                     % (PORT_BOUND_PS, AXI_BOUND_PS))
    for corner in CORNERS if results else ():
        failure = flat_session.session_failure(corner, results[corner])
        if failure:
            failures.append(failure)
            continue
        found = groups(results[corner][1])
        lines += ["", "%s corner (%.0f s)" % (corner, results[corner][2]),
                  "%-22s %6s %8s %8s %8s %8s" % ("registers", "count", "mean", "min", "max", "spread")]
        for name, group in found.items():
            lines.append("%-22s %6d %8.1f %8.1f %8.1f %8.1f" % (name, group["count"], group["mean"], group["min"],
                                                             group["max"], group["max"] - group["min"]))
        missing = [name for name in ("clk_own", "clk_ports", "axi_clk_own") if name not in found]
        if missing:
            failures.append("%s: no figures for %s" % (corner, " ".join(missing)))
            continue
        ports = found["clk_ports"]
        off = max(ports["max"] - ports["mean"], ports["mean"] - ports["min"])
        lines.append("port registers: furthest %.1f ps from their mean" % off)
        if "clk_pg_inputs" in found and "clk_dq_outputs" in found:
            lines.append("  of which the dq_* output registers' mean is %+.1f ps from the pg_* input registers'"
                         % (found["clk_dq_outputs"]["mean"] - found["clk_pg_inputs"]["mean"]))
        if off > PORT_BOUND_PS:
            failures.append("%s: a port register is %.1f ps from the port registers' mean, over %.1f ps"
                            % (corner, off, PORT_BOUND_PS))
        gap = found["axi_clk_own"]["mean"] - found["clk_own"]["mean"]
        lines.append("axi_clk: mean %.1f ps against clk's %.1f ps at the top's registers, %+.1f ps"
                     % (found["axi_clk_own"]["mean"], found["clk_own"]["mean"], gap))
        if abs(gap) > AXI_BOUND_PS:
            failures.append("%s: axi_clk's mean insertion is %+.1f ps from clk's, over %.1f ps"
                            % (corner, gap, AXI_BOUND_PS))
        lines.append("log: %s" % os.path.join(args.work, corner + ".log"))

    lines.append("")
    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS port registers and axi_clk within their bounds at both corners")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
