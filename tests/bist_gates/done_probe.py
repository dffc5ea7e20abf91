#!/usr/bin/env python3
"""Probe module that brings the BIST done register up to the bench."""
import argparse
import re
import sys

BENCH_DUT = "bist_gates_tb.dut"
REGISTER = "u_mbist.done"
QN_CELL = re.compile(r"^(SDFH|SDFL|DFFHQN|DFFLQN|DFFASRHQN)x")
Q_CELL = re.compile(r"^DFF[HL]Qx")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="top netlist; without it the probe reads the RTL signal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.netlist:
        pattern = re.compile(r"^\s*(\w+)\s+(\\%s\S*)\s+\(" % re.escape(REGISTER))
        found = []
        with open(args.netlist) as stream:
            for line in stream:
                match = pattern.match(line)
                if match:
                    found.append(match.groups())
        if len(found) != 1:
            print("FAIL %d cells named %s* in %s, expected one" % (len(found), REGISTER, args.netlist))
            return 1
        cell, name = found[0]
        if QN_CELL.match(cell):
            expression = "~%s.%s .QN" % (BENCH_DUT, name)
        elif Q_CELL.match(cell):
            expression = "%s.%s .Q" % (BENCH_DUT, name)
        else:
            print("FAIL %s is a %s, which is no known flip-flop" % (name, cell))
            return 1
    else:
        expression = "%s.bist_done" % BENCH_DUT

    with open(args.out, "w") as stream:
        stream.write("module bist_done_probe (output wire done);\n")
        stream.write("  assign done = %s;\n" % expression)
        stream.write("endmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
