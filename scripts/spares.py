#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

SPARE = re.compile(r"^spare_i(\d+)_u(\d+)_(.+)$")
REGISTER = re.compile(r"__(s?e?df\w*|dl[xr]\w*)_\d+$")
NOT_COUNTED = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)\w*$")
TIE_OUTPUTS = ("LO", "HI")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            field = line.split()
            if len(field) >= 2 and field[0] == "MACRO":
                macro = field[1]
                directions[macro] = {}
            elif macro and len(field) >= 4 and field[0] == "SIZE":
                sizes[macro] = (float(field[1]), float(field[3]))
            elif macro and len(field) >= 2 and field[0] == "PIN":
                pin = field[1]
            elif macro and pin and len(field) >= 2 and field[0] == "DIRECTION":
                directions[macro][pin] = field[1]
            elif macro and pin and len(field) >= 2 and field[0] == "USE" and field[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
    return sizes, directions


def read_def(path):
    layout = {"components": {}, "nets": {}, "units": 1000}
    section = None
    statement = ""
    for line in open(path):
        field = line.split()
        if not field:
            continue
        if section is None:
            if field[0] == "UNITS":
                layout["units"] = int(field[3])
            elif field[0] in ("COMPONENTS", "NETS"):
                section = field[0]
            continue
        if field[0] == "END" and field[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                scale = layout["units"]
                layout["components"][unescape(name)] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            match = re.match(r"-\s+(\S+)(.*)", text)
            if match:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
                layout["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
    return layout


def centre(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    return x + width / 2, y + height / 2


def islands_of(layout):
    islands = collections.defaultdict(list)
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match:
            islands[int(match.group(1))].append((name, int(match.group(2)), match.group(3), component))
    return islands


def island_centres(islands, sizes):
    centres = {}
    for number, cells in islands.items():
        points = [centre(component, sizes) for _, _, _, component in cells]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centres[number] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return centres


def pattern_regex(pattern):
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern)))


def read_mix(path):
    mix = {}
    for line in open(path):
        field = line.split("#")[0].split()
        if field:
            mix[field[0]] = int(field[1])
    return mix


def read_groups(path):
    groups = []
    for line in open(path):
        field = line.split("#")[0].split()
        if not field:
            continue
        if field[0] == "group":
            groups.append({"name": field[1], "registers": [], "kinds": {}})
        elif field[0] == "register":
            groups[-1]["registers"].append(field[1])
        elif field[0] == "kind":
            groups[-1]["kinds"][field[1]] = int(field[2])
    return groups


# CHECK
def check(args):
    sizes, directions = read_lef(args.lef)
    layout = read_def(args.def_file)
    components = layout["components"]
    mix = read_mix(args.mix)
    failures = []

    def verdict(ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    islands = islands_of(layout)
    verdict(bool(islands), f"{args.level}: {len(islands)} spare islands")
    if not islands:
        return 1
    centres = island_centres(islands, sizes)

    # Count against the placed standard cells
    spares = [name for cells in islands.values() for name, _, kind, _ in cells if kind != "tie"]
    placed = [name for name, (master, *_rest) in components.items()
              if master.startswith("sky130_fd_sc_hd__") and not NOT_COUNTED.search(master) and not SPARE.match(name)]
    share = 100.0 * len(spares) / max(1, len(placed))
    verdict(args.share[0] <= share <= args.share[1],
            f"{args.level}: {len(spares)} spare cells, {share:.2f}% of {len(placed)} placed standard cells "
            f"(taps, fill, decaps and diodes not counted; {args.share[0]} to {args.share[1]}%)")

    # Mix, placement status and plan
    plan = {}
    planned_islands = set()
    for line in open(args.plan):
        field = line.split()
        if field and field[0] == "cell":
            scale = layout["units"]
            plan[field[1]] = (field[2], float(field[3]) / scale, float(field[4]) / scale)
            planned_islands.add(int(field[6]))
        elif field and field[0] == "island":
            planned_islands.add(int(field[1]))
    missing_islands = sorted(planned_islands - set(islands))
    verdict(not missing_islands, f"{args.level}: every planned island is in the layout"
            + (f" (missing {', '.join(str(n) for n in missing_islands)})" if missing_islands else ""))
    moved = []
    for name, (master, x, y) in plan.items():
        component = components.get(name)
        if component is None or component[0] != master or abs(component[2] - x) > 1e-3 or abs(component[3] - y) > 1e-3 \
                or component[1] != "FIXED":
            moved.append(name)
    verdict(not moved, f"{args.level}: {len(plan) - len(moved)} of {len(plan)} planned spare cells fixed at their "
            f"planned places" + (f" (first off: {moved[0]})" if moved else ""))
    extra = [name for cells in islands.values() for name, *_ in cells if name not in plan]
    verdict(not extra, f"{args.level}: no spare cell outside the plan" + (f" ({extra[0]})" if extra else ""))

    short = []
    for number, cells in sorted(islands.items()):
        units = {unit for _, unit, _, _ in cells}
        counts = collections.Counter(component[0] for _, _, _, component in cells)
        for master, count in mix.items():
            if counts[master] < count * len(units):
                short.append(f"island {number} has {counts[master]} {master} for {len(units)} units")
        ties = sum(1 for _, _, kind, _ in cells if kind == "tie")
        if ties != len(units):
            short.append(f"island {number} has {ties} tie cells for {len(units)} units")
    verdict(not short, f"{args.level}: every island holds the whole mix for each unit and one tie cell a unit"
            + (f" ({short[0]})" if short else ""))

    # Tie-offs
    used = {line.strip() for line in open(args.used) if line.strip()} if args.used else set()
    pins_of = collections.defaultdict(dict)
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if SPARE.match(inst):
                pins_of[inst][pin] = net
    loose = []
    for number, cells in islands.items():
        for name, unit, kind, component in cells:
            master = component[0]
            low = f"spare_i{number:02d}_u{unit}_low"
            if kind == "tie":
                if "HI" in pins_of[name] and name not in used:
                    loose.append(f"{name}/HI is on {pins_of[name]['HI']}")
                if pins_of[name].get("LO") != low:
                    loose.append(f"{name}/LO is not on {low}")
                continue
            if name in used:
                continue
            for pin, direction in directions.get(master, {}).items():
                net = pins_of[name].get(pin)
                if direction == "INPUT" and net != low:
                    loose.append(f"{name}/{pin} is {'on ' + net if net else 'open'}, not on {low}")
                elif direction == "OUTPUT" and net:
                    loose.append(f"{name}/{pin} is on {net}")
            if not directions.get(master):
                loose.append(f"{name}: no pins of {master} in the LEF")
    for number, cells in islands.items():
        for unit in {unit for _, unit, _, _ in cells}:
            low = f"spare_i{number:02d}_u{unit}_low"
            strangers = [inst for inst, _ in layout["nets"].get(low, [])
                         if not inst.startswith(f"spare_i{number:02d}_u{unit}_")]
            if strangers:
                loose.append(f"{low} reaches {strangers[0]}")
    verdict(not loose, f"{args.level}: every spare input on its unit's tie cell, every output and tie high open"
            + (f" ({loose[0]}; {len(loose)} in all)" if loose else ""))

    # Distance of every register to its nearest island
    worst = (0.0, None, None)
    far = 0
    for name, component in components.items():
        if SPARE.match(name) or not REGISTER.search(component[0]):
            continue
        x, y = centre(component, sizes)
        distance, number = min((abs(x - cx) + abs(y - cy), n) for n, (cx, cy) in centres.items())
        if distance > worst[0]:
            worst = (distance, name, number)
        if distance > args.limit:
            far += 1
    verdict(far == 0, f"{args.level}: every register within {args.limit:.0f} um (Manhattan) of an island's centre; "
            f"worst {worst[0]:.1f} um ({worst[1]} to island {worst[2]})"
            + (f", {far} registers beyond" if far else ""))

    # Islands near the registers of the counter clear
    # Each group takes its cells from the islands within the limit of its registers, nearest first, and
    # what one group takes is gone for the next.
    if args.eco:
        stock = {n: collections.Counter(component[0] for name, _, _, component in cells if name not in used)
                 for n, cells in islands.items()}
        for group in read_groups(args.eco):
            places = []
            for pattern in group["registers"]:
                regex = pattern_regex(pattern)
                hits = [centre(component, sizes) for name, component in components.items()
                        if regex.fullmatch(name) and REGISTER.search(component[0])]
                if not hits:
                    verdict(False, f"{args.level}: no register matches {pattern}")
                places += hits
            reach = {}
            for x, y in places:
                for n, (cx, cy) in centres.items():
                    distance = abs(x - cx) + abs(y - cy)
                    if distance <= args.limit:
                        reach[n] = min(reach.get(n, distance), distance)
            lacking = []
            for master, count in group["kinds"].items():
                for n in sorted(reach, key=reach.get):
                    take = min(count, stock[n][master])
                    stock[n][master] -= take
                    count -= take
                if count:
                    lacking.append(f"{count} {master}")
            verdict(bool(places) and not lacking,
                    f"{args.level}: counter clear, group {group['name']}: {sum(group['kinds'].values())} mapped cells "
                    f"from islands {', '.join(str(n) for n in sorted(reach, key=reach.get)) or 'none'} within "
                    f"{args.limit:.0f} um" + (f" (short: {', '.join(lacking)})" if lacking else ""))

    print(f"{'FAIL' if failures else 'PASS'} spare check {args.level}")
    return 1 if failures else 0


# MAP
def write_map(args):
    sizes, _ = read_lef(args.lef)
    layout = read_def(args.def_file)
    islands = islands_of(layout)
    if not islands:
        sys.exit(f"spare map: no spare cells in {args.def_file}")
    nets = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if SPARE.match(inst):
                nets.setdefault(inst, set()).add(net)
    # With --used, the last column tells the spares that a change has wired in, and the net column
    # then holds their nets.
    used = {line.strip() for line in open(args.used) if line.strip()} if args.used else None
    with open(args.out, "w", newline="") as out:
        out.write(f"# Spare map of {args.level}, generated by '{args.generator}' from its routed layout. Do not edit.\n")
        table = csv.writer(out, lineterminator="\n")
        header = ["level", "island", "unit", "instance", "cell", "x_um", "y_um", "orient", "status", "tie_net"]
        table.writerow(header + (["used"] if used is not None else []))
        for number in sorted(islands):
            for name, unit, kind, component in sorted(islands[number], key=lambda cell: cell[0]):
                master, status, x, y, orient = component
                row = [args.level, number, unit, name, master, f"{x:.3f}", f"{y:.3f}", orient, status,
                       " ".join(sorted(nets.get(name, [])))]
                table.writerow(row + (["yes" if name in used else "no"] if used is not None else []))
    if used is not None and not used <= {name for cells in islands.values() for name, _, _, _ in cells}:
        sys.exit(f"spare map: used cells that are no spares: {', '.join(sorted(used - set(nets)))}")
    print(f"spare map {args.level}: {sum(len(cells) for cells in islands.values())} cells in {len(islands)} islands"
          + (f", {len(used)} used" if used else ""))


# BAD LAYOUTS
# Copies of a DEF with one fault each, for the check's bad cases: an island removed, a spare input
# left open, a spare output or a tie's high output on a functional net, a spare moved, a register
# far from every island, and the island nearest the response registers without its o22a cells.
def bad(args):
    text = open(args.def_file).read()
    head, rest = text.split("\nCOMPONENTS", 1)
    components, tail = rest.split("\nEND COMPONENTS", 1)
    nets_head, nets = tail.split("\nNETS", 1)
    entries = re.split(r"(?<=;)\n", components)
    first_functional = next(m for m in re.finditer(r"\n\s*- (\S+)", nets) if not m.group(1).startswith("spare_"))

    def functional_pin(pin):
        return nets[:first_functional.end()] + f" ( {pin} )" + nets[first_functional.end():]

    if args.case == "island":
        entries = [entry for entry in entries if not re.match(r"\s*- spare_i00_", entry)]
        nets = re.sub(r"\(\s*spare_i00_\S+\s+\S+\s*\)\s*", "", nets)
    elif args.case == "open-input":
        nets = nets.replace("( spare_i00_u0_sdfrtp_1_0 CLK ) ", "", 1)
    elif args.case == "output":
        nets = functional_pin("spare_i00_u0_inv_2_0 Y")
    elif args.case == "tie-high":
        nets = functional_pin("spare_i00_u0_tie HI")
    elif args.case == "moved":
        entries = [re.sub(r"(- spare_i01_u0_xor2_2_0 \S+ \+ FIXED \( )(\d+)",
                          lambda m: m.group(1) + str(int(m.group(2)) + 460), entry) for entry in entries]
    elif args.case == "far-register":
        die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", head)
        index = next(i for i, entry in enumerate(entries) if REGISTER.search(entry.split()[2] if len(entry.split()) > 2 else "")
                     and not re.match(r"\s*- spare_", entry))
        entries[index] = re.sub(r"\+ PLACED \( \d+ \d+ \)", f"+ PLACED ( {int(die.group(3)) - 20000} "
                                f"{int(die.group(4)) - 20000} )", entries[index])
    elif args.case == "eco":
        entries = [re.sub(r"(- spare_i00_\S+ )sky130_fd_sc_hd__o22a_2", r"\1sky130_fd_sc_hd__o221a_2", entry)
                   for entry in entries]
    components = "\n".join(entries)
    with open(args.out, "w") as out:
        out.write(head + "\nCOMPONENTS" + components + "\nEND COMPONENTS" + nets_head + "\nNETS" + nets)
    if open(args.out).read() == text:
        sys.exit(f"spare bad case {args.case}: nothing changed in {args.def_file}")
    print(f"spare bad case {args.case}: {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check")
    map_parser = commands.add_parser("map")
    for sub in (check_parser, map_parser):
        sub.add_argument("def_file")
        sub.add_argument("--level", required=True)
        sub.add_argument("--lef", action="append", required=True)
    check_parser.add_argument("--mix", required=True)
    check_parser.add_argument("--plan", required=True, help="the islands file that the flow placed")
    check_parser.add_argument("--limit", type=float, required=True, help="largest register distance in um")
    check_parser.add_argument("--share", type=float, nargs=2, default=(1.5, 3.0))
    check_parser.add_argument("--eco")
    check_parser.add_argument("--used", help="file of spare cells that a fix has wired in")
    map_parser.add_argument("--out", required=True)
    map_parser.add_argument("--used", help="file of spare cells that a change has wired in")
    map_parser.add_argument("--generator", default="make handoff")
    bad_parser = commands.add_parser("bad")
    bad_parser.add_argument("def_file")
    bad_parser.add_argument("--case", required=True,
                            choices=["island", "open-input", "output", "tie-high", "moved", "far-register", "eco"])
    bad_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "check":
        sys.exit(check(args))
    if args.command == "map":
        write_map(args)
    else:
        bad(args)


if __name__ == "__main__":
    main()
