#!/usr/bin/env python3
"""Flat setup and hold of the top with its tiles, in every mode and at both corners."""
import argparse
import os
import sys

import flat_session
from flat_session import CheckError

MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_session.add_arguments(parser)
    parser.add_argument("--sdc-pattern", default="constraints/minotaur_dg.%s.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        environment = flat_session.flat_environment(args)
        lines.append("Flat timing of %s with %d x %s" % (args.top, args.tiles, args.tile))
        for label, path in zip(("top netlist", "tile netlist", "top parasitics", "tile parasitics"), args.sources):
            lines.append("  %-16s %s%s" % (label, path, ", " + flat_session.layout_of(path)
                                            if path.endswith(".v") else ""))
        sessions = {}
        for mode in args.modes:
            sdc = flat_session.need_file(args.sdc_pattern % mode)
            for corner in CORNERS:
                sessions["%s_%s" % (mode, corner)] = {"FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_SDC": sdc}
        results = flat_session.run_sessions(args.timer, "checks/flat_timing.tcl", sessions, environment,
                                            args.work, args.jobs)
    except CheckError as error:
        results = {}
        failures.append(str(error))

    if results:
        lines += ["", "Slack in ps; WNS and TNS of setup, worst and total of hold, and the worst across a tile edge",
                  "",
                  "%-6s %-5s %9s %10s %6s %9s %10s %6s %10s %10s %6s" % (
                      "mode", "corner", "setup WNS", "setup TNS", "fails", "hold WNS", "hold TNS", "fails",
                      "edge setup", "edge hold", "time")]
        boundary = []
        for name in sessions:
            failure = flat_session.session_failure(name, results[name])
            if failure:
                failures.append(failure)
                lines.append("%-12s FAIL, see %s" % (name, os.path.join(args.work, name + ".log")))
                continue
            found = flat_session.summary(results[name][1])
            lines.append("%-6s %-6s %9s %10s %6s %9s %10s %6s %10s %10s %5.0fs" % (
                found["mode"], found["corner"], found["setup_wns"], found["setup_tns"], found["setup_violations"],
                found["hold_wns"], found["hold_tns"], found["hold_violations"], found["setup_boundary"],
                found["hold_boundary"], results[name][2]))
            for check in ("setup", "hold"):
                boundary.append("  %s %s: %s ps from %s to %s" % (
                    name, check, found[check + "_boundary"], found[check + "_boundary_from"],
                    found[check + "_boundary_to"]))
                if float(found[check + "_wns"]) < 0:
                    failures.append("%s: %s slack %s ps, %s endpoints" % (
                        name, check, found[check + "_wns"], found[check + "_violations"]))
        lines += ["", "Worst path across a tile edge, by mode and corner"] + boundary
        lines += ["", "Paths in full: %s/MODE_CORNER.log" % args.work]

    lines.append("")
    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS setup and hold met in %d modes at both corners" % len(args.modes))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
