#!/usr/bin/env python3
import argparse
import re
import sys

# The mcon via's li1 pad is the size of its cut. A pad that lies on a li1 pin of its own net adds
# nothing to the li1 mask.
PAD_VIA = "L1M1_PR"
PAD_HALF = 0.085
# Half a database unit, against rounding at a shared edge
SLACK = 0.0005


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            field = line.replace(";", " ").split()
            if not field:
                continue
            if field[0] == "MACRO":
                macro, pin = field[1], None
            elif macro and field[0] == "SIZE":
                sizes[macro] = (float(field[1]), float(field[3]))
            elif macro and field[0] == "PIN":
                pin = field[1]
            elif macro and pin and field[0] == "LAYER":
                layer = field[1]
            elif macro and pin and layer == "li1" and field[0] == "RECT":
                pins.setdefault((macro, pin), []).append(tuple(float(value) for value in field[1:5]))
            elif macro and field[0] == "END" and len(field) > 1 and field[1] == pin:
                pin = layer = None
    return sizes, pins


def read_def(path):
    units, components, nets = 1000, {}, {}
    section, statement = None, ""
    for line in open(path):
        field = line.split()
        if not field:
            continue
        if section is None:
            if field[0] == "UNITS":
                units = int(field[3])
            elif field[0] in ("COMPONENTS", "NETS"):
                section = field[0]
            continue
        if field[0] == "END" and len(field) > 1 and field[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        else:
            match = re.match(r"-\s+(\S+)(.*)", text)
            if match:
                name = match.group(1).replace("\\", "")
                head, _, routing = match.group(2).partition("+ ROUTED")
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
                nets[name] = (pins, [(x / units, y / units) for x, y in pad_points(routing)])
    return components, nets


# Points of a routed path may repeat a coordinate as *; a via stands at the point before its name.
def pad_points(routing):
    points = []
    for path in re.split(r"\bNEW\b", routing):
        last = None
        for token in re.findall(r"\([^)]*\)|\S+", path):
            if token.startswith("("):
                field = token.strip("()").split()
                x = last[0] if field[0] == "*" else int(field[0])
                y = last[1] if field[1] == "*" else int(field[1])
                last = (x, y)
            elif token == PAD_VIA and last:
                points.append(last)
    return points


def placed_rect(rect, component, size):
    _, x, y, orient = component
    width, height = size
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise SystemExit(f"via pads: orientation {orient} is not handled")
    return x + x0, y + y0, x + x1, y + y1


# A pad may span several rectangles of one pin, so it is cut on their edges and each piece is looked up.
def covered(pad, shapes):
    px0, py0, px1, py1 = pad
    xs = sorted({px0, px1} | {edge for x0, _, x1, _ in shapes for edge in (x0, x1) if px0 < edge < px1})
    ys = sorted({py0, py1} | {edge for _, y0, _, y1 in shapes for edge in (y0, y1) if py0 < edge < py1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in shapes):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="file of the nets to check, one a line")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sizes, pins = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    count, off = 0, []
    for name in names:
        if name not in nets:
            continue
        net_pins, pads = nets[name]
        shapes = []
        for inst, pin in net_pins:
            component = components.get(inst)
            if component and (component[0], pin) in pins:
                shapes += [placed_rect(rect, component, sizes[component[0]]) for rect in pins[(component[0], pin)]]
        for x, y in pads:
            count += 1
            half = PAD_HALF - SLACK
            if not covered((x - half, y - half, x + half, y + half), shapes):
                off.append(f"{name} at {x:.3f} {y:.3f}")
    label = f"{args.label}: " if args.label else ""
    if off:
        print(f"FAIL via pads: {label}{len(off)} of {count} li1 pads off their nets' pins (first {off[0]})")
        return 1
    print(f"PASS via pads: {label}all {count} li1 pads of {len(names)} nets on their nets' li1 pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
