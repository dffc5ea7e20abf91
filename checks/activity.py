#!/usr/bin/env python3
"""Switching activity of a placed netlist from an RTL simulation window."""
import argparse
import re
import sys

import def_reader

# Registers keep their RTL names in the netlist with a cell suffix
# (value[10]$_SDFF_PP0_), so the RTL bit is the name ahead of "$_".
REGISTER_SUFFIX = re.compile(r"^(.+?)\$_\w+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_window(log_path):
    with open(log_path) as stream:
        text = stream.read()
    match = re.search(r"^WINDOW (\w+) start_ns ([\d.]+) end_ns ([\d.]+) cycles (\d+) "
                      r"valid (\d+) output (\d+) errors (\d+)", text, re.M)
    if not match:
        sys.exit("FAIL %s has no WINDOW line" % log_path)
    kind, start, end, cycles, valid, output, errors = match.groups()
    if int(errors) or re.search(r"BENCH FAIL|%Error", text):
        sys.exit("FAIL %s: the bench reported errors before the window closed" % log_path)
    return {"kind": kind, "start_ps": round(float(start) * 1000), "end_ps": round(float(end) * 1000),
            "cycles": int(cycles), "valid": int(valid), "output": int(output)}


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Target:
    """The pins of one placed netlist that an RTL signal bit can annotate."""

    def __init__(self, def_path, scope, output, macros):
        self.scope = scope
        self.output = output
        design = def_reader.read_def(def_path)
        self.pins = []
        self.flops = 0
        self.unmatched = []
        for port, direction in sorted(design["ports"].items()):
            if direction == "INPUT":
                self.pins.append(("port", port, port, False))
        for inst, master in sorted(design["components"].items()):
            if master not in macros:
                raise def_reader.ParseError("%s: master %s is in no LEF" % (def_path, master))
            outputs = [pin for pin, direction in macros[master].items() if direction == "OUTPUT"]
            if def_reader.FLIP_FLOP.match(master):
                self.flops += 1
                match = REGISTER_SUFFIX.match(inst)
                for pin in outputs:
                    if match:
                        self.pins.append(("flop", inst + "/" + pin, match.group(1), pin == "QN"))
                    else:
                        self.unmatched.append(inst + "/" + pin)
            elif def_reader.CLOCK_GATE.match(master) or "_ASAP7_" not in master:
                # Clock gates, SRAMs and tiles are instantiated with RTL
                # names, so their output pins are RTL signals of their own.
                for pin in outputs:
                    self.pins.append(("cell", inst + "/" + pin, inst + "." + pin, False))

    def wanted(self):
        for _, _, signal, _ in self.pins:
            yield self.scope + "." + signal


def read_header(stream):
    """Maps each full signal name to (code, msb, lsb), with the time unit in ps."""
    scope = []
    names = {}
    unit_ps = None
    pending = ""
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$timescale":
            match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}
            unit_ps = int(match.group(1)) * scale[match.group(2)]
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6:
                match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                if match:
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) else msb
            names[".".join(scope + [name])] = (code, msb, lsb)
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        raise def_reader.ParseError("VCD has no $timescale")
    return names, unit_ps


def count_toggles(vcd_path, targets, window):
    """Toggles and time high of every wanted bit inside the window."""
    with open(vcd_path) as stream:
        names, unit_ps = read_header(stream)
        bits = {}
        for target in targets:
            for signal in target.wanted():
                base, bit = split_bit(signal)
                if signal in names:
                    bits[signal] = (names[signal], None)
                elif bit is not None and base in names:
                    bits[signal] = (names[base], bit)
        codes = {code: (msb, lsb) for (code, msb, lsb), _ in bits.values()}

        start = window["start_ps"] / unit_ps
        end = window["end_ps"] / unit_ps
        value = {}
        since = {}
        toggles = {code: {} for code in codes}
        high = {code: {} for code in codes}
        now = 0

        def change(code, new):
            old = value.get(code)
            if old is not None and now > start:
                span = now - max(since[code], start)
                ones = old
                counts = high[code]
                while ones:
                    low = ones & -ones
                    index = low.bit_length() - 1
                    counts[index] = counts.get(index, 0) + span
                    ones ^= low
                flips = old ^ new
                counts = toggles[code]
                while flips:
                    low = flips & -flips
                    index = low.bit_length() - 1
                    counts[index] = counts.get(index, 0) + 1
                    flips ^= low
            value[code] = new
            since[code] = now

        for line in stream:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if now > end:
                    break
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in codes:
                    change(code, 1 if head == "1" else 0)
            elif head == "b":
                digits, code = line[1:].split()
                if code in codes:
                    change(code, int(re.sub("[xzXZ]", "0", digits), 2))
        for code in list(value):
            now = end
            change(code, value[code])

    span = end - start
    results = {}
    for signal, ((code, msb, lsb), bit) in bits.items():
        if code not in value:
            continue
        if bit is None:
            index = 0
        elif lsb <= bit <= msb:
            index = bit - lsb
        elif msb <= bit <= lsb:
            index = lsb - bit
        else:
            continue
        results[signal] = (toggles[code].get(index, 0), high[code].get(index, 0) / span)
    return results


