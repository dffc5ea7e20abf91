#!/usr/bin/env python3
"""Annotation and timing checks of one poppy run with SDF.

Reads the run's log for the [sdf] summary line and the -tchk_report file for
the violations. A violation passes only at a register that one of the --allow
texts names, such as the first stage of a synchronizer."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="output of poppy sim")
    parser.add_argument("--report", required=True, help="file given to -tchk_report")
    parser.add_argument("--allow", nargs="*", default=[], help="texts of instance names allowed to violate")
    args = parser.parse_args()

    problems = []
    summary = None
    for line in open(args.log):
        if line.startswith("[sdf] "):
            summary = line
    if summary is None:
        print("FAIL no [sdf] summary in %s, so no SDF was annotated" % args.log)
        return 1
    cells = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", summary)
    unresolved = re.search(r"(\d+) unresolved", summary)
    errors = re.search(r"parse errors (\d+)", summary)
    looser = re.search(r"\((\d+) looser than their own limit", summary)
    infeasible = re.search(r"(\d+) infeasible", summary)
    if not cells or not unresolved or not errors:
        print("FAIL unreadable [sdf] summary: %s" % summary.strip())
        return 1
    matched, total, _, mismatched = (int(value) for value in cells.groups())
    if matched != total or int(mismatched):
        problems.append("%d of %d cells matched, %d of another type" % (matched, total, mismatched))
    if int(unresolved.group(1)):
        problems.append("%s interconnects unresolved" % unresolved.group(1))
    if int(errors.group(1)):
        problems.append("%s SDF parse errors" % errors.group(1))

    try:
        rows = [line.rstrip("\n").split("\t") for line in open(args.report)][1:]
    except OSError as error:
        print("FAIL %s" % error)
        return 1
    allowed = [row for row in rows if any(text in row[1] for text in args.allow)]
    others = [row for row in rows if row not in allowed]
    if others:
        first = others[0]
        problems.append("%d timing-check violations, first %s %s at %s ps" % (len(others), first[3], first[1], first[0]))

    # Negative limits: some checks run looser than their own limit or are infeasible
    line = ("%d of %d cells annotated, checks looser than their limit %s, infeasible %s; "
            "%d timing-check violations, %d of them allowed"
            % (matched, total, looser.group(1) if looser else "0", infeasible.group(1) if infeasible else "0",
               len(rows), len(allowed)))
    if problems:
        print("FAIL %s: %s" % (line, "; ".join(problems)))
        return 1
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
