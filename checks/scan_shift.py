#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist, simulated in Verilator."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

VTS = ("R", "L", "SL")
PLATFORM_MODELS = ("AO", "INVBUF", "OA", "SIMPLE")
TIED_HIGH = ("scan_en", "test_mode", "rst_n", "axi_rst_n", "trst_n")
CLOCKS = ("clk", "axi_clk")
# Comparisons after each chain has filled. A chain of the wrong length or
# with a stuck output then mismatches on about half of them.
COMPARED_BITS = 256


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    return path


def read_chains(path):
    chains = []
    for number, line in enumerate(open(need_file(path)), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 6 or not words[4].isdigit() or words[5] not in ("0", "1"):
                raise CheckError("%s:%d: unreadable chain header: %s" % (path, number, line.strip()))
            chains.append({"in": words[2], "out": words[3], "length": int(words[4]),
                           "parity": int(words[5]), "flops": []})
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
        else:
            raise CheckError("%s:%d: unreadable line: %s" % (path, number, line.strip()))
    if not chains:
        raise CheckError("%s lists no chain" % path)
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["parity"] != chain["length"] % 2:
            raise CheckError("%s: chain %s says %d flip-flops and parity %d but lists %d"
                             % (path, chain["in"], chain["length"], chain["parity"], len(chain["flops"])))
    return chains


def port_index(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        raise CheckError("scan port %s is not a bit of a bus" % name)
    return match.group(1), int(match.group(2))


def read_module(paths, name):
    """Ports and scan flip-flop names of one module of the netlists."""
    for path in paths:
        match = re.search(r"^module %s\s*\((.*?)^endmodule" % re.escape(name), open(need_file(path)).read(),
                          re.M | re.S)
        if match:
            break
    else:
        raise CheckError("no netlist has a module %s" % name)
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                body, re.M):
        ports[port] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    flops = set()
    for instance in re.findall(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)", body, re.M):
        flops.add(instance.replace("\\", ""))
    return ports, flops


def write_models(work, model_files):
    """Cell models for every threshold flavour, renamed from the RVT ones."""
    out = os.path.join(work, "models")
    os.makedirs(out, exist_ok=True)
    written = []
    for source in model_files:
        text = open(need_file(source)).read()
        for vt in VTS:
            target = os.path.join(out, "%s_%s.v" % (os.path.splitext(os.path.basename(source))[0], vt))
            with open(target, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))
            written.append(target)
    return written


