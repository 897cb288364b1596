#!/usr/bin/env python3
"""Lists the timing arcs of a block's Liberty model by port, with their values at one slew and load."""

import argparse
import bisect
import re
import sys
from collections import defaultdict


def parse(text):
    # Each group becomes (kind, argument, attributes, children).
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.finditer(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*([^;]*);|'
                         r'([A-Za-z_][\w.]*)\s*\(((?:[^()]|\\\n)*)\)\s*;', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6)
    return root


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def value_at(table, templates, load):
    # The value at the first index of the transition (an ideal edge), and for a load table at the given total load.
    kind, template, attributes, _ = table
    indices = dict(templates.get(template, {}))
    for key in ("index_1", "index_2"):
        if key in attributes:
            indices[key] = numbers(attributes[key])[0]
    rows = numbers(attributes["values"])
    variables = templates.get(template, {}).get("variables", [])
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if "total_output_net_capacitance" in variables:
        loads = indices["index_2"] if variables.index("total_output_net_capacitance") == 1 else indices["index_1"]
        row = rows[0] if variables.index("total_output_net_capacitance") == 1 else [r[0] for r in rows]
        place = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
        low, high = loads[place - 1], loads[place]
        return row[place - 1] + (row[place] - row[place - 1]) * (load - low) / (high - low)
    return rows[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--load", type=float, default=0.020, help="load outside each output in pF")
    args = parser.parse_args()

    root = parse(open(args.liberty).read())
    library = root[3][0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            attributes = group[2]
            templates[group[1]] = {key: numbers(attributes[key])[0] for key in ("index_1", "index_2") if key in attributes}
            templates[group[1]]["variables"] = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"model arcs: {len(cells)} cells in {args.liberty}")
    cell = cells[0]

    pins = []
    for group in cell[3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")

    # ARCS BY PORT
    # Rows gather the bits of a bus. Constraints give the larger of rise and fall, delays both extremes.
    # The model's load tables start at the output pin's own capacitance, which the load outside adds to.
    rows = defaultdict(list)
    for pin in pins:
        port = re.sub(r"\[\d+\]$", "", pin[1])
        load = args.load + float(pin[2].get("capacitance", 0.0))
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            if kind == "rising_edge" and "sdf_cond" in timing[2]:
                kind = "rising_edge early"
            values = [value_at(table, templates, load) for table in timing[3]
                      if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if values:
                rows[(port, kind, timing[2].get("related_pin", "-"))].extend(values)
    print(f"{'port':14} {'arc':24} {'clock':9} {'bits':>4} {'min (ns)':>9} {'max (ns)':>9}")
    for (port, kind, clock), values in sorted(rows.items()):
        bits = sum(1 for pin in pins if re.sub(r"\[\d+\]$", "", pin[1]) == port)
        print(f"{port:14} {kind:24} {clock:9} {bits:4} {min(values):9.3f} {max(values):9.3f}")


if __name__ == "__main__":
    main()
