#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

SITE_GAP = 2
SHORT_SEGMENT_UM = 40.0


def read_mix(path):
    mix = []
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            mix.append((line[0], int(line[1])))
    return mix


def read_floor(path):
    floor = {"rows": [], "blocked": [], "registers": [], "widths": {}}
    for line in open(path):
        field = line.split()
        if not field:
            continue
        if field[0] == "dbu":
            floor["dbu"] = int(field[1])
        elif field[0] == "core":
            floor["core"] = tuple(int(value) for value in field[1:5])
        elif field[0] == "row":
            x, y, orient, count, step, height = field[2], field[3], field[4], field[5], field[6], field[7]
            floor["rows"].append((int(x), int(y), orient, int(count), int(step), int(height)))
        elif field[0] in ("macro", "blockage", "soft", "fixed"):
            floor["blocked"].append((field[0], *(int(value) for value in field[1:5])))
        elif field[0] == "register":
            floor["registers"].append((field[1], int(field[2]), int(field[3])))
        elif field[0] == "width":
            floor["widths"][field[1]] = int(field[2])
    return floor


# REGISTER PLACES
# The plan reads the placement before legalisation, where timing repair can leave a register over a
# macro. Such a register is taken at the nearest free site of a row, where legalisation will put it,
# or no island could ever come within the radius of it.
def outside_macros(floor, rows, x, y):
    if not any(kind == "macro" and x0 < x < x1 and y0 < y < y1 for kind, x0, y0, x1, y1 in floor["blocked"]):
        return x, y
    best = None
    for row in rows:
        free = numpy.flatnonzero(row["free"])
        if not len(free):
            continue
        sites = row["x"] + free * row["step"]
        nearest = sites[numpy.argmin(numpy.abs(sites - x))]
        cost = abs(nearest - x) + abs(row["y"] - y)
        if best is None or cost < best[0]:
            best = (cost, int(nearest), row["y"])
    return (best[1], best[2]) if best else (x, y)


