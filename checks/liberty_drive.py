"""Holding resistance of cell outputs from their Liberty delay tables."""
import gzip
import math
import re

SCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
LOAD = "total_output_net_capacitance"
SLEW = "input_net_transition"


def group_end(text, brace):
    """Index just past the group whose opening brace is at the index given."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced group at offset %d" % brace)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def units(text):
    time = re.search(r'time_unit\s*:\s*"?\s*([0-9.]+)\s*([a-z]+)', text)
    load = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?([a-zA-Z]+)', text)
    if not time or not load:
        raise ValueError("no time or load unit")
    return (float(time.group(1)) * SCALES[time.group(2).lower()],
            float(load.group(1)) * SCALES[load.group(2).lower()])


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", text):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        found[match.group(1)] = (variables, indexes)
    return found


def table_slope(block, template, time_scale, load_scale):
    """Largest slope of one delay table against load, in ohms, taken between
    its two largest loads at the input slew nearest 20 ps."""
    variables, indexes = template
    indexes = dict(indexes)
    indexes.update({key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', block)})
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;?", block,
                                                                         re.S).group(1))]
    axes = [variables.get("variable_1", SLEW), variables.get("variable_2", LOAD)]
    if axes[0] == LOAD and "index_2" not in indexes:
        loads, values = indexes["index_1"], rows[0]
    elif axes[1] == LOAD:
        slews = indexes["index_1"]
        loads = indexes["index_2"]
        values = rows[min(range(len(slews)), key=lambda i: abs(slews[i] * time_scale - 20e-12))]
    elif axes[0] == LOAD:
        loads = indexes["index_1"]
        slews = indexes["index_2"]
        column = min(range(len(slews)), key=lambda i: abs(slews[i] * time_scale - 20e-12))
        values = [row[column] for row in rows]
    else:
        return None
    if len(loads) < 2:
        return None
    return (values[-1] - values[-2]) / (loads[-1] - loads[-2]) * time_scale / load_scale


def holding_resistances(paths, wanted):
    """Holding resistance in ohms of each (cell, output pin) wanted: the
    largest slope of the pin's SS delay tables against load over ln 2, since
    a step through R into C reaches half its swing after 0.69 RC. The first
    file that holds a cell gives it; a pin without tables maps to None."""
    cells = {}
    for cell, pin in wanted:
        cells.setdefault(cell, set()).add(pin)
    found = {}
    for path in paths:
        if not cells:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        time_scale, load_scale = units(text)
        shapes = templates(text)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            if match.group(1) not in cells:
                continue
            cell = match.group(1)
            body = text[match.start():group_end(text, match.end() - 1)]
            for pin in cells.pop(cell):
                base = pin.split("[")[0]
                slopes = []
                for group in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", body):
                    if group.group(1) not in (pin, base):
                        continue
                    block = body[group.start():group_end(body, group.end() - 1)]
                    for table in re.finditer(r"\bcell_(?:rise|fall)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                        inner = block[table.end():group_end(block, table.end() - 1) - 1]
                        slope = table_slope(inner, shapes.get(table.group(1), ({}, {})), time_scale, load_scale)
                        if slope is not None:
                            slopes.append(slope)
                found[(cell, pin)] = max(slopes) / math.log(2) if slopes else None
    return found
