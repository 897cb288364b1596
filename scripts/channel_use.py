#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
ALONG = {"h": ("met1", "met3"), "v": ("met2", "met4")}
ACROSS = {"h": ("met2", "met4"), "v": ("met1", "met3")}
CORE_INSET = (9.2, 10.88)
OPEN_GAP = 400.0
MACRO_HEIGHT = 20.0
MACRO_NAME = re.compile(r"^sky130_sram_|^sora_match$")
GROUPS = ["lookup address", "lookup data", "lookup control", "table", "partition in", "partition out",
          "top port", "clock", "other"]
HEADS = ["lk addr", "lk data", "lk ctrl", "table", "part in", "part out", "port", "clock", "other"]
PIN_GROUPS = ["addr0", "addr1", "din0", "dout0", "dout1", "wmask0", "control"]
SIDES = "NSEW"

# Side each edge of a master lands on after placement.
TURN = {
    "N": "NSEW", "S": "SNWE", "FN": "NSWE", "FS": "SNEW",
    "W": "WENS", "E": "EWSN", "FW": "EWNS", "FE": "WESN",
}


def fail(text):
    print(f"FAIL channel use: {text}")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        in_obs = False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                in_obs = key != "END"
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][bare(words[1])] = pin
            elif pin is None:
                continue
            elif key == "END" and len(words) > 1 and bare(words[1]) in macro["pins"]:
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "RECT":
                numbers = [word for word in words[1:] if word != ";"][-4:]
                pin["rects"].append(tuple(float(value) for value in numbers))
    return masters


def macro_role(master):
    if "2kbyte" in master:
        return "lookup"
    if "1kbyte" in master:
        return "table"
    if master == "sora_match":
        return "partition"
    return "macro"


# DEF
def read_def(path, masters):
    design = {"units": None, "die": None, "macros": [], "nets": {}}
    macro_masters = {}
    section = None
    statement = ""
    net = None
    header = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    for line in handle:
        text = line.strip()
        if not text:
            continue
        if text.startswith("END "):
            section = None
            continue
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            continue

        if section == "components":
            statement += " " + text
            if not text.endswith(";"):
                continue
            whole, statement = statement, ""
            words = whole.split()
            master = words[2]
            size = masters.get(master, {}).get("size")
            if not (MACRO_NAME.search(master) or (size and size[1] > MACRO_HEIGHT)):
                continue
            if not size:
                fail(f"macro {bare(words[1])} has master {master} with no SIZE in the LEFs given")
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", whole)
            if not place:
                fail(f"macro {bare(words[1])} is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            width, height = (round(value * design["units"]) for value in size)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            design["macros"].append({"instance": words[1], "master": master, "orient": orient,
                                     "box": (x, y, x + width, y + height)})
            macro_masters[words[1]] = master

        elif section == "nets":
            if text.startswith("- "):
                words = text.split(None, 2)
                net = bare(words[1])
                design["nets"][net] = []
                text = words[2] if len(words) > 2 else ""
                header = True
            if not header:
                continue
            stop = re.search(r"(^|\s)[+;]", text)
            if stop:
                text = text[:stop.start()]
                header = False
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if instance == "PIN":
                    design["nets"][net].append(("PIN", pin))
                elif instance in macro_masters:
                    design["nets"][net].append((instance, bare(pin)))
    handle.close()
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not design["macros"]:
        fail(f"no macro found in {path} (no component taller than {MACRO_HEIGHT:g} um or named as an SRAM)")
    return design


# NET GROUPS
def classify(name, connections, instances, masters):
    found = set()
    for instance, pin in connections:
        if instance == "PIN":
            found.add("top port")
            continue
        master = instances[instance]["master"]
        role = macro_role(master)
        lef_pin = masters[master]["pins"].get(pin)
        if lef_pin is None:
            fail(f"pin {pin} of {bare(instance)} is not in the LEF of {master}")
        if role == "lookup":
            if pin.startswith(("addr0", "addr1")):
                found.add("lookup address")
            elif pin.startswith(("din", "dout")):
                found.add("lookup data")
            else:
                found.add("lookup control")
        elif role == "table":
            found.add("table")
        elif role == "partition":
            found.add("partition out" if lef_pin["direction"] == "OUTPUT" else "partition in")
    if "clk" in name.lower():
        found.add("clock")
    for group in GROUPS:
        if group in found:
            return group
    return "other"


