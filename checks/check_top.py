#!/usr/bin/env python3
"""Holds the top's layout to its floorplan: bands, tiles, SRAMs, pins, layers and scan."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan  # noqa: E402
from check_floorplan import Check  # noqa: E402

import scan_shift  # noqa: E402

TILE_MASTER = "minotaur_tile"
TILE_COUNT = 8
SRAM_MASTER = re.compile(r"^fakeram_")
SPINE_BAND_UM = 26.0
BAND_TOLERANCE_UM = 1.08
NORTH_BAND_MIN_UM = 92.0
CHANNEL_MAX_UM = 12.0
# An SRAM's pins need room for the index logic and hold buffers in front of
# them, so the gap they face is at least this wide.
SRAM_PIN_GAP_MIN_UM = 10.0
# The tile's own ceiling, 50% and 15 points of growth through repair. The
# top's rows are mostly empty, so its crowding shows in windows instead:
# above 80% in a 10 um window of the placed layout, the tree's, hold and
# repair buffers no longer fit near the pins they serve. The window is
# judged on the placed layout, before those buffers go in; on the final
# layout its peak is only reported.
UTILIZATION_MAX = 0.65
WINDOW_UM = 10.0
WINDOW_DENSITY_MAX = 0.80
PIN_ALIGN_UM = 0.5
SIGNAL_LAYERS = {"M%d" % n for n in range(2, 8)}
SUPPLY_PIN_LAYER = "M9"
NORTH_PINS = re.compile(r"^(pg_|s_axi_|tck$|tms$|tdi$|tdo$|tdo_en$|trst_n$|clk$|axi_clk$|rst_n$|axi_rst_n$"
                        r"|test_mode$|scan_en$)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
UPRIGHT = {"N", "FN"}
# the side that a west-edge pin faces after each orientation
WEST_PINS_FACE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}


def read_orientations(text):
    """Placement orientation of each component."""
    found = {}
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, orient in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (\w+)",
                                   match.group(1) if match else "", re.M):
        found[name.replace("\\", "")] = orient
    return found


def read_wire_layers(text):
    """Layers of the wires (not the vias) of the regular nets, and every layer they touch."""
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    wires, touched = {}, {}
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)",
                                    match.group(1) if match else ""):
        touched[layer] = touched.get(layer, 0) + 1
        if points.count("(") > 1:
            wires[layer] = wires.get(layer, 0) + 1
    return wires, touched


def read_lef_pins(path, macro_name):
    """Centre and layer of each pin of one macro, in microns from its origin."""
    pins, macro, pin, layer = {}, None, None, None
    size = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == macro_name and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif macro == macro_name and words[0] == "PIN":
            pin, layer = words[1], None
        elif macro == macro_name and pin and words[0] == "LAYER":
            layer = words[1]
        elif macro == macro_name and pin and words[0] == "RECT" and pin not in pins:
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2, layer)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return size, pins


def apply_override(design, orientations, path, check):
    text = open(path).read()
    override = check_floorplan.read_def(path)
    for name, pin in override["pins"].items():
        check.expect(name in design["pins"], "override of pin %s" % name, "override names no pin %s" % name)
        design["pins"][name] = pin
    for name, component in override["components"].items():
        check.expect(name in design["components"], "override of %s" % name, "override names no component %s" % name)
        design["components"][name] = component
    orientations.update(read_orientations(text))


def check_bands(design, orientations, tiles, tile_size, units, check):
    x0, y0, x1, y1 = design["die"]
    check.passes.append("die %.3f x %.3f um" % ((x1 - x0) / units, (y1 - y0) / units))
    names = ["u_tile_%d" % index for index in range(TILE_COUNT)]
    missing = [name for name in names if name not in tiles]
    if not check.expect(not missing and len(tiles) == TILE_COUNT, "%d tiles u_tile_0 to u_tile_%d"
                        % (TILE_COUNT, TILE_COUNT - 1),
                        "tiles: %d placed, missing %s" % (len(tiles), " ".join(missing))):
        return None
    placed = [tiles[name] for name in names]
    check.expect(all(orientations.get(name) == "N" for name in names), "every tile R0",
                 "tiles not R0: %s" % " ".join("%s %s" % (name, orientations.get(name)) for name in names
                                             if orientations.get(name) != "N"))
    check.expect(all(a["x"] < b["x"] for a, b in zip(placed, placed[1:])), "tiles in order from west to east",
                 "tiles out of order from west to east: %s"
                 % " ".join("%s at %.3f" % (name, tile["x"] / units) for name, tile in zip(names, placed)))

    rows = {tile["y"] for tile in placed}
    if not check.expect(len(rows) == 1, "tiles in one row", "tiles at %d heights" % len(rows)):
        return None
    width, height = tile_size
    row_y = rows.pop()
    spine = (row_y - y0) / units
    north = (y1 - row_y) / units - height
    check.expect(abs(spine - SPINE_BAND_UM) <= BAND_TOLERANCE_UM, "spine band %.3f um" % spine,
                 "spine band %.3f um, expected %.1f +- %.2f um" % (spine, SPINE_BAND_UM, BAND_TOLERANCE_UM))
    check.expect(north >= NORTH_BAND_MIN_UM, "north band %.3f um" % north,
                 "north band %.3f um, under %.1f um" % (north, NORTH_BAND_MIN_UM))

    ordered = sorted(placed, key=lambda tile: tile["x"])
    channels = [(b["x"] - a["x"]) / units - width for a, b in zip(ordered, ordered[1:])]
    check.expect(all(0 < channel <= CHANNEL_MAX_UM for channel in channels),
                 "channels %s um" % " ".join("%.3f" % channel for channel in channels),
                 "channels %s um, each must be over 0 and at most %.0f um"
                 % (" ".join("%.3f" % channel for channel in channels), CHANNEL_MAX_UM))
    check.passes.append("margins %.3f um west, %.3f um east"
                        % ((ordered[0]["x"] - x0) / units, (x1 - ordered[-1]["x"]) / units - width))
    return {"y": row_y, "top": row_y + height * units}


def check_srams(design, orientations, sizes, row, units, check):
    macros = {name: comp for name, comp in design["components"].items()
              if comp["master"] == TILE_MASTER or SRAM_MASTER.match(comp["master"])}
    srams = {name: comp for name, comp in macros.items() if SRAM_MASTER.match(comp["master"])}
    if not check.expect(len(srams) == 3, "3 SRAMs", "%d SRAMs, expected 3" % len(srams)):
        return
    core_x0 = min(r[0] for r in design["rows"])
    core_x1 = max(r[0] + r[2] for r in design["rows"])

    def box(comp):
        width, height = sizes[comp["master"]]
        return comp["x"], comp["y"], comp["x"] + width * units, comp["y"] + height * units

    for name, comp in sorted(srams.items()):
        orient = orientations.get(name)
        if not check.expect(orient in UPRIGHT, "%s upright (%s)" % (name, orient),
                            "%s is placed %s, not upright" % (name, orient)):
            continue
        x0, y0, x1, y1 = box(comp)
        check.expect(row and y0 >= row["top"], "%s in the north band" % name, "%s reaches below the north band" % name)
        side = WEST_PINS_FACE[orient]
        if side == "east":
            edge, facing = x1, [box(other)[0] for other in macros.values() if other is not comp
                                and box(other)[0] >= x1 and box(other)[1] < y1 and box(other)[3] > y0]
            gap = (min(facing + [core_x1]) - edge) / units
        else:
            edge, facing = x0, [box(other)[2] for other in macros.values() if other is not comp
                                and box(other)[2] <= x0 and box(other)[1] < y1 and box(other)[3] > y0]
            gap = (edge - max(facing + [core_x0])) / units
        check.expect(gap >= SRAM_PIN_GAP_MIN_UM, "%s pins face %s into %.2f um of logic" % (name, side, gap),
                     "%s pins face %s into a gap of %.2f um, under %.0f um" % (name, side, gap, SRAM_PIN_GAP_MIN_UM))


def check_pins(design, orientations, tiles, tile_size, tile_pins, units, check):
    x0, y0, x1, y1 = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.expect(supply and all(pin["layer"] == SUPPLY_PIN_LAYER for pin in supply.values()),
                 "supply pins on %s" % SUPPLY_PIN_LAYER,
                 "supply pins missing or not on %s" % SUPPLY_PIN_LAYER)

    def side(pin):
        distances = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
        return min(distances, key=distances.get)

    unplaced = sorted(name for name, pin in pins.items() if pin["x"] is None)
    if not check.expect(not unplaced, "%d signal pins placed" % len(pins),
                        "unplaced pins: %s" % " ".join(unplaced[:5])):
        return
    wrong_layer = ["%s on %s" % (name, pin["layer"]) for name, pin in sorted(pins.items())
                   if pin["layer"] not in SIGNAL_LAYERS]
    check.expect(not wrong_layer, "signal pins on M2 to M7", "; ".join(wrong_layer[:5]))
    north = ["%s on the %s edge" % (name, side(pin)) for name, pin in sorted(pins.items())
             if NORTH_PINS.match(name) and side(pin) != "north"]
    check.expect(not north, "pg_*, AXI, TAP, clock, reset and test pins on the north edge", "; ".join(north[:5]))
    scan = ["%s on the %s edge" % (name, side(pin)) for name, pin in sorted(pins.items())
            if name.startswith("scan_") and name != "scan_en" and side(pin) not in ("north", "south")]
    check.expect(not scan, "scan ports on the north or south edge", "; ".join(scan[:5]))

    # dq_* straight below the tile pin that drives it, in serializer order
    sequence = []
    for tile in range(TILE_COUNT):
        for pin in range(32):
            block = 32 * tile + pin
            sequence += [("dq_data[%d]" % (8 * block + ui), tile, "dq_data[%d]" % (8 * pin + ui)) for ui in range(8)]
            sequence += [("dq_cmp_en[%d]" % (8 * block + ui), tile, "dq_cmp_en[%d]" % (8 * pin + ui))
                         for ui in range(8)]
    valid = [("dq_valid[%d]" % tile, tile, "dq_valid") for tile in range(TILE_COUNT)]
    missing = [port for port, _, _ in sequence + valid if port not in pins]
    strays = sorted(name for name in pins if name.startswith("dq_") and name not in {p for p, _, _ in sequence + valid})
    if not check.expect(not missing and not strays, "%d dq_* ports" % len(sequence + valid),
                        "dq_* ports missing %s, unexpected %s" % (" ".join(missing[:5]), " ".join(strays[:5]))):
        return
    off_south, off_pin = [], []
    for port, tile, tile_pin in sequence + valid:
        pin = pins[port]
        if side(pin) != "south":
            off_south.append("%s on the %s edge" % (port, side(pin)))
            continue
        if tile_pin not in tile_pins:
            off_pin.append("%s: the tile has no pin %s" % (port, tile_pin))
            continue
        offset = tile_pins[tile_pin][0]
        if orientations.get("u_tile_%d" % tile) == "FN":
            offset = tile_size[0] - offset
        expected = tiles["u_tile_%d" % tile]["x"] + offset * units
        if abs(pin["x"] - expected) > PIN_ALIGN_UM * units:
            off_pin.append("%s at x = %.3f um, its tile pin at %.3f um" % (port, pin["x"] / units, expected / units))
    check.expect(not off_south, "every dq_* port on the south edge", "; ".join(off_south[:5]))
    check.expect(not off_pin, "every dq_* port within %.1f um of its tile pin" % PIN_ALIGN_UM, "; ".join(off_pin[:5]))
    order = [(a, b) for (a, _, _), (b, _, _) in zip(sequence, sequence[1:]) if not pins[a]["x"] < pins[b]["x"]]
    check.expect(not order, "dq_data and dq_cmp_en in serializer order from west to east",
                 "out of serializer order: %s" % "; ".join("%s not west of %s" % pair for pair in order[:5]))


def check_layers(text, design, check):
    wires, touched = read_wire_layers(text)
    if not check.expect(wires, "signal wiring on %s" % " ".join(sorted(wires, key=lambda n: int(n[1:]))),
                        "the DEF has no signal wiring"):
        return
    stray = sorted(layer for layer in wires if layer not in SIGNAL_LAYERS)
    check.expect(not stray, "signal wires only on M2 to M7",
                 "signal wires on %s" % " ".join("%s (%d)" % (layer, wires[layer]) for layer in stray))
    high = sorted(layer for layer in touched if int(layer[1:]) >= 8)
    check.expect(not high, "no signal net reaches M8 or M9", "signal nets on %s" % " ".join(high))
    supply = design["special_layers"]
    check.expect({"M8", "M9"} <= supply, "supply straps on M8 and M9", "no supply straps on M8 or M9")


def check_scan(design, chains_path, check):
    try:
        chains = scan_shift.read_chains(chains_path)
    except (scan_shift.CheckError, OSError) as error:
        check.expect(False, "", "scan chains: %s" % error)
        return
    flops = {name for name, comp in design["components"].items() if comp["master"].startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    check.expect(len(listed) == len(set(listed)) and set(listed) == flops,
                 "%d scan flip-flops of the top in %d chains (%s)" % (len(flops), len(chains),
                                                                   " ".join(str(c["length"]) for c in chains)),
                 "%d scan flip-flops in the layout, %d listed in chains, %d in none"
                 % (len(flops), len(listed), len(flops - set(listed))))
    ports = [port for chain in chains for port in (chain["in"], chain["out"])]
    ports += ["scan_in[%d]" % index for index in range(4 * TILE_COUNT)]
    ports += ["scan_out[%d]" % index for index in range(4 * TILE_COUNT)]
    missing = [port for port in ports if port not in design["pins"]]
    check.expect(not missing, "scan ports of the top's chains and the tiles' present",
                 "scan ports missing: %s" % " ".join(missing[:5]))
    nets = design["nets"]
    unconnected = [port for port in ports if ("PIN", port) not in nets]
    check.expect(not unconnected, "every scan port connected", "unconnected scan ports: %s" % " ".join(unconnected[:5]))


def check_utilization(design, sizes, units, check, judge_windows=True):
    rows = sum(width * 0.270 * units for _, _, width, _ in design["rows"]) / units / units
    area = 0.0
    unknown = set()
    window = WINDOW_UM * units
    cell_area, row_area = {}, {}
    for comp in design["components"].values():
        master = comp["master"]
        if master == TILE_MASTER or SRAM_MASTER.match(master) or PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
        key = (int(comp["x"] // window), int(comp["y"] // window))
        cell_area[key] = cell_area.get(key, 0.0) + sizes[master][0] * sizes[master][1]
    for x, y, width, _ in design["rows"]:
        for column in range(int(x // window), int((x + width) // window) + 1):
            covered = min(x + width, (column + 1) * window) - max(x, column * window)
            if covered > 0:
                key = (column, int(y // window))
                row_area[key] = row_area.get(key, 0.0) + covered * 0.270 * units / units / units
    full = WINDOW_UM * WINDOW_UM / 2
    densities = [(cell_area.get(key, 0.0) / free, key) for key, free in row_area.items() if free >= full]
    peak, (column, row) = max(densities) if densities else (0.0, (0, 0))
    if not judge_windows:
        check.passes.append("peak density %.1f%% in the %.0f um window at (%.0f, %.0f) um of the final layout, "
                            "not judged (the placed layout's is)"
                            % (100 * peak, WINDOW_UM, column * WINDOW_UM, row * WINDOW_UM))
    else:
        check.expect(peak <= WINDOW_DENSITY_MAX,
                     "peak density %.1f%% in the %.0f um window at (%.0f, %.0f) um"
                     % (100 * peak, WINDOW_UM, column * WINDOW_UM, row * WINDOW_UM),
                     "density %.1f%% in the %.0f um window at (%.0f, %.0f) um is over %.0f%%"
                     % (100 * peak, WINDOW_UM, column * WINDOW_UM, row * WINDOW_UM, 100 * WINDOW_DENSITY_MAX))
    if not check.expect(not unknown and rows > 0, "every cell of known size",
                        "cells of unknown size: %s" % " ".join(sorted(unknown)[:5])):
        return
    check.expect(area / rows <= UTILIZATION_MAX,
                 "utilization of the top's rows %.1f%% (%.0f um2 of cells in %.0f um2)"
                 % (100 * area / rows, area, rows),
                 "utilization of the top's rows %.1f%% is over %.0f%%" % (100 * area / rows, 100 * UTILIZATION_MAX))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--override", help="DEF whose PINS and COMPONENTS replace those of the same name")
    parser.add_argument("--placed-def", help="the placed layout, whose windows are judged in place of the final's")
    parser.add_argument("--report")
    args = parser.parse_args()

    check = Check()
    for path in [args.def_file, args.tile_lef] + args.lef:
        if not os.path.isfile(path):
            check.expect(False, "", "missing file %s" % path)
    if not check.failures:
        text = open(args.def_file).read()
        design = check_floorplan.read_def(args.def_file)
        orientations = read_orientations(text)
        if args.override:
            apply_override(design, orientations, args.override, check)
        sizes = {}
        for path in args.lef:
            macro = None
            for line in open(path):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:] == [macro]:
                    macro = None
        tile_size, tile_pins = read_lef_pins(args.tile_lef, TILE_MASTER)
        if tile_size:
            sizes[TILE_MASTER] = tile_size

        units = design["units"]
        if check.expect(all(design["sections"].values()) and units and design["die"] and tile_size,
                        "DEF has units, die, pins, cells, nets and supply nets, the tile LEF its size",
                        "DEF lacks a section, units or die, or the tile LEF its size"):
            tiles = {name: comp for name, comp in design["components"].items() if comp["master"] == TILE_MASTER}
            row = check_bands(design, orientations, tiles, tile_size, units, check)
            check_srams(design, orientations, sizes, row, units, check)
            if row:
                check_pins(design, orientations, tiles, tile_size, tile_pins, units, check)
            check_layers(text, design, check)
            check_scan(design, args.chains, check)
            check_utilization(design, sizes, units, check, judge_windows=not args.placed_def)
            if args.placed_def:
                placed = check_floorplan.read_def(args.placed_def)
                placed_check = Check()
                check_utilization(placed, sizes, placed["units"], placed_check)
                for line in placed_check.passes:
                    check.passes.append("placed layout: " + line)
                for line in placed_check.failures:
                    check.expect(False, "", "placed layout: " + line)

    lines = ["pass  %s" % line for line in check.passes] + ["FAIL  %s" % line for line in check.failures]
    lines.append("%d passed, %d failed" % (len(check.passes), len(check.failures)))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
