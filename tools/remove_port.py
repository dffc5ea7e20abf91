#!/usr/bin/env python3
"""Turn an output port of a netlist's top module into an internal wire."""
import re
import sys

path, top, port = sys.argv[1:4]
text = open(path).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"module {top} not found in {path}")
ports = [p.strip() for p in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"port {port} not found in {top}")
ports.remove(port)
start, end = header.span(1)
text = text[:start] + ", ".join(ports) + text[end:]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port} in {top}")
open(path, "w").write(text)