# GUIDE
def read_guide(path, nets):
    boxes = {}
    names = []
    net = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read guide {path}: {error}")
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if not inside:
            if net is None and len(words) == 1 and words[0] not in ("(", ")"):
                net = bare(words[0])
                if net not in nets:
                    fail(f"guide line {number} names net {net}, which is not in the DEF")
                names.append(net)
            elif net is not None and words == ["("]:
                inside = True
            else:
                fail(f"guide line {number} cannot be parsed: {line.strip()!r}")
            continue
        if words == [")"]:
            net = None
            inside = False
            continue
        try:
            x0, y0, x1, y1 = (int(value) for value in words[:4])
        except ValueError:
            x0 = y0 = x1 = y1 = None
        if len(words) != 5 or x0 is None or x1 <= x0 or y1 <= y0:
            fail(f"guide line {number} cannot be parsed: {line.strip()!r}")
        boxes.setdefault(words[4], []).append((x0, y0, x1, y1, len(names) - 1))
    handle.close()
    if inside or net is not None:
        fail(f"guide ends inside the boxes of net {net}")
    if not names:
        fail(f"guide {path} holds no net")
    return names, boxes


# CHANNELS
def short_name(instance):
    name = bare(instance)
    copy = re.search(r"copy\D*(\d+)", name)
    bank = re.search(r"bank\D*(\d+)", name)
    table = re.search(r"table\D*(\d+)", name)
    if copy and bank:
        return f"c{copy.group(1)}b{bank.group(1)}"
    if table:
        return f"table{table.group(1)}"
    return name.split(".")[0]


def find_channels(macros, core):
    channels = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        for side in SIDES:
            vertical = side in "NS"
            low, high = (x0, x1) if vertical else (y0, y1)
            facing = []
            for other in macros:
                ox0, oy0, ox1, oy1 = other["box"]
                if other is macro:
                    continue
                if vertical and not (ox0 < high and ox1 > low):
                    continue
                if not vertical and not (oy0 < high and oy1 > low):
                    continue
                gap = {"N": oy0 - y1, "S": y0 - oy1, "E": ox0 - x1, "W": x0 - ox1}[side]
                if gap >= 0:
                    facing.append((gap, other))
            facing.sort(key=lambda item: item[0])
            free = [(low, high)]
            for gap, other in facing:
                ox0, oy0, ox1, oy1 = other["box"]
                olow, ohigh = (ox0, ox1) if vertical else (oy0, oy1)
                pieces = [(max(a, olow), min(b, ohigh)) for a, b in free if a < ohigh and b > olow]
                if side in "NE":
                    for a, b in pieces:
                        channels.append(make_channel(macro, other, side, a, b, None))
                free = [part for a, b in free for part in ((a, min(b, olow)), (max(a, ohigh), b))
                        if part[1] > part[0]]
            for a, b in free:
                channels.append(make_channel(macro, None, side, a, b, core))
    counts = {}
    for channel in channels:
        counts[channel["name"]] = counts.get(channel["name"], 0) + 1
    seen = {}
    for channel in channels:
        if counts[channel["name"]] > 1:
            seen[channel["name"]] = seen.get(channel["name"], 0) + 1
            channel["name"] += f" ({seen[channel['name']]})"
    return channels


def make_channel(macro, other, side, low, high, core):
    x0, y0, x1, y1 = macro["box"]
    if other is not None:
        ox0, oy0, ox1, oy1 = other["box"]
    else:
        ox0, oy0, ox1, oy1 = {"N": (0, core[3], 0, 0), "S": (0, 0, 0, core[1]),
                              "E": (core[2], 0, 0, 0), "W": (0, 0, core[0], 0)}[side]
    if side == "N":
        rect = (low, y1, high, oy0)
    elif side == "S":
        rect = (low, oy1, high, y0)
    elif side == "E":
        rect = (x1, low, ox0, high)
    else:
        rect = (ox1, low, x0, high)
    name = f"{macro['short']}/{other['short'] if other else side}"
    return {"name": name, "run": "h" if side in "NS" else "v", "rect": rect, "edge": other is None}


