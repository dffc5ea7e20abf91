"""Placed DEF and LEF pin directions, read for the project's own checks."""
import re

# Flip-flops of the ASAP7 library (DFFHQNx1, SDFHx1, ASYNC_DFFHx2 and the
# like). Latches (DHL, DLL) and the clock gates' latches are not counted.
FLIP_FLOP = re.compile(r"^(ASYNC_)?S?DF[FH]")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_pins(paths):
    """Returns {macro: {pin: direction}} from the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {}
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not macros:
        raise ParseError("no MACRO in %s" % " ".join(paths))
    return macros


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ParseError("%s has no %s section" % (path, name))
    entries = [entry.strip() for entry in match.group(2).split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(match.group(1)):
        raise ParseError("%s: %s declares %s entries, %d read"
                         % (path, name, match.group(1), len(entries)))
    return entries


def read_def(path, with_nets=False):
    """Components, signal ports and, on request, net connections of a DEF."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match:
        raise ParseError("%s has no DESIGN line" % path)
    design = {"name": match.group(1), "components": {}, "ports": {}, "nets": {}}

    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError("%s: unparsed component %r" % (path, entry[:80]))
        design["components"][unescape(words[1])] = words[2]

    for entry in section(text, "PINS", path):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            raise ParseError("%s: unparsed pin %r" % (path, entry[:80]))
        if "SPECIAL" in words or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not direction:
            raise ParseError("%s: pin %s has no direction" % (path, words[1]))
        design["ports"][unescape(words[1])] = direction.group(1)

    if with_nets:
        for entry in section(text, "NETS", path):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                raise ParseError("%s: unparsed net %r" % (path, entry[:80]))
            head = entry.split("+")[0]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"][unescape(words[1])] = [(unescape(a), unescape(b)) for a, b in pairs]
    return design
