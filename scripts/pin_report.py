#!/usr/bin/env python3
"""Lists the signal pins of a routed DEF by edge and layer, and its met5 supply straps."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

from check_floorplan import read_def


def pin_shapes(path, scale):
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    shapes = {}
    for pin in re.split(r"\n\s*-\s+", section.group(1))[1:]:
        name = pin.split()[0].replace("\\", "")
        rects = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin)
        shapes[name] = [(layer, *(int(value) * scale for value in corners)) for layer, *corners in rects]
    return text, shapes


def edge_of(at, die):
    x0, y0, x1, y1 = die
    gaps = {"west": abs(at[0] - x0), "east": abs(at[0] - x1), "south": abs(at[1] - y0), "north": abs(at[1] - y1)}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= 1.0 else "inside"


def straps(text, scale, layer):
    # Horizontal stripes of each supply net on one layer: (net, width, y centre, x from, x to).
    found = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        return found
    for net in re.split(r"\n\s*-\s+", section.group(1))[1:]:
        name = net.split()[0]
        pattern = (r"(?:ROUTED|NEW|FIXED)\s+" + layer +
                   r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
        for width, xa, ya, xb, yb in re.findall(pattern, net):
            if yb != "*" and yb != ya:
                continue
            xb = xa if xb == "*" else xb
            low, high = sorted((int(xa) * scale, int(xb) * scale))
            found.append((name, int(width) * scale, int(ya) * scale, low, high))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--strap-layer", default="met5")
    args = parser.parse_args()

    design = read_def(args.def_file)
    if not design["die"] or not design["pins"]:
        sys.exit(f"pin report: no die or no pins in {args.def_file}")
    scale = 1.0 / design["units"]
    text, shapes = pin_shapes(args.def_file, scale)
    x0, y0, x1, y1 = design["die"]
    print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um")

    # SIGNAL PINS
    groups = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["at"] is None:
            sys.exit(f"pin report: {name} is not placed")
        edge = edge_of(pin["at"], design["die"])
        for layer in sorted(set(pin["layers"])):
            groups[(edge, layer)].append(name)
    print("edge   layer  pins  from (um)  to (um)  pitch min / median / mean (um)  pin x by y (um)")
    for (edge, layer), names in sorted(groups.items()):
        along = 1 if edge in ("west", "east") else 0
        places = sorted(design["pins"][name]["at"][along] for name in names)
        steps = [b - a for a, b in zip(places, places[1:])]
        sizes = {(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3))
                 for name in names for shape in shapes[name] if shape[0] == layer}
        pitch = f"{min(steps):.2f} / {statistics.median(steps):.2f} / {statistics.mean(steps):.2f}" if steps else "--"
        size = ", ".join(f"{w:g} x {h:g}" for w, h in sorted(sizes))
        print(f"{edge:6} {layer:6} {len(names):4}  {places[0]:9.2f}  {places[-1]:7.2f}  {pitch:30}  {size}")
        if edge == "inside":
            print("  not on an edge: " + " ".join(sorted(names)[:10]))

    # PORTS ALONG THE EDGES
    buses = defaultdict(list)
    for name, pin in design["pins"].items():
        if not pin["supply"]:
            buses[re.sub(r"\[\d+\]$", "", name)].append(pin["at"])
    print("port           pins  edge   from (um)  to (um)")
    for bus, places in sorted(buses.items(), key=lambda item: (edge_of(item[1][0], design["die"]), item[0])):
        edge = edge_of(places[0], design["die"])
        along = sorted(place[1] if edge in ("west", "east") else place[0] for place in places)
        print(f"{bus:14} {len(places):4}  {edge:6} {along[0]:9.2f}  {along[-1]:7.2f}")

    # SUPPLY PINS AND STRAPS
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            layers = sorted(set(pin["layers"]))
            print(f"supply pin {name}: {len(pin['layers'])} shapes on {' '.join(layers)}")
    stripes = straps(text, scale, args.strap_layer)
    for net in sorted({stripe[0] for stripe in stripes}):
        mine = sorted(stripe for stripe in stripes if stripe[0] == net)
        centres = [stripe[2] for stripe in mine]
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        widths = sorted({round(stripe[1], 3) for stripe in mine})
        spans = sorted({(round(stripe[3], 2), round(stripe[4], 2)) for stripe in mine})
        print(f"{args.strap_layer} {net}: {len(mine)} straps, width {widths}, y {centres[0]:.2f} to "
              f"{centres[-1]:.2f}, pitch {steps}")
        for low, high in spans:
            count = sum(1 for stripe in mine if (round(stripe[3], 2), round(stripe[4], 2)) == (low, high))
            print(f"  {count} from x {low:.2f} to {high:.2f}")


if __name__ == "__main__":
    main()
