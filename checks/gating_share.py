#!/usr/bin/env python3
"""Share of flip-flops whose clock comes through a clock gate."""
import argparse
import collections
import re
import sys

import def_reader

LIMIT = 0.92
# Cells that pass a clock on unchanged, from input A to output Y
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")


class Netlist:
    def __init__(self, path, macros):
        design = def_reader.read_def(path, with_nets=True)
        self.path = path
        self.components = design["components"]
        self.net_of = {}
        self.driver = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.components.get(inst)
                if master is None:
                    raise def_reader.ParseError("%s: net %s reaches unknown instance %s" % (path, net, inst))
                if master not in macros:
                    raise def_reader.ParseError("%s: master %s is in no LEF" % (path, master))
                if macros[master].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def clock_source(self, inst, pin):
        """Follows a clock pin back through buffers and inverters."""
        for _ in range(200):
            net = self.net_of.get((inst, pin))
            if net is None:
                return "unconnected"
            if net not in self.driver:
                return "undriven net %s" % net
            inst, output = self.driver[net]
            if inst == "PIN":
                return "port %s" % output
            master = self.components[inst]
            if def_reader.CLOCK_GATE.match(master):
                # A gate whose enable is tied high never closes, so it counts
                # as a buffer.
                enable = self.driver.get(self.net_of.get((inst, "ENA")))
                if not (enable and enable[0] != "PIN" and self.components[enable[0]].startswith("TIEHI")):
                    return "gate"
                pin = "CLK"
            elif PASSING.match(master):
                pin = "A"
            else:
                return "cell %s" % master
        return "loop"

    def flops(self):
        return sorted(name for name, master in self.components.items() if def_reader.FLIP_FLOP.match(master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile-master", default="minotaur_tile")
    parser.add_argument("--report")
    args = parser.parse_args()

    macros = def_reader.read_lef_pins(args.lef)
    tile = Netlist(args.tile_def, macros)
    top = Netlist(args.top_def, macros)
    lines = []

    tile_sources = collections.Counter(tile.clock_source(flop, "CLK") for flop in tile.flops())
    top_sources = collections.Counter(top.clock_source(flop, "CLK") for flop in top.flops())
    tile_flops = sum(tile_sources.values())
    tile_gated_inside = tile_sources["gate"]
    if not tile_flops or not sum(top_sources.values()):
        raise def_reader.ParseError("no flip-flop found")

    # A tile whose clock pin is itself behind a gate at the top has every
    # flip-flop gated.
    tiles = sorted(name for name, master in top.components.items() if master == args.tile_master)
    if not tiles:
        raise def_reader.ParseError("%s places no %s" % (args.top_def, args.tile_master))
    chip_flops = sum(top_sources.values())
    chip_gated = top_sources["gate"]
    tile_lines = []
    for name in tiles:
        source = top.clock_source(name, "clk")
        gated = tile_flops if source == "gate" else tile_gated_inside
        chip_flops += tile_flops
        chip_gated += gated
        tile_lines.append("  %-10s clock from %-12s %5d of %5d flip-flops gated" % (name, source, gated, tile_flops))

    lines.append("Flip-flops by the source of their clock")
    for label, sources in (("tile", tile_sources), ("top", top_sources)):
        total = sum(sources.values())
        lines.append("")
        lines.append("%s: %d flip-flops, %d behind a gate (%.1f%%)" % (
            label, total, sources["gate"], 100 * sources["gate"] / total))
        for source, count in sources.most_common():
            lines.append("  %-40s %6d" % (source, count))
    lines.append("")
    lines.append("tiles at the top:")
    lines.extend(tile_lines)
    lines.append("")
    share = chip_gated / chip_flops
    verdict = "PASS" if share >= LIMIT else "FAIL"
    lines.append("%s chip: %d of %d flip-flops behind clock gates (%.2f%%), at least %.0f%% required" % (
        verdict, chip_gated, chip_flops, 100 * share, 100 * LIMIT))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except (def_reader.ParseError, OSError) as error:
        sys.exit("FAIL %s" % error)