def write_target(target, results, window):
    seconds = (window["end_ps"] - window["start_ps"]) * 1e-12
    annotated = {"port": 0, "flop": 0, "cell": 0}
    missing = []
    total_toggles = 0
    with open(target.output, "w") as stream:
        stream.write("# %s, %d cycles: kind, name, transitions per second, duty\n"
                     % (target.scope, window["cycles"]))
        for kind, pin, signal, inverted in target.pins:
            found = results.get(target.scope + "." + signal)
            if found is None:
                missing.append(pin)
                continue
            toggles, duty = found
            total_toggles += toggles
            if inverted:
                duty = 1.0 - duty
            annotated[kind] += 1
            stream.write("%s {%s} %.6g %.4f\n" % ("port" if kind == "port" else "pin", pin,
                                                 toggles / seconds, min(max(duty, 0.0), 1.0)))
    ports = sum(1 for pin in target.pins if pin[0] == "port")
    cells = sum(1 for pin in target.pins if pin[0] == "cell")
    summary = ("ACTIVITY %s ports %d/%d flop_outputs %d/%d gate_and_macro_outputs %d/%d "
               "flops_unnamed %d toggles %d"
               % (target.scope, annotated["port"], ports, annotated["flop"], target.flops,
                  annotated["cell"], cells, len(target.unmatched), total_toggles))
    with open(target.output + ".missing", "w") as stream:
        stream.write("".join(name + "\n" for name in target.unmatched + missing))
    return summary, annotated, total_toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the WINDOW line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", nargs=3, action="append", required=True,
                        metavar=("DEF", "SCOPE", "TCL"))
    parser.add_argument("--min-flop-share", type=float, default=0.9)
    args = parser.parse_args()

    window = read_window(args.log)
    if window["kind"] == "idle" and (window["valid"] or window["output"]):
        sys.exit("FAIL %s: the idle window has %d valid beats and %d output cycles"
                 % (args.log, window["valid"], window["output"]))
    if window["kind"] == "sustained" and window["valid"] != window["cycles"]:
        sys.exit("FAIL %s: the sustained window has a beat in only %d of %d cycles"
                 % (args.log, window["valid"], window["cycles"]))
    macros = def_reader.read_lef_pins(args.lef)
    targets = [Target(def_path, scope, output, macros) for def_path, scope, output in args.target]
    results = count_toggles(args.vcd, targets, window)

    # A tile behind a closed gate may not toggle at all, but the run as a
    # whole always carries the clock.
    failed = False
    all_toggles = 0
    for target in targets:
        summary, annotated, total = write_target(target, results, window)
        print(summary)
        all_toggles += total
        if target.flops and annotated["flop"] < args.min_flop_share * target.flops:
            print("FAIL %s: %d of %d flip-flop outputs annotated, %.0f%% required"
                  % (target.scope, annotated["flop"], target.flops, 100 * args.min_flop_share))
            failed = True
        if not annotated["port"]:
            print("FAIL %s: no port annotated" % target.scope)
            failed = True
    if not all_toggles:
        print("FAIL no annotated signal toggles in the window")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (def_reader.ParseError, OSError) as error:
        sys.exit("FAIL %s" % error)
