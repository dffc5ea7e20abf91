#!/usr/bin/env python3
"""One SPEF for the flat top: the top's parasitics with those of the tile
written into every tile instance.

OpenSTA 3.1.0 takes 'read_spef -path' only in a plain reading: with -min or
-max it leaves every net of the instance without parasitics (172,568
unannotated drivers on the release 1.2 layouts, against 2,442 in a plain
reading). The crosstalk bound needs both views, so its flat sessions read
this file instead, as 'read_spef -path' would place it: the tile's nets and
cells take the instance's name in front, and its ports become the
instance's pins. Names are written out in full, without a name map."""
import argparse
import re
import sys


def read_sections(path):
    """Header lines, name map, ports lines and the D_NET lines of a SPEF."""
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    with open(path) as stream:
        for line in stream:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    header.append(line)
                    continue
            if section == "map":
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                elif line.strip():
                    key, name = line.split(None, 1)
                    names[key[1:]] = name.strip()
                    continue
                else:
                    continue
            if section == "ports":
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    if line.strip():
                        ports.append(line)
                    continue
            nets.append(line)
    return header, names, ports, nets


def blocks_of(lines):
    """The D_NET blocks of a SPEF's net lines, each a list of lines."""
    blocks = []
    for line in lines:
        if line.startswith("*D_NET"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
    return blocks


def rewrite(block, names, prefix):
    """A D_NET block with every mapped name written out and the prefix in
    front of nets and cells; with a prefix, a port becomes the pin of the
    instance that the prefix names. Returns the net's name, its total
    capacitance, the ports that it reaches, and its CONN, CAP and RES lines
    (without their indices)."""
    instance = prefix.rstrip("/")

    def node(token):
        if token.startswith("*"):
            key, _, suffix = token[1:].partition(":")
            if key not in names:
                raise ValueError("unmapped name *%s" % key)
            name = prefix + names[key]
            return name + ":" + suffix if suffix else name
        if prefix:
            return "%s:%s" % (instance, token)
        return token

    name = None
    total = 0.0
    ports = []
    sections = {"*CONN": [], "*CAP": [], "*RES": [], "port pins": []}
    section = None
    for line in block:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "*D_NET":
            name = node(words[1])
            total = float(words[2])
        elif head in ("*CONN", "*CAP", "*RES"):
            section = head
        elif head == "*END":
            section = None
        elif section == "*CONN":
            if head == "*P":
                ports.append(words[1])
                if prefix:
                    sections["port pins"].append("*I %s %s" % (node(words[1]), " ".join(words[2:])))
                else:
                    sections[section].append(line.strip())
            elif head == "*I":
                sections[section].append("*I %s %s" % (node(words[1]), " ".join(words[2:])))
            else:
                sections[section].append(line.strip())
        elif section in ("*CAP", "*RES"):
            if len(words) == 3:
                sections[section].append("%s %s" % (node(words[1]), words[2]))
            elif len(words) == 4:
                sections[section].append("%s %s %s" % (node(words[1]), node(words[2]), words[3]))
            else:
                raise ValueError("unreadable line in %s: %s" % (section, line.strip()))
        elif line.strip():
            raise ValueError("unreadable line in D_NET %s: %s" % (name, line.strip()))
    return name, total, ports, sections


def write_net(out, name, total, sections):
    out.write("\n*D_NET %s %.6g\n" % (name, total))
    out.write("*CONN\n")
    for line in sections["*CONN"]:
        out.write(line + "\n")
    for head in ("*CAP", "*RES"):
        if sections[head]:
            out.write(head + "\n")
            for index, line in enumerate(sections[head], 1):
                out.write("%d %s\n" % (index, line))
    out.write("*END\n")


def flatten(top, block, instances, out_path):
    """Writes the flat SPEF and returns its number of nets; raises
    ValueError on a file that it cannot read.

    A net that crosses a tile's edge has two networks, the top's up to the
    tile pin and the tile's from its port inward. They are joined at that
    pin into one network under the top's name, as the timer does with
    'read_spef -path', so that every load of the net is annotated."""
    header, names, ports, net_lines = read_sections(top)
    top_nets = [rewrite(b, names, "") for b in blocks_of(net_lines)]
    if not top_nets:
        raise ValueError("no D_NET in %s" % top)
    _, block_names, _, block_lines = read_sections(block)
    block_blocks = blocks_of(block_lines)
    if not block_blocks:
        raise ValueError("no D_NET in %s" % block)
    tile_pins = {}
    for index, (name, total, net_ports, sections) in enumerate(top_nets):
        for line in sections["*CONN"]:
            words = line.split()
            if words[0] == "*I" and ":" in words[1] and words[1].split(":", 1)[0] in instances:
                tile_pins[words[1]] = index
    merged = [[name, total, sections] for name, total, _, sections in top_nets]
    # the top's own ports are its CONN lines already
    inner = []
    joined = 0
    for instance in instances:
        for b in block_blocks:
            name, total, net_ports, sections = rewrite(b, block_names, instance + "/")
            owners = {tile_pins.get("%s:%s" % (instance, port)) for port in net_ports}
            owners.discard(None)
            if len(owners) > 1:
                raise ValueError("%s reaches %d nets of the top" % (name, len(owners)))
            if owners:
                target = merged[owners.pop()]
                target[1] += total
                for head in ("*CONN", "*CAP", "*RES"):
                    target[2][head] += sections[head]
                joined += 1
            else:
                # a port that no net of the top reaches keeps its pin here
                sections["*CONN"] = sections["port pins"] + sections["*CONN"]
                inner.append((name, total, sections))
    with open(out_path, "w") as out:
        for line in header:
            out.write(line)
        out.write("\n*PORTS\n")
        for line in ports:
            out.write(line)
        for name, total, sections in merged:
            write_net(out, name, total, sections)
        for name, total, sections in inner:
            write_net(out, name, total, sections)
    return len(merged) + len(inner), joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the tile's SPEF")
    parser.add_argument("--instances", nargs="+", required=True, help="tile instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        total, joined = flatten(args.top, args.block, args.instances, args.out)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1
    print("%s: %d nets, the top's and %d copies of %s, %d joined at tile pins" % (
        args.out, total, len(args.instances), args.block, joined))
    return 0


if __name__ == "__main__":
    sys.exit(main())
