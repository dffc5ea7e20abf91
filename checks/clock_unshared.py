#!/usr/bin/env python3
"""Unshared clock delay of each class's worst path in the crosstalk check's
session logs: the launch and capture clock arrivals past the last pin that
the two clock paths share."""

import argparse
import re
import sys

STAGE = re.compile(r"^\s+(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)")


def clock_paths(lines):
    """Launch and capture clock stages (pin, arrival) of one expanded path."""
    launch, capture, current = [], [], None
    for line in lines:
        if "clock source latency" in line:
            current = launch if current is None else capture
            continue
        if current is None:
            continue
        match = STAGE.match(line)
        if not match:
            if "data arrival time" in line and current is launch:
                current = "data"
            continue
        if current == "data":
            continue
        pin, time = match.group(3), float(match.group(2))
        current.append((pin, time))
        # the launch clock ends at the first register or tile clock pin
        if current is launch and re.search(r"/(CLK|clk)$", pin):
            current = "data"
    return launch, capture


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="session logs of make crosstalk")
    args = parser.parse_args()
    failed = False
    for log in args.logs:
        try:
            text = open(log).read().splitlines()
        except OSError as error:
            print("FAIL %s: %s" % (log, error))
            failed = True
            continue
        blocks, current = [], None
        for line in text:
            if line.startswith("path "):
                current = [line]
            elif line.startswith("endpath") and current is not None:
                blocks.append(current)
                current = None
            elif current is not None:
                current.append(line)
        if not blocks:
            print("FAIL %s: no expanded path" % log)
            failed = True
        for block in blocks:
            name = block[0][5:]
            launch, capture = clock_paths(block[1:])
            if not launch or not capture:
                print("FAIL %s %s: no clock path read" % (log, name))
                failed = True
                continue
            capture_pins = {pin for pin, _ in capture}
            common = None
            for pin, time in launch:
                if pin in capture_pins:
                    common = pin
            start = dict(launch).get(common, 0.0)
            end_start = dict(capture).get(common, 0.0)
            print("%s %-32s common %-40s launch %7.1f capture %7.1f" % (
                log.rsplit("/", 1)[-1], name, common or "port", launch[-1][1] - start,
                capture[-1][1] - end_start))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
