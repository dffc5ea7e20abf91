#!/usr/bin/env python3
"""Clock-tree slew of the flat top against the constraints' -clock_path limits, every mode at both corners."""
import argparse
import glob
import re
import sys

import flat_session
from flat_session import CheckError

MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")


def clock_path_limits(paths):
    """set_max_transition commands with -clock_path, continuation lines joined."""
    found = []
    for path in paths:
        text = re.sub(r"\\\n", " ", open(path).read())
        for line in text.splitlines():
            command = line.split("#")[0]
            if re.search(r"\bset_max_transition\b", command) and "-clock_path" in command:
                found.append("%s: %s" % (path, command.strip()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_session.add_arguments(parser)
    parser.add_argument("--sdc-glob", default="constraints/*.sdc", help="constraints searched for the limit")
    parser.add_argument("--sdc-pattern", default="constraints/minotaur_dg.%s.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    args = parser.parse_args()

    lines = []
    failures = []
    files = sorted(glob.glob(args.sdc_glob))
    if not files:
        failures.append("no constraints match %s" % args.sdc_glob)
    limits = clock_path_limits(files) if files else []
    results = {}
    if files and not limits:
        lines.append("No constraint in %s sets set_max_transition -clock_path, so there is no clock-tree slew "
                     "limit of the project's own to measure. The library limits and sign-off's clock-pin slew "
                     "check still apply." % args.sdc_glob)
    elif limits:
        lines.append("Clock-path slew limits set in the constraints:")
        lines += ["  " + limit for limit in limits]
        try:
            environment = flat_session.flat_environment(args)
            sessions = {}
            for mode in args.modes:
                sdc = flat_session.need_file(args.sdc_pattern % mode)
                for corner in CORNERS:
                    sessions["%s_%s" % (mode, corner)] = {"FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_SDC": sdc}
            results = flat_session.run_sessions(args.timer, "checks/clock_slew.tcl", sessions, environment,
                                                args.work, args.jobs)
        except CheckError as error:
            failures.append(str(error))

    measured = 0
    if results:
        lines += ["", "%-14s %7s %8s %6s %9s  %s" % ("session", "limits", "pins", "over", "worst ps", "at")]
    for name in sorted(results):
        failure = flat_session.session_failure(name, results[name])
        if failure:
            failures.append(failure)
            continue
        found = flat_session.summary(results[name][1])
        lines.append("%-14s %7s %8s %6s %9s  %s" % (name, found["limits"], found["pins"], found["over"],
                                                   found["worst"], found["at"]))
        measured += int(found["pins"])
        if int(found["over"]):
            over = [line for line in results[name][1].splitlines() if line.startswith("over ")]
            failures.append("%s: %s clock pins over their limit, worst %s" % (name, found["over"], over[0][5:]))
    if results and not measured:
        failures.append("a clock-path limit is set, but no mode's constraints apply it to a clock pin")

    lines.append("")
    for failure in failures:
        lines.append("FAIL %s" % failure)
    if not failures:
        lines.append("PASS %s" % ("no clock-path slew limit is set" if not limits else
                                  "every clock pin within its limit in %d modes at both corners" % len(args.modes)))
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
