#!/usr/bin/env python3
"""The top-level bench with its two-tile run taking any pair of tiles."""
import argparse
import os
import re
import sys

TASK = re.compile(r"^  task automatic test_two_tiles\(\);\n.*?^  endtask\n", re.M | re.S)

# Each text must occur exactly once in the task
SUBSTITUTIONS = [
    ("  task automatic test_two_tiles();\n",
     "  // Pair of tiles, from +pair_tiles=HEX\n"
     "  bit [7:0] pair_tiles = 8'h00;\n"
     "\n"
     "  task automatic test_two_tiles();\n"
     "    if (!$value$plusargs(\"pair_tiles=%h\", pair_tiles) || $countones(pair_tiles) != 2)\n"
     "      $fatal(1, \"give the pair as +pair_tiles=HEX with exactly two bits set\");\n"),
    ("    reg_write(16'h0000, 32'h03);\n",
     "    reg_write(16'h0000, {24'd0, pair_tiles});\n"),
    ("    sustained_window(\"two_tiles\", 8'h03, 1'b1);\n",
     "    sustained_window($sformatf(\"pair_%02h\", pair_tiles), pair_tiles, 1'b1);\n"),
]


class DeriveError(Exception):
    pass


def derive(text, where):
    tasks = TASK.findall(text)
    if len(tasks) != 1:
        raise DeriveError("%s: %d tasks test_two_tiles, expected one" % (where, len(tasks)))
    task = tasks[0]

    for old, new in SUBSTITUTIONS:
        count = task.count(old)
        if count != 1:
            raise DeriveError("%s: test_two_tiles holds '%s' %d times, expected once" % (where, old.strip(), count))
        task = task.replace(old, new)
    return text.replace(tasks[0], task)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the top-level bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = derive(open(args.bench).read(), args.bench)
    except (DeriveError, OSError) as error:
        sys.exit("FAIL %s" % error)
    with open(args.out + ".new", "w") as stream:
        stream.write(text)
    os.replace(args.out + ".new", args.out)
    print("pair bench %s from %s" % (args.out, args.bench))


if __name__ == "__main__":
    main()