# ROUTED PLACES
# The registers of a routed layout of the same netlist stand where the flow puts them once the islands
# are in, which a placement without islands does not show. Their places replace the floor's by name.
def routed_places(path, registers, dbu):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) sky130_fd_sc_hd__s?e?df\w* .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)",
                                 text, re.M):
        places[name.replace("\\", "")] = (int(x) * dbu // units, int(y) * dbu // units)
    moved = [(name, *places[name.replace("\\", "")]) for name, _, _ in registers if name.replace("\\", "") in places]
    if len(moved) < len(registers) * 0.9:
        sys.exit(f"spare islands: {path} places {len(moved)} of {len(registers)} registers")
    return moved


# ISLAND CENTRES
# Greedy cover: each new centre is the uncovered register that covers the most uncovered registers
# within the radius, so every register ends within the radius of a centre.
def cover(points, radius, seeds=()):
    uncovered = numpy.ones(len(points), bool)
    for sx, sy in seeds:
        uncovered &= numpy.abs(points[:, 0] - sx) + numpy.abs(points[:, 1] - sy) > radius
    centres = []
    while uncovered.any():
        candidates = numpy.flatnonzero(uncovered)
        best, best_count = None, -1
        for index in candidates:
            distance = numpy.abs(points[:, 0] - points[index, 0]) + numpy.abs(points[:, 1] - points[index, 1])
            count = int(numpy.count_nonzero(uncovered & (distance <= radius)))
            if count > best_count:
                best, best_count = index, count
        distance = numpy.abs(points[:, 0] - points[best, 0]) + numpy.abs(points[:, 1] - points[best, 1])
        uncovered &= distance > radius
        centres.append((int(points[best, 0]), int(points[best, 1])))
    return centres


# ROW SEGMENTS
# A row is cut by macros and blockages into segments; short segments beside a macro get no tap cell
# and are left out. Tap cells and other fixed cells only block their own sites. Soft blockages over
# the channels are kept free unless no island fits elsewhere.
def segments(floor, soft):
    dbu = floor["dbu"]
    core_x = floor["core"][0]
    lines = {}
    for x, y, orient, count, step, height in floor["rows"]:
        line = lines.setdefault(y, {"x": core_x, "y": y, "orient": orient, "step": step, "height": height,
                                    "spans": []})
        first = (x - core_x) // step
        line["spans"].append((first, first + count))
    rows = []
    for y, line in lines.items():
        step = line["step"]
        top = y + line["height"]
        count = max(last for _, last in line["spans"])
        cuts = []
        taken = []
        for kind, x0, y0, x1, y1 in floor["blocked"]:
            if y0 >= top or y1 <= y or (kind == "soft" and soft):
                continue
            first = max(0, (x0 - core_x) // step)
            last = min(count, -(-(x1 - core_x) // step))
            if last <= first:
                continue
            (taken if kind == "fixed" else cuts).append((first, last))
        present = numpy.zeros(count, bool)
        for first, last in line["spans"]:
            present[first:last] = True
        for first, last in cuts:
            present[first:last] = False
        allowed = numpy.zeros(count, bool)
        edges = numpy.flatnonzero(numpy.diff(numpy.concatenate(([0], present.astype(int), [0]))))
        for a, b in zip(edges[::2], edges[1::2]):
            if (b - a) * step >= SHORT_SEGMENT_UM * dbu:
                allowed[a:b] = True
        for first, last in taken:
            allowed[first:last] = False
        rows.append({"x": core_x, "y": y, "orient": line["orient"], "step": step, "height": line["height"],
                     "free": allowed})
    rows.sort(key=lambda row: row["y"])
    return rows


def next_fit(row, width):
    cache = row.setdefault("fits", {})
    if width not in cache:
        free = row["free"]
        count = len(free)
        blocked = numpy.concatenate(([0], numpy.cumsum(~free)))
        fits = numpy.flatnonzero(blocked[width:] - blocked[:count - width + 1] == 0)
        table = numpy.full(count + 1, count, int)
        table[fits] = fits
        cache[width] = numpy.minimum.accumulate(table[::-1])[::-1]
    return cache[width]


# The tie cell keeps a free site on each side (the padding that legalisation checks for it).
def pack(row, start, cells, widths, tie):
    places = []
    site = start
    for master in cells:
        pad = 1 if master == tie else 0
        width = widths[master] + 2 * pad
        table = next_fit(row, width)
        if site >= len(table) - 1:
            return None
        site = int(table[site])
        if site + width > len(row["free"]):
            return None
        places.append((master, site + pad))
        site += width + SITE_GAP
    return places


# ISLAND PLACEMENT
# An island is a block of rows, one unit of the mix to every two rows, packed from a start site near
# the centre. Start points are tried outward from the centre, and the island whose cells lie closest to
# it is kept. Its sites are then taken from the free map.
def place_island(rows, centre, lines, widths, tie, dbu, search_um=120):
    cx, cy = centre
    best = None
    for index in range(len(rows) - len(lines) + 1):
        block = rows[index:index + len(lines)]
        if block[-1]["y"] - block[0]["y"] != sum(row["height"] for row in block[:-1]):
            continue
        mid_y = (block[0]["y"] + block[-1]["y"] + block[-1]["height"]) / 2
        if abs(mid_y - cy) > search_um * dbu:
            continue
        step = block[0]["step"]
        span = max(sum(widths[m] + SITE_GAP for m in line) for line in lines)
        centre_site = int((cx - block[0]["x"]) / step) - span // 2
        for offset in range(0, int(search_um * dbu / step), 4):
            for start in {centre_site - offset, centre_site + offset}:
                if start < 0:
                    continue
                placed = []
                for row, line in zip(block, lines):
                    places = pack(row, start, line, widths, tie)
                    if places is None or places[-1][1] + widths[places[-1][0]] - start > 1.5 * span:
                        placed = None
                        break
                    placed.append((row, places))
                if placed is None:
                    continue
                xs = [row["x"] + site * row["step"] for row, places in placed for _, site in places]
                mid_x = (min(xs) + max(xs)) / 2
                cost = abs(mid_x - cx) + abs(mid_y - cy)
                if best is None or cost < best[0]:
                    best = (cost, placed)
                break
    return best[1] if best else None


def take(maps, placed, widths):
    for row, places in placed:
        for rows in maps:
            twin = next(other for other in rows if other["y"] == row["y"])
            for master, site in places:
                twin["free"][max(0, site - SITE_GAP):site + widths[master] + SITE_GAP] = False
            twin["fits"] = {}


def unit_lines(mix, widths, tie):
    cells = [master for master, count in mix for _ in range(count)]
    cells.sort(key=lambda master: -widths[master])
    lines = [[], []]
    for master in cells:
        shorter = min(lines, key=lambda line: sum(widths[m] for m in line))
        shorter.append(master)
    lower = lines[1]
    lower.insert(len(lower) // 2, tie)
    return lines


def read_groups(path):
    groups = []
    for line in open(path):
        field = line.split("#")[0].split()
        if not field:
            continue
        if field[0] == "group":
            groups.append({"name": field[1], "registers": [], "units": 1})
        elif field[0] == "register":
            groups[-1]["registers"].append(field[1])
        elif field[0] == "units":
            groups[-1]["units"] = int(field[1])
    return groups


def pattern_regex(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)))


def placed_centre(placed, widths):
    xs = [row["x"] + site * row["step"] + widths[master] * row["step"] / 2 for row, places in placed
          for master, site in places]
    ys = [row["y"] + row["height"] / 2 for row, _ in placed]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floor")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--tie", required=True)
    parser.add_argument("--radius", type=float, required=True, help="cover radius in um")
    parser.add_argument("--eco", help="groups of registers whose nearest island holds more units")
    parser.add_argument("--registers-def", help="routed layout whose register places replace the floor's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floor = read_floor(args.floor)
    dbu = floor["dbu"]
    radius = args.radius * dbu
    mix = read_mix(args.mix)
    widths = floor["widths"]
    missing = [master for master, _ in mix if master not in widths] + ([] if args.tie in widths else [args.tie])
    if missing:
        sys.exit(f"spare islands: no width for {', '.join(missing)}")
    registers = floor["registers"]
    if not registers:
        sys.exit("spare islands: no registers")
    if args.registers_def:
        registers = routed_places(args.registers_def, registers, dbu)
    strict = segments(floor, soft=False)
    loose = segments(floor, soft=True)
    points = numpy.array([outside_macros(floor, strict, x, y) for _, x, y in registers], float)
    # A group of the counter clear that needs more than one unit gets an island of its own, centred on the
    # group's register with the most of the others within the radius, and the cover starts from these.
    seeds = []
    for group in read_groups(args.eco) if args.eco else []:
        places = []
        for pattern in group["registers"]:
            match = pattern_regex(pattern)
            hits = [outside_macros(floor, strict, x, y) for name, x, y in registers
                    if match.fullmatch(name.replace("\\", ""))]
            if not hits:
                sys.exit(f"spare islands: no register matches {pattern}")
            places += hits
        if group["units"] > 1:
            centre = max(places, key=lambda p: sum(abs(p[0] - q[0]) + abs(p[1] - q[1]) <= radius for q in places))
            seeds.append(((int(centre[0]), int(centre[1])), group["units"]))
    centres = [centre for centre, _ in seeds] + cover(points, radius, [centre for centre, _ in seeds])
    units = [count for _, count in seeds] + [1] * (len(centres) - len(seeds))

    lines = unit_lines(mix, widths, args.tie)
    islands = []

    def place(centre, count):
        island_lines = []
        for _ in range(count):
            island_lines += [list(line) for line in lines]
        # A register beside a narrow channel may have no room within the first search, so a second,
        # wider one follows before the soft blockages are used.
        placed = None
        for rows, search in ((strict, 120), (strict, 240), (loose, 120), (loose, 240)):
            placed = place_island(rows, centre, island_lines, widths, args.tie, dbu, search)
            if placed is not None:
                break
        if placed is None:
            sys.exit(f"spare islands: no room for an island at {centre[0] / dbu:.1f} {centre[1] / dbu:.1f}")
        take((strict, loose), placed, widths)
        islands.append((centre, count, placed))

    for index in sorted(range(len(centres)), key=lambda i: (-units[i], centres[i][1], centres[i][0])):
        place(centres[index], units[index])

    # An island may land off its centre: every register is held to the radius from the placed islands,
    # and the farthest one outside it gets an island of its own.
    while True:
        placed = numpy.array([placed_centre(placed, widths) for _, _, placed in islands])
        distance = numpy.min(numpy.abs(points[:, None, 0] - placed[None, :, 0])
                             + numpy.abs(points[:, None, 1] - placed[None, :, 1]), axis=1)
        farthest = int(numpy.argmax(distance))
        if distance[farthest] <= radius:
            break
        place((int(points[farthest, 0]), int(points[farthest, 1])), 1)

    out = open(args.out, "w")
    for number, (centre, count, placed) in enumerate(islands):
        out.write(f"island {number} {centre[0]} {centre[1]} {count}\n")
        counts = {}
        for line_number, (row, places) in enumerate(placed):
            unit = line_number // 2
            for master, site in places:
                kind = master.split("__")[-1]
                key = (unit, kind)
                counts[key] = counts.get(key, 0) + 1
                suffix = "tie" if master == args.tie else f"{kind}_{counts[key] - 1}"
                name = f"spare_i{number:02d}_u{unit}_{suffix}"
                x = row["x"] + site * row["step"]
                out.write(f"cell {name} {master} {x} {row['y']} {row['orient']} {number} {unit}\n")
    out.close()
    print(f"spare islands: {len(islands)} islands ({len(islands) - len(centres)} added after placement), "
          f"{sum(count for _, count, _ in islands)} units, radius {args.radius} um")


if __name__ == "__main__":
    main()