# DEMAND
def measure(channel, boxes, gcell, units, groups, ports):
    x0, y0, x1, y1 = channel["rect"]
    run = channel["run"]

    # A gcell on the macro edge counts only when most of it lies in the channel.
    def holds(low, high, box_low, box_high):
        return 2 * (min(high, box_high) - max(low, box_low)) >= gcell

    span = (x0, x1) if run == "h" else (y0, y1)
    first = span[0] // gcell + 1
    last = (span[1] - 1) // gcell
    per_layer = {}
    for layer in ALONG[run]:
        cuts = {}
        for bx0, by0, bx1, by1, net in boxes.get(layer, ()):
            if run == "h" and not (bx0 < x1 and bx1 > x0 and holds(y0, y1, by0, by1)):
                continue
            if run == "v" and not (by0 < y1 and by1 > y0 and holds(x0, x1, bx0, bx1)):
                continue
            a, b = (bx0, bx1) if run == "h" else (by0, by1)
            for cut in range(max(first, a // gcell + 1), min(last, (b - 1) // gcell) + 1):
                cuts.setdefault(cut, set()).add(net)
        per_layer[layer] = cuts
    result = {"layers": {}}
    for layer in ALONG[run]:
        capacity = int(channel["width"] / PITCH[layer] + 1e-6)
        demand = max((len(nets) for nets in per_layer[layer].values()), default=0)
        result["layers"][layer] = (capacity, demand)
    both = {cut: sum(len(per_layer[layer].get(cut, ())) for layer in ALONG[run])
            for cut in range(first, last + 1)}
    worst = max(both, key=lambda cut: (both[cut], -cut)) if both else None
    result["both"] = both[worst] if both else 0
    result["cut"] = worst * gcell / units if worst is not None else None
    split = dict.fromkeys(GROUPS, 0)
    for layer in ALONG[run]:
        for net in per_layer[layer].get(worst, ()):
            split[groups[net]] += 1
    result["split"] = split

    reach = {}
    for layer in ACROSS[run]:
        for bx0, by0, bx1, by1, net in boxes.get(layer, ()):
            if run == "h" and not (by0 < y1 and by1 > y0 and holds(x0, x1, bx0, bx1)):
                continue
            if run == "v" and not (bx0 < x1 and bx1 > x0 and holds(y0, y1, by0, by1)):
                continue
            reach.setdefault(net, []).append((by0, by1) if run == "h" else (bx0, bx1))
    low, high = (y0, y1) if run == "h" else (x0, x1)
    crossing = 0
    for net, intervals in reach.items():
        # Only a port net can leave through the core edge.
        if channel["edge"] and net not in ports:
            continue
        covered = low
        for a, b in sorted(intervals):
            if a > covered:
                break
            covered = max(covered, b)
        crossing += covered >= high
    result["crossing"] = crossing
    return result


def tracks(channel):
    return sum(capacity for capacity, _ in channel["layers"].values())


def percent(demand, capacity):
    return f"{100.0 * demand / capacity:5.1f}" if capacity else "    -"


# PIN EDGES
def pin_edges(master):
    width, height = master["size"]
    counts = {group: dict.fromkeys(SIDES, 0) for group in PIN_GROUPS}
    for name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        group = re.match(r"[a-z]+\d*", name).group(0)
        if group not in PIN_GROUPS:
            group = "control"
        best = None
        for x0, y0, x1, y1 in pin["rects"]:
            for distance, side in ((height - y1, "N"), (y0, "S"), (width - x1, "E"), (x0, "W")):
                if best is None or distance < best[0]:
                    best = (distance, side)
        counts[group][best[1]] += 1
    return counts


def pin_report(design, masters):
    lines = ["SRAM signal pins by edge of the master (pin rectangle nearest the outline)", ""]
    sram = sorted(name for name in masters if name.startswith("sky130_sram_") and masters[name]["size"])
    edges = {name: pin_edges(masters[name]) for name in sram}
    for name in sram:
        width, height = masters[name]["size"]
        lines += [f"{name} ({width:g} x {height:g} um)",
                  f"  {'group':<9}{'N':>5}{'S':>5}{'E':>5}{'W':>5}{'all':>6}"]
        for group in PIN_GROUPS:
            row = edges[name][group]
            lines.append(f"  {group:<9}" + "".join(f"{row[side]:>5}" for side in SIDES) +
                         f"{sum(row.values()):>6}")
        total = {side: sum(edges[name][group][side] for group in PIN_GROUPS) for side in SIDES}
        lines += [f"  {'all':<9}" + "".join(f"{total[side]:>5}" for side in SIDES) +
                  f"{sum(total.values()):>6}", ""]
    lines += ["Placed SRAMs: the same pins by the side of the die they face after orientation", "",
              (f"{'macro':<8}{'orient':<7}" + "".join(f"{group:<10}" for group in PIN_GROUPS)).rstrip()]
    for macro in sorted(design["macros"], key=lambda item: item["short"]):
        if macro["master"] not in edges:
            continue
        turn = dict(zip(SIDES, TURN[macro["orient"]]))
        cells = []
        for group in PIN_GROUPS:
            placed = {}
            for side, count in edges[macro["master"]][group].items():
                if count:
                    placed[turn[side]] = placed.get(turn[side], 0) + count
            cells.append(" ".join(f"{side}{placed[side]}" for side in SIDES if side in placed))
        lines.append((f"{macro['short']:<8}{macro['orient']:<7}" + "".join(f"{cell:<10}" for cell in cells)).rstrip())
    return lines


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Routing use of the channels of the macro field from a global route.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--guide", required=True, help="route guide of the global router")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro SIZE and pins (repeatable)")
    parser.add_argument("--gcell", type=float, default=6.9, help="gcell size in um (default 6.9)")
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--pins", help="write the SRAM pin-edge table here")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file, masters)
    units = design["units"]
    gcell = round(args.gcell * units)
    instances = {macro["instance"]: macro for macro in design["macros"]}
    for macro in design["macros"]:
        macro["short"] = short_name(macro["instance"])
    names, boxes = read_guide(args.guide, design["nets"])
    groups = [classify(name, design["nets"][name], instances, masters) for name in names]
    ports = {index for index, name in enumerate(names)
             if any(instance == "PIN" for instance, _ in design["nets"][name])}

    die = design["die"]
    core = (die[0] + round(CORE_INSET[0] * units), die[1] + round(CORE_INSET[1] * units),
            die[2] - round(CORE_INSET[0] * units), die[3] - round(CORE_INSET[1] * units))
    channels = find_channels(design["macros"], core)
    for channel in channels:
        x0, y0, x1, y1 = channel["rect"]
        channel["width"] = (y1 - y0 if channel["run"] == "h" else x1 - x0) / units
        channel["length"] = (x1 - x0 if channel["run"] == "h" else y1 - y0) / units
    channels.sort(key=lambda item: item["name"])
    measured = [channel for channel in channels if 0 < channel["width"] <= OPEN_GAP]
    opened = [channel for channel in channels if channel["width"] > OPEN_GAP]
    for channel in measured:
        channel.update(measure(channel, boxes, gcell, units, groups, ports))

    scale = 1.0 / units
    lines = [f"Channel use of {args.def_file}",
             f"guide {args.guide}: {len(names)} nets, {sum(len(items) for items in boxes.values())} boxes",
             f"gcell {args.gcell:g} um, core inset {CORE_INSET[0]:g} x {CORE_INSET[1]:g} um, "
             f"gaps over {OPEN_GAP:g} um reported as open regions",
             "", "MACROS", f"{'macro':<9}{'master':<36}{'orient':<7}{'x0':>9}{'y0':>9}{'x1':>9}{'y1':>9}  instance"]
    for macro in sorted(design["macros"], key=lambda item: item["short"]):
        lines.append(f"{macro['short']:<9}{macro['master']:<36}{macro['orient']:<7}" +
                     "".join(f"{value * scale:>9.2f}" for value in macro["box"]) + f"  {bare(macro['instance'])}")

    lines += ["", "CHANNELS",
              "Run h lies along x (met1 and met3 along it, worst cut at x), run v along y (met2 and met4, cut at y).",
              "Demand is the largest number of nets whose guides on a layer cross one gcell boundary across the",
              "channel, taking the gcells that lie mostly in the channel. The worst cut is the boundary with the most",
              "nets on both layers. Crossing nets span the whole gap on the other two layers (port nets only for a",
              "band to the core edge).",
              "",
              f"{'channel':<17}{'run':<4}{'gap':>8}{'length':>8}   {'layer':<5}{'tracks':>7}{'nets':>6}{'use%':>7}"
              f"   {'layer':<5}{'tracks':>7}{'nets':>6}{'use%':>7}   {'both%':>6}{'worst cut':>10}{'crossing':>9}"]
    for channel in measured:
        cells = []
        for layer in ALONG[channel["run"]]:
            capacity, demand = channel["layers"][layer]
            cells.append(f"{layer:<5}{capacity:>7}{demand:>6}{percent(demand, capacity):>7}")
        cut = f"{channel['cut']:.1f}" if channel["cut"] is not None else "-"
        both = percent(channel["both"], tracks(channel))
        lines.append(f"{channel['name']:<17}{channel['run']:<4}{channel['width']:>8.2f}{channel['length']:>8.2f}   " +
                     "   ".join(cells) + f"   {both:>6}{cut:>10}{channel['crossing']:>9}")

    lines += ["", "NET GROUPS AT THE WORST CUT",
              "Nets on both layers at the worst cut, by the first group that fits: lookup address, data, control",
              "(2kbyte SRAM pins), table (1kbyte SRAM), partition in and out (sora_match pin direction), top port,",
              "clock (name holds clk), other.", "",
              f"{'channel':<17}" + "".join(f"{head:>9}" for head in HEADS) + f"{'total':>8}"]
    for channel in measured:
        split = channel["split"]
        lines.append(f"{channel['name']:<17}" + "".join(f"{split[group]:>9}" for group in GROUPS) +
                     f"{sum(split.values()):>8}")

    lines += ["", "OPEN REGIONS", f"{'channel':<17}{'run':<4}{'gap':>8}{'length':>9}{'area mm2':>10}"]
    for channel in opened:
        lines.append(f"{channel['name']:<17}{channel['run']:<4}{channel['width']:>8.2f}{channel['length']:>9.2f}"
                     f"{channel['width'] * channel['length'] / 1e6:>10.3f}")
    if not opened:
        lines.append("none")

    lines += ["", "SUMMARY", "Guide length per layer, along the layer's direction (longer side for li1),",
              "each box counted over its whole extent.", "",
              f"{'layer':<7}{'boxes':>8}{'length um':>13}"]
    for layer in sorted(boxes):
        along = 0 if layer in ("met1", "met3") else 1 if layer in ("met2", "met4") else None
        total = 0
        for box in boxes[layer]:
            sizes = (box[2] - box[0], box[3] - box[1])
            total += sizes[along] if along is not None else max(sizes)
        lines.append(f"{layer:<7}{len(boxes[layer]):>8}{total * scale:>13.1f}")
    lines += ["", "Most used channels (both layers at the worst cut)"]
    ranked = sorted(measured, key=lambda item: -item["both"] / max(1, tracks(item)))
    for rank, channel in enumerate(ranked[:5], 1):
        lines.append(f"{rank}. {channel['name']:<17}{percent(channel['both'], tracks(channel)).strip():>6}%  "
                     f"{channel['both']} of {tracks(channel)} tracks, gap {channel['width']:.2f} um")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    if args.pins:
        with open(args.pins, "w") as handle:
            handle.write("\n".join(pin_report(design, masters)) + "\n")


if __name__ == "__main__":
    main()