def write_bench(path, top, ports, chains):
    cycles = max(chain["length"] for chain in chains) + COMPARED_BITS
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clock = 1'b0;"]
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in ("scan_in", "scan_out"):
            kind = "logic" if direction == "input" else "wire"
            lines.append("  %s [%d:0] %s;" % (kind, width - 1, port))
            connections.append(".%s(%s)" % (port, port))
        elif direction != "input":
            connections.append(".%s()" % port)
        elif port in CLOCKS:
            connections.append(".%s(clock)" % port)
        else:
            connections.append(".%s(%d'd%d)" % (port, width, 1 if port in TIED_HIGH else 0))
    for port in ("scan_in", "scan_out"):
        if port not in ports:
            raise CheckError("%s has no port %s" % (top, port))
    lines.append("  %s dut (%s);" % (top, ",\n    ".join(connections)))

    count = len(chains)
    table = lambda key: ", ".join(str(chain[key]) for chain in chains)
    lines += [
        "  localparam int CHAINS = %d;" % count,
        "  localparam int CYCLES = %d;" % cycles,
        "  int length [CHAINS] = '{%s};" % table("length"),
        "  bit parity [CHAINS] = '{%s};" % table("parity"),
        "  int in_bit [CHAINS] = '{%s};" % table("in_bit"),
        "  int out_bit [CHAINS] = '{%s};" % table("out_bit"),
        "  bit history [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int first_wrong [CHAINS];",
        "  bit [31:0] lfsr [CHAINS];",
        "",
        "  initial begin",
        "    scan_in = '0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      lfsr[c] = 32'hACE1_0001 + 32'(c) * 32'h9E37_79B9;",
        "      compared[c] = 0;",
        "      wrong[c] = 0;",
        "      first_wrong[c] = -1;",
        "    end",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        history[c][t] = lfsr[c][0];",
        "        scan_in[in_bit[c]] = lfsr[c][0];",
        "        lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);",
        "      end",
        "      #4;",
        "      // scan_out now shows what the chain took in length edges ago",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (t >= length[c]) begin",
        "          compared[c]++;",
        "          if (scan_out[out_bit[c]] != (history[c][t - length[c]] ^ parity[c])) begin",
        "            wrong[c]++;",
        "            if (first_wrong[c] < 0) first_wrong[c] = t;",
        "          end",
        "        end",
        "      end",
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "    for (int c = 0; c < CHAINS; c++)",
        "      $display(\"result %0d %0d %0d %0d %0d\", c, compared[c], wrong[c], first_wrong[c], length[c]);",
        "    $display(\"done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run(command, log, what):
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError("%s failed (exit %d), see %s:\n%s" % (what, result.returncode, log, "\n".join(tail)))
    return time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module to shift through")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files")
    parser.add_argument("--chains", required=True, help="chain list of the top module")
    parser.add_argument("--block-chains", help="chain list of a block whose chains the top passes through")
    parser.add_argument("--block-module", default="minotaur_tile")
    parser.add_argument("--blocks", type=int, default=0, help="block instances; block k chain c is top chain k*C+c")
    parser.add_argument("--platform-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="+", required=True, help="own models, RVT names")
    parser.add_argument("--extra", nargs="*", default=[], help="further model files, such as SRAMs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        os.makedirs(args.work, exist_ok=True)
        ports, flops = read_module(args.netlist, args.top)
        chains = read_chains(args.chains)
        listed = set()
        for chain in chains:
            listed.update(chain["flops"])
            chain["source"] = "own"
        if flops != listed:
            raise CheckError("%s: %d scan flip-flops, %d in the chain list; %d unlisted, first %s"
                             % (args.top, len(flops), len(listed), len(flops - listed), sorted(flops - listed)[:3]))

        if args.block_chains:
            block_chains = read_chains(args.block_chains)
            _, block_flops = read_module(args.netlist, args.block_module)
            block_listed = {flop for chain in block_chains for flop in chain["flops"]}
            if block_flops != block_listed:
                raise CheckError("%s: %d scan flip-flops, %d in its chain list"
                                 % (args.block_module, len(block_flops), len(block_listed)))
            if not args.blocks:
                raise CheckError("--block-chains needs --blocks")
            for block in range(args.blocks):
                for index, chain in enumerate(block_chains):
                    port = block * len(block_chains) + index
                    chains.append({"in": "scan_in[%d]" % port, "out": "scan_out[%d]" % port,
                                   "length": chain["length"], "parity": chain["parity"],
                                   "source": "%s %d chain %d" % (args.block_module, block, index)})

        used = {}
        for chain in chains:
            for key in ("in", "out"):
                bus, bit = port_index(chain[key])
                if bus != "scan_" + key:
                    raise CheckError("chain on %s, which is no scan_%s bit" % (chain[key], key))
                if bit in used.setdefault(key, set()):
                    raise CheckError("two chains use %s" % chain[key])
                used[key].add(bit)
                chain[key + "_bit"] = bit
        for key in ("in", "out"):
            width = ports.get("scan_" + key, (None, 0))[1]
            unused = sorted(set(range(width)) - used.get(key, set()))
            if unused:
                raise CheckError("scan_%s bits %s carry no listed chain" % (key, unused))
        chains.sort(key=lambda chain: chain["in_bit"])

        platform = []
        for group in PLATFORM_MODELS:
            found = sorted(glob.glob(os.path.join(args.platform_models, "asap7sc7p5t_%s_RVT_*.v" % group)))
            if len(found) != 1:
                raise CheckError("expected one %s model file under %s" % (group, args.platform_models))
            platform += found
        models = write_models(args.work, platform + args.models)
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        write_bench(bench, args.top, ports, chains)

        build = os.path.join(args.work, "obj")
        build_time = run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module",
                          "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                          "-Mdir", build, "-o", "scan_shift", bench] + [need_file(f) for f in args.netlist]
                         + models + [need_file(f) for f in args.extra],
                         os.path.join(args.work, "build.log"), "Verilator build")
        run_log = os.path.join(args.work, "run.log")
        run_time = run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                       run_log, "simulation")

        results = {}
        finished = False
        for line in open(run_log):
            words = line.split()
            if words[:1] == ["result"] and len(words) == 6:
                results[int(words[1])] = [int(w) for w in words[2:]]
            elif words == ["done"]:
                finished = True
        if not finished or len(results) != len(chains):
            raise CheckError("the simulation ended without a result for every chain, see %s" % run_log)

        failures = 0
        high = [port for port in TIED_HIGH if port in ports]
        lines.append("Scan shift of %s with %s high, %d chains" % (args.top, ", ".join(high), len(chains)))
        for netlist in args.netlist:
            record = netlist + ".layout"
            if os.path.isfile(record):
                digest, name = open(record).read().split()[:2]
                lines.append("  %s from %s, sha256 %s" % (netlist, name, digest[:16]))
        lines.append("build %.0f s, run %.0f s" % (build_time, run_time))
        lines.append("%-14s %-15s %-28s %6s %6s %8s %6s" % ("scan_in", "scan_out", "chain", "length", "parity",
                                                          "compared", "wrong"))
        for index, chain in enumerate(chains):
            compared, wrong, first, _ = results[index]
            bad = bool(wrong) or compared < COMPARED_BITS
            failures += bad
            lines.append("%-14s %-15s %-28s %6d %6d %8d %6d%s" % (
                chain["in"], chain["out"], chain["source"], chain["length"], chain["parity"], compared, wrong,
                "  FAIL, first at cycle %d" % first if wrong else ""))
        lines.append("")
        if failures:
            lines.append("FAIL %d of %d chains do not shift their pattern through" % (failures, len(chains)))
        else:
            lines.append("PASS all %d chains shift %d bits through with their length and parity"
                         % (len(chains), COMPARED_BITS))
    except (CheckError, OSError) as error:
        lines.append("FAIL %s" % error)
        failures = 1

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
