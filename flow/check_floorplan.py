#!/usr/bin/env python3
"""Holds a placed tile to its floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

# The floorplan is sized so that the finished cells fill the target share
# of the core. The clock tree and the repairs after placement still add
# about 5% of the synthesized area, so the placed utilization lies up to 5
# points below the target and never above it by more than a point.
UTILIZATION_BELOW = 0.05
UTILIZATION_ABOVE = 0.01
ASPECT_TOLERANCE = 0.03
CLOCK_PIN_CENTRE_TOLERANCE = 0.05
ROUTING_TOP_LAYER = 6
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6"}
PASSING_CELLS = re.compile(r"^(BUF|INV|HB)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def sections(text):
    found = {}
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        found[name] = match.group(1) if match else None
    return found


def read_def(path):
    text = open(path).read()
    design = {"units": None, "die": None, "rows": [], "tracks": set()}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design["units"] = int(match.group(1)) if match else None
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(v) for v in match.groups()) if match else None
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x, y, count_x * max(step_x, 1), count_y))
    for match in re.finditer(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M):
        design["tracks"].add(match.group(1))
    parts = sections(text)
    design["sections"] = {name: part is not None for name, part in parts.items()}
    design["pins"] = parse_pins(parts["PINS"] or "")
    design["components"] = parse_components(parts["COMPONENTS"] or "")
    design["nets"] = parse_nets(parts["NETS"] or "")
    design["special_layers"] = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+)", parts["SPECIALNETS"] or "")
                                if int(width) > 0}
    return design


def parse_pins(text):
    pins = {}
    for entry in text.split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return pins


def parse_components(text):
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", text, re.M | re.S):
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    return components


def parse_nets(text):
    pin_net = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text, re.M | re.S):
        net = match.group(1).replace("\\", "")
        for comp, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            pin_net[(comp.replace("\\", ""), pin.replace("\\", ""))] = net
    return pin_net


def read_chains(path):
    chains = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3],
                           "length": int(words[4]), "parity": int(words[5]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.replace("\\", ""))
    return chains


def column_pins(pin):
    names = ["spine_map[%d]" % pin]
    names += ["dq_data[%d]" % (8 * pin + ui) for ui in range(8)]
    names += ["dq_cmp_en[%d]" % (8 * pin + ui) for ui in range(8)]
    return names


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, passed, failed):
        if condition:
            self.passes.append(passed)
        else:
            self.failures.append(failed)
        return condition


def check_floorplan(design, settings, sizes, check):
    units = design["units"]
    if not check.expect(units and design["die"] and design["rows"], "DEF has units, die and rows",
                        "DEF lacks units, die area or rows"):
        return
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    aspect = float(settings["aspect"])
    check.expect(abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                 "aspect %.3f (die %.2f x %.2f um)" % (width / height, width, height),
                 "aspect %.3f is not %.1f:1 (die %.2f x %.2f um)" % (width / height, aspect, width, height))

    core_x0 = min(r[0] for r in design["rows"])
    core_y0 = min(r[1] for r in design["rows"])
    core_x1 = max(r[0] + r[2] for r in design["rows"])
    row_height = 0.270 * units
    core_y1 = max(r[1] for r in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units / units

    margin = float(settings["core_margin"]) * units
    check.expect(min(core_x0 - x0, core_y0 - y0, x1 - core_x1, y1 - core_y1) >= margin - 1,
                 "core keeps %.2f um from every die edge" % (margin / units),
                 "core comes closer than %.2f um to the die edge" % (margin / units))

    area = 0.0
    missing = set()
    outside = []
    unplaced = []
    for name, comp in design["components"].items():
        if comp["master"] not in sizes:
            missing.add(comp["master"])
            continue
        area += sizes[comp["master"]]
        if comp["x"] is None:
            unplaced.append(name)
        elif not (core_x0 <= comp["x"] < core_x1 and core_y0 <= comp["y"] < core_y1):
            outside.append(name)
    check.expect(design["components"] and not missing, "%d cells with known sizes" % len(design["components"]),
                 "no cells, or cells of unknown size: %s" % " ".join(sorted(missing)[:5]))
    check.expect(not unplaced, "every cell is placed", "%d cells unplaced, first %s" % (len(unplaced), unplaced[:3]))
    check.expect(not outside, "every cell inside the core",
                 "%d cells in the keep-out between core and die, first %s" % (len(outside), outside[:3]))
    target = float(settings["utilization"])
    utilization = area / core_area if core_area else 0
    low = target - UTILIZATION_BELOW
    high = target + UTILIZATION_ABOVE
    check.expect(low <= utilization <= high,
                 "utilization %.1f%% (target %.0f%% once finished)" % (100 * utilization, 100 * target),
                 "utilization %.1f%% is outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high))

    low, high = settings["signal_layers"].split("-")
    check.expect(int(low[1:]) >= 1 and int(high[1:]) <= ROUTING_TOP_LAYER,
                 "signal routing on %s" % settings["signal_layers"],
                 "signal layers %s reach above M%d" % (settings["signal_layers"], ROUTING_TOP_LAYER))
    needed = {"M%d" % n for n in range(int(low[1:]), int(high[1:]) + 1)}
    check.expect(needed <= design["tracks"], "tracks on every routing layer",
                 "no tracks on %s" % " ".join(sorted(needed - design["tracks"])))
    layers = design["special_layers"]
    check.expect(SUPPLY_LAYERS <= layers and max((int(layer[1:]) for layer in layers), default=99) <= ROUTING_TOP_LAYER,
                 "supply grid on %s" % " ".join(sorted(layers)),
                 "supply grid on %s, expected %s and nothing above M%d"
                 % (" ".join(sorted(layers)) or "nothing", " ".join(sorted(SUPPLY_LAYERS)), ROUTING_TOP_LAYER))


def check_pins(design, settings, check):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply and all(pin["layer"] == settings["supply_pin_layer"] for pin in supply.values()),
                 "supply pins on %s" % settings["supply_pin_layer"],
                 "supply pins missing or not on %s" % settings["supply_pin_layer"])

    def side(pin):
        distances = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
        return min(distances, key=distances.get)

    clock_name = settings["clock_pin"]
    clock = pins.get(clock_name)
    if check.expect(clock is not None and clock["x"] is not None, "clock pin placed", "clock pin %s missing" % clock_name):
        centre = (x0 + x1) / 2
        check.expect(side(clock) == "north" and abs(clock["x"] - centre) <= CLOCK_PIN_CENTRE_TOLERANCE * (x1 - x0),
                     "clock pin at the middle of the north edge",
                     "clock pin %s is on the %s edge at x = %.2f um" % (clock_name, side(clock), clock["x"] / units))

    layers = set(settings["pin_layers"].split())
    keepout = float(settings["pin_corner_keepout"]) * units
    wrong_side, wrong_layer, in_corner, unplaced = [], [], [], []
    for name, pin in pins.items():
        if name == clock_name:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        if side(pin) != "south":
            wrong_side.append("%s on the %s edge" % (name, side(pin)))
        if pin["layer"] not in layers:
            wrong_layer.append("%s on %s" % (name, pin["layer"]))
        if pin["x"] - x0 < keepout or x1 - pin["x"] < keepout:
            in_corner.append(name)
    check.expect(not unplaced, "every pin placed", "unplaced pins: %s" % " ".join(unplaced[:5]))
    check.expect(not wrong_side, "every other pin on the south edge", "; ".join(wrong_side[:5]))
    check.expect(not wrong_layer, "south pins on %s" % " and ".join(sorted(layers)), "; ".join(wrong_layer[:5]))
    check.expect(not in_corner, "no pin within %.1f um of a corner" % (keepout / units),
                 "pins in the corner keep-out: %s" % " ".join(in_corner[:5]))

    # serializer order, west to east
    columns = [column_pins(p) for p in range(32)]
    column_names = {name for column in columns for name in column}
    middle = []
    for group in settings["middle_pins"].split():
        middle += sorted((name for name in pins if bus_key(name)[0] == group), key=bus_key)
    strays = sorted(set(pins) - column_names - set(middle) - {clock_name})
    check.expect(not strays, "every pin belongs to a column or the middle group",
                 "pins of no group: %s" % " ".join(strays[:5]))
    missing = [name for name in column_names if name not in pins]
    check.expect(not missing, "all 32 pin columns present", "column pins missing: %s" % " ".join(sorted(missing)[:5]))
    if missing or unplaced:
        return
    sequence = [name for column in columns[:16] for name in column] + middle + \
               [name for column in columns[16:] for name in column]
    out_of_order = [(a, b) for a, b in zip(sequence, sequence[1:])
                    if not (pins[a]["x"] < pins[b]["x"] and side(pins[a]) == side(pins[b]) == "south")]
    check.expect(not out_of_order, "south pins in serializer order, middle group at the centre",
                 "out of order: %s" % "; ".join("%s not west of %s" % pair for pair in out_of_order[:5]))
    south = sorted(pins[name]["x"] for name in sequence)
    gaps = [b - a for a, b in zip(south, south[1:])]
    if gaps:
        check.passes.append("south pin pitch %.3f um mean, %.3f um least"
                            % ((south[-1] - south[0]) / (len(south) - 1) / units, min(gaps) / units))


def check_scan(design, chains, settings, check):
    flops = {name for name, comp in design["components"].items() if comp["master"].startswith("SDFH")}
    plain = [name for name, comp in design["components"].items() if re.match(r"DFF|DHL|DLL", comp["master"])]
    check.expect(not plain, "no flip-flop without scan", "flip-flops without scan: %s" % " ".join(plain[:5]))
    count = int(settings["scan_chains"])
    check.expect(len(chains) == count, "%d scan chains" % count, "%d scan chains, expected %d" % (len(chains), count))
    seen = {}
    for chain in chains:
        for flop in chain["flops"]:
            seen[flop] = seen.get(flop, 0) + 1
        check.expect(chain["length"] == len(chain["flops"]) and chain["parity"] == chain["length"] % 2,
                     "chain %d: %d flip-flops, parity %d" % (chain["index"], chain["length"], chain["parity"]),
                     "chain %d: its header does not match its list" % chain["index"])
    twice = [flop for flop, times in seen.items() if times > 1]
    absent = sorted(flops - set(seen))
    foreign = sorted(set(seen) - flops)
    check.expect(not twice, "each flip-flop in one chain", "in several chains: %s" % " ".join(twice[:5]))
    check.expect(not absent, "every scan flip-flop in a chain",
                 "%d scan flip-flops in no chain, first %s" % (len(absent), absent[:3]))
    check.expect(not foreign, "every chain entry is a scan flip-flop of the layout",
                 "chain entries not in the layout: %s" % " ".join(foreign[:5]))

    # Repair may put buffers or inverter pairs into a chain, so each hop is
    # followed through them, counting inversions.
    nets = design["nets"]
    passing = {}
    for name, comp in design["components"].items():
        if PASSING_CELLS.match(comp["master"]):
            inverts = comp["master"].startswith("INV")
            source, sink = nets.get((name, "A")), nets.get((name, "Y"))
            if source and sink:
                passing.setdefault(source, []).append((sink, inverts))

    def reach(net):
        found = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for sink, inverts in passing.get(current, []):
                if sink not in found:
                    found[sink] = found[current] + inverts
                    queue.append(sink)
        return found

    broken = []
    for chain in chains:
        inversions = 0
        source = nets.get(("PIN", chain["in"]))
        ends = [(flop, "SI") for flop in chain["flops"]] + [("PIN", chain["out"])]
        for index, end in enumerate(ends):
            reached = reach(source) if source else {}
            if nets.get(end) not in reached:
                broken.append("chain %d at %s %s" % (chain["index"], end[0], end[1]))
                break
            inversions += reached[nets[end]]
            if end[0] != "PIN":
                source = nets.get((end[0], "QN"))
                inversions += 1
        else:
            if inversions % 2 != chain["parity"]:
                broken.append("chain %d inverts %d times, listed parity %d" % (chain["index"], inversions, chain["parity"]))
    check.expect(not broken, "every chain stitched from scan_in through each QN to SI to scan_out",
                 "; ".join(broken))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-override", help="DEF whose PINS replace those of the same name")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "")
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    check = Check()
    design = read_def(args.def_file)
    if args.pin_override:
        override = read_def(args.pin_override)["pins"]
        for name, pin in override.items():
            check.expect(name in design["pins"], "override of %s" % name, "override names no pin %s" % name)
            design["pins"][name] = pin
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(lefs)
    chains = read_chains(args.chains)

    check.expect(all(design["sections"].values()), "DEF has pins, cells, nets and supply nets",
                 "DEF lacks a section: %s" % " ".join(n for n, v in design["sections"].items() if not v))
    check_floorplan(design, settings, sizes, check)
    if design["die"]:
        check_pins(design, settings, check)
    check_scan(design, chains, settings, check)

    for line in check.passes:
        print("pass  %s" % line)
    for line in check.failures:
        print("FAIL  %s" % line)
    print("%d passed, %d failed" % (len(check.passes), len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
