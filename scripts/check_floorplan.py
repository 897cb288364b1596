#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings of one level to the floorplan and scan plan."""

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOOKUP = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE = "sky130_sram_1kbyte_1rw1r_32x256_8"
PARTITION = "sora_match"
ROW_HEIGHT = 2.72
TAP_REACH = 14.0
DIE_AREA_LIMIT = 3894000
CHANNELS = [(113.0, 127.0), (143.0, 157.0)]

# PLAN
# Port sides, utilization window at placement, chains and supply pin layer of each level.
LEVELS = {
    "sora_lct": {
        "west": r"gem_cluster\[\d+\]|gem_bc0|stub_word\[\d+\]|stub_strobe|stub_bc0|clk_core|clk_gem|"
                r"rst_core_n|rst_gem_n|scan_en|test_mode|scan_in\[\d+\]",
        "east": r"lct_word\[\d+\]|lct_strobe|lct_bc0|scan_out\[\d+\]",
        "utilization": (55.0, 72.0),
        "supply_layer": "met5",
        "aspect": 1.5,
    },
    "sora_match": {
        "west": "INPUT",
        "east": "OUTPUT",
        "utilization": (45.0, 68.0),
        "supply_layer": "met4",
        "aspect": None,
    },
}
CHECKS = ["settings", "outline", "utilization", "pins", "macros", "channels", "chains", "grid"]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
        if not ok:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "die": None, "rows": [], "pins": {}, "components": {}, "nets": {},
              "blockages": [], "special": [], "sections": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    scale = 1.0 / design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = [int(value) * scale for value in die.groups()]
        design["sections"].add("die")
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                           text, re.M):
        x, y, count, _, step = (int(value) for value in row.groups())
        design["rows"].append((x * scale, y * scale, (x + count * step) * scale))
        design["sections"].add("rows")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        design["sections"].add("pins")
        for pin in re.split(r"\n\s*-\s+", section.group(1))[1:]:
            name = unescape(pin.split()[0])
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", pin)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin)
            special = "+ SPECIAL" in pin or "USE POWER" in pin or "USE GROUND" in pin
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", pin)
            design["pins"][name] = {
                "direction": direction.group(1) if direction else None,
                "layers": layers,
                "at": (int(place.group(1)) * scale, int(place.group(2)) * scale) if place else None,
                "supply": special,
            }

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        design["sections"].add("components")
        for line in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            name, master, rest = line.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            design["components"][unescape(name)] = {
                "master": master,
                "at": (int(place.group(2)) * scale, int(place.group(3)) * scale) if place else None,
                "orient": place.group(4) if place else None,
                "status": place.group(1) if place else "UNPLACED",
            }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        design["sections"].add("nets")
        for net in re.split(r"\n\s*-\s+", section.group(1))[1:]:
            head = net.split(None, 1)
            name = unescape(head[0])
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[1] if len(head) > 1 else "")
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in pins]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        design["sections"].add("blockages")
        for blockage in re.split(r"\n\s*-\s+", section.group(1))[1:]:
            if not blockage.startswith("PLACEMENT"):
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockage)
            if rect:
                box = [int(value) * scale for value in rect.groups()]
                design["blockages"].append({"box": box, "soft": "+ SOFT" in blockage})

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["sections"].add("special")
        design["special"] = re.findall(r"(?:ROUTED|NEW|FIXED)\s+(met\d)\s", section.group(1))
    return design


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[name] = directions
    return sizes, pins


def read_config(level):
    settings = {}
    for line in open(os.path.join(ROOT, "flow", level, "config.mk")):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_of(design, sizes, name):
    component = design["components"][name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + width, y + height]


def core_of(design):
    rows = design["rows"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT]


# CHECKS

def check_settings(report, level, settings, design):
    report.result("settings", settings.get("MIN_ROUTING_LAYER") == "met1" and
                  settings.get("MAX_ROUTING_LAYER") == "met4",
                  f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.result("settings", settings.get("CORNERS") == "slow fast", f"corners {settings.get('CORNERS')}")
    report.result("settings", settings.get("GPL_TIMING_DRIVEN") == "1", "timing-driven placement")
    hooks = ["POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL", "IO_CONSTRAINTS", "PDN_TCL"]
    missing = [hook for hook in hooks if hook not in settings]
    report.result("settings", not missing, f"hooks {', '.join(hooks)}" + (f", missing {missing}" if missing else ""))
    signal_layers = set()
    for pin in design["pins"].values():
        if not pin["supply"]:
            signal_layers.update(pin["layers"])
    high = sorted(layer for layer in signal_layers if layer == "met5")
    report.result("settings", not high, f"signal pins on {', '.join(sorted(signal_layers)) or 'no layer'}")


def check_outline(report, level, settings, design):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = LEVELS[level]["aspect"]
    if aspect:
        report.result("outline", abs(width / height - aspect) < 0.001,
                      f"die {width:.2f} x {height:.2f} um, aspect {width / height:.4f} against {aspect}")
    else:
        report.result("outline", width > 0 and height > 0, f"die {width:.2f} x {height:.2f} um")
    cx0, cy0, cx1, cy1 = core_of(design)
    report.result("outline", x0 <= cx0 and y0 <= cy0 and cx1 <= x1 and cy1 <= y1,
                  f"core {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um inside the die")
    if level == "sora_lct":
        rows = int(settings["CORE_ROWS"])
        report.result("outline", abs((cy1 - cy0) - rows * 2.72) < 0.01,
                      f"core {cy1 - cy0:.2f} um high, {rows} rows planned")
        report.result("outline", width * height <= DIE_AREA_LIMIT,
                      f"die {width * height:.0f} um2 against {DIE_AREA_LIMIT} um2")


def check_utilization(report, level, design, sizes, netlists):
    cx0, cy0, cx1, cy1 = core_of(design)
    core = (cx1 - cx0) * (cy1 - cy0)
    cells = taps = macros = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if "__tap" in master:
            taps += area
        elif master.startswith("sky130_fd_sc_hd__fill") or master.startswith("sky130_fd_sc_hd__decap"):
            continue
        elif master.startswith("sky130_fd_sc_hd__"):
            cells += area
        else:
            macros += area
    if unknown:
        report.result("utilization", False, f"no LEF size for {', '.join(sorted(unknown))}")
        return
    low, high = LEVELS[level]["utilization"]
    value = 100 * (cells + taps + macros) / core
    report.result("utilization", low <= value <= high,
                  f"{value:.1f}% of the core (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2), "
                  f"window {low:.0f} to {high:.0f}%")
    if level == "sora_lct" and netlists:
        synthesized = 0.0
        for netlist in netlists:
            for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", open(netlist).read(), re.M):
                width, height = sizes[master]
                synthesized += width * height
        declared = float(read_config(level)["OUTLINE_CELL_AREA"])
        report.result("utilization", abs(declared - synthesized) <= 0.05 * synthesized,
                      f"outline cell area {declared:.0f} um2 against {synthesized:.0f} um2 synthesized")


def check_pins(report, level, design):
    x0, y0, x1, y1 = design["die"]
    plan = LEVELS[level]
    wrong = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            continue
        count += 1
        if plan["west"] == pin["direction"] or re.fullmatch(plan["west"], name):
            side, edge = "west", x0
            position = pin["at"][0] if pin["at"] else None
        elif plan["east"] == pin["direction"] or re.fullmatch(plan["east"], name):
            side, edge = "east", x1
            position = pin["at"][0] if pin["at"] else None
        else:
            wrong.append(f"{name} (no side in the plan)")
            continue
        if position is None or abs(position - edge) > 1.0:
            wrong.append(f"{name} off the {side} edge")
    report.result("pins", count > 0 and not wrong,
                  f"{count} signal pins on their planned edges" if not wrong else "; ".join(wrong[:10]))


def top_edge_offset(top):
    return (top - 0.8) - 6.9 * round((top - 0.8) / 6.9)


def check_macros(report, level, design, sizes):
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (LOOKUP, TABLE, PARTITION)}
    if level == "sora_match":
        report.result("macros", not macros, "no macro inside the partition")
        return {}
    cx0, cy0, cx1, cy1 = core_of(design)
    boxes = {name: box_of(design, sizes, name) for name in macros}
    unplaced = [name for name, component in macros.items() if component["status"] not in ("FIXED", "FIRM")]
    report.result("macros", len(macros) == 9 and not unplaced,
                  f"{len(macros)} macros, {len(unplaced)} not fixed")

    # Lookup field: copy c in column c, bank b in row b, rows R0, MX, R0
    lookup = {}
    for name, component in macros.items():
        if component["master"] == LOOKUP:
            copy = re.search(r"copy[^0-9]*(\d+)", name)
            bank = re.search(r"bank[^0-9]*(\d+)", name)
            lookup[(int(copy.group(1)), int(bank.group(1)))] = name
    report.result("macros", sorted(lookup) == [(c, b) for c in range(2) for b in range(3)],
                  f"lookup macros by copy and bank: {sorted(lookup)}")
    if len(lookup) != 6:
        return boxes
    for (copy, bank), name in sorted(lookup.items()):
        want = "FS" if bank == 1 else "N"
        report.result("macros", macros[name]["orient"] == want,
                      f"copy {copy} bank {bank} orientation {macros[name]['orient']} (DEF), {want} planned")
    for bank in range(3):
        west, east = boxes[lookup[(0, bank)]], boxes[lookup[(1, bank)]]
        report.result("channels", abs(west[1] - east[1]) < 0.01 and 90 <= east[0] - west[2] <= 110,
                      f"bank {bank}: copy 0 west of copy 1 with a {east[0] - west[2]:.1f} um column gap")
    for bank, (low, high) in enumerate(CHANNELS):
        for copy in range(2):
            lower, upper = boxes[lookup[(copy, bank)]], boxes[lookup[(copy, bank + 1)]]
            report.result("channels", low <= upper[1] - lower[3] <= high,
                          f"copy {copy}: {upper[1] - lower[3]:.1f} um channel over bank {bank}, "
                          f"{low:.0f} to {high:.0f} planned")

    # SRAM top edges on the 6.9 um grid plus 0.8 um
    for name, component in sorted(macros.items()):
        if component["master"] != PARTITION:
            offset = top_edge_offset(boxes[name][3])
            report.result("macros", abs(offset) < 0.01,
                          f"{name} top edge {boxes[name][3]:.3f} um, {offset:+.3f} um off 6.9k + 0.8")

    # LCT tables in the east corners, port 1 toward the partition
    tables = {int(re.search(r"table[^0-9]*(\d+)", name).group(1)): name
              for name, component in macros.items() if component["master"] == TABLE}
    partition = [name for name, component in macros.items() if component["master"] == PARTITION]
    if sorted(tables) != [0, 1] or len(partition) != 1:
        report.result("macros", False, f"tables {sorted(tables)} and partitions {partition}")
        return boxes
    north, south, block = boxes[tables[0]], boxes[tables[1]], boxes[partition[0]]
    field_east = max(boxes[name][2] for name in lookup.values())
    report.result("macros", macros[tables[0]]["orient"] == "FS" and macros[tables[1]]["orient"] == "N",
                  f"table 0 {macros[tables[0]]['orient']} in the north-east, table 1 "
                  f"{macros[tables[1]]['orient']} in the south-east")
    report.result("channels", cy1 - north[3] >= 30 and south[1] - cy0 >= 30 and
                  cx1 - north[2] >= 30 and cx1 - south[2] >= 30,
                  f"outer channels of the tables: {cy1 - north[3]:.1f} um north, {south[1] - cy0:.1f} um south, "
                  f"{cx1 - north[2]:.1f} and {cx1 - south[2]:.1f} um east")
    report.result("macros", south[3] < block[1] and block[3] < north[1] and block[0] > field_east,
                  f"partition between the tables ({block[1] - south[3]:.1f} and {north[1] - block[3]:.1f} um) "
                  f"and {block[0] - field_east:.1f} um east of the lookup field")

    # A macro near the core edge sits on it, since a row shorter than 14 um gets no tap
    slivers = []
    for name, (x0, y0, x1, y1) in boxes.items():
        for gap in (x0 - cx0, y0 - cy0, cx1 - x1, cy1 - y1):
            if 0.01 < gap < TAP_REACH:
                slivers.append(f"{name} {gap:.2f} um")
    report.result("macros", not slivers, "macros flush with the core edge or clear of it" if not slivers
                  else "slivers: " + ", ".join(slivers))
    return boxes


def check_blockages(report, level, design, boxes):
    if level == "sora_match":
        report.result("channels", not boxes, "no macro channels inside the partition")
        return
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    report.result("channels", len(soft) > 0, f"{len(soft)} soft placement blockages")
    lookup = sorted((box for name, box in boxes.items() if design["components"][name]["master"] == LOOKUP),
                    key=lambda box: (box[1], box[0]))
    for west, east in zip(lookup[0::2], lookup[1::2]):
        gap = [west[2], west[1], east[0], west[3]]
        covered = any(box[0] <= gap[0] + 0.01 and box[2] >= gap[2] - 0.01 and
                      box[1] <= gap[1] + 0.01 and box[3] >= gap[3] - 0.01 for box in soft)
        report.result("channels", covered, f"column gap at y {gap[1]:.1f} under a soft blockage")


def clock_port(design, drivers, masters, lef_pins, inst):
    pin = "CLK"
    for _ in range(64):
        net = design["pin_net"].get((inst, pin))
        if net is None:
            return None
        ports = [p for i, p in design["nets"][net] if i == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        inst = driver[0]
        master = masters[inst]
        if "GCLK" in lef_pins.get(master, {}):
            pin = "CLK"
        elif re.search(r"__(clk)?(buf|inv|dlygate|clkdlybuf)", master):
            pin = "A"
        else:
            return None
    return None


def sinks_through_buffers(design, masters, net):
    """Pins that a net reaches through buffers and inverters, each with the count of inversions."""
    sinks = []
    nets = [(net, 0)]
    seen = set()
    while nets:
        current, inversions = nets.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                sinks.append((inst, pin, inversions))
            elif pin == "A" and re.search(r"__(clk)?buf_|__bufbuf_|__dlygate|__clkdlybuf|__dlymetal", masters[inst]):
                nets.append((design["pin_net"].get((inst, "X")), inversions))
            elif pin == "A" and re.search(r"__(clk)?inv_|__clkinvlp_|__bufinv_", masters[inst]):
                nets.append((design["pin_net"].get((inst, "Y")), inversions + 1))
            else:
                sinks.append((inst, pin, inversions))
    return sinks


def check_chains(report, level, settings, design, lef_pins):
    masters = {name: component["master"] for name, component in design["components"].items()}
    design["pin_net"] = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            design["pin_net"][(inst, pin)] = net
            if inst != "PIN" and lef_pins.get(masters.get(inst), {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    # Spare flip-flops stay out of the chains until a fix uses them: a spare whose clock has left its
    # unit's tie net is a flip-flop like any other.
    def waiting(name):
        return name.startswith("spare_") and re.fullmatch(r"spare_i\d+_u\d+_low", design["pin_net"].get((name, "CLK")) or "")

    spares = [name for name, master in masters.items() if "SCD" in lef_pins.get(master, {}) and waiting(name)]
    flops = [name for name, master in masters.items() if "SCD" in lef_pins.get(master, {}) and not waiting(name)]
    report.result("chains", len(flops) > 0, f"{len(flops)} scan flops, {len(spares)} spare flops left out")
    domain = {flop: clock_port(design, drivers, masters, lef_pins, flop) for flop in flops}
    chained = set()
    for entry in settings["SCAN_CHAINS"].split():
        clock, numbers = entry.split(":")
        for chain in numbers.split(","):
            net = design["pin_net"].get(("PIN", f"scan_in[{chain}]"))
            order = []
            ended = False
            while net is not None:
                sinks = sinks_through_buffers(design, masters, net)
                if ("PIN", f"scan_out[{chain}]") in [(inst, pin) for inst, pin, _ in sinks]:
                    ended = True
                    break
                nexts = [inst for inst, pin, _ in sinks if pin == "SCD"]
                if len(nexts) != 1 or nexts[0] in order:
                    break
                order.append(nexts[0])
                net = design["pin_net"].get((nexts[0], "Q"))
            if not ended or not order:
                report.result("chains", False, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
                continue
            clocks = sorted({str(domain[flop]) for flop in order})
            report.result("chains", clocks == [clock],
                          f"chain {chain}: {len(order)} flops on {', '.join(clocks)}, {clock} planned")
            last = order[-1]
            source = drivers.get(design["pin_net"].get((last, "D")))
            loads = [p for p in design["nets"][design["pin_net"][(last, "Q")]] if p[1] == "D"]
            first_stage = (source is None or (source[0] in domain and domain[source[0]] != domain[last]) or
                           "conb" in masters.get(source[0], "")) and len(loads) == 1
            report.result("chains", not first_stage, f"chain {chain} ends on {last}")
            chained.update(order)
    report.result("chains", chained == set(flops), f"{len(chained)} of {len(flops)} scan flops in the chains")

    # scan_en reaches the flops through a buffer tree, not as one net
    sinks = sinks_through_buffers(design, masters, design["pin_net"].get(("PIN", "scan_en")))
    reached = sum(1 for inst, pin, inversions in sinks
                  if pin == "SCE" and inst in domain and inversions % 2 == 0)
    widest = max((sum(1 for inst, pin in pins if inst != "PIN" and
                      lef_pins.get(masters.get(inst), {}).get(pin) == "INPUT")
                  for net, pins in design["nets"].items()
                  if any(pin == "SCE" for _, pin in pins) and not net.startswith("spare_")), default=0)
    report.result("chains", reached == len(flops) and widest <= 64,
                  f"scan_en reaches {reached} scan flops through buffers, widest net {widest} loads")


def check_grid(report, level, design):
    supply = [(name, pin) for name, pin in design["pins"].items() if pin["supply"]]
    layers = sorted({layer for _, pin in supply for layer in pin["layers"]})
    want = LEVELS[level]["supply_layer"]
    report.result("grid", layers == [want], f"supply pins on {', '.join(layers) or 'no layer'}, {want} planned")
    used = sorted(set(design["special"]))
    if level == "sora_match":
        report.result("grid", "met5" not in used and "met4" in used, f"block grid on {', '.join(used)}")
    else:
        report.result("grid", "met5" in used and "met4" in used, f"grid on {', '.join(used)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF for cell and macro sizes, repeatable")
    parser.add_argument("--netlist", action="append", default=[], help="synthesized netlists of both levels")
    parser.add_argument("--checks", default=",".join(CHECKS), help=f"subset of {','.join(CHECKS)}")
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        sys.exit(f"unknown checks {unknown}")
    report = Report()
    design = read_def(args.def_file)
    settings = read_config(args.level)
    sizes, lef_pins = read_lef_sizes(args.lef)

    needs = {"settings": ["pins"], "outline": ["die", "rows"], "utilization": ["rows", "components"],
             "pins": ["die", "pins"], "macros": ["rows", "components"], "channels": ["rows", "components", "blockages"],
             "chains": ["components", "nets"], "grid": ["pins", "special"]}
    if args.level == "sora_match":
        needs["channels"] = ["components"]
    for check in checks:
        missing = [section for section in needs[check] if section not in design["sections"]]
        if missing:
            report.result(check, False, f"the DEF has no {', '.join(missing)}")
        if check in ("utilization", "macros", "channels", "chains") and not sizes:
            report.result(check, False, "no LEF given")
    if report.failures:
        print(f"check_floorplan: {report.failures} failed")
        return 1

    if "settings" in checks:
        check_settings(report, args.level, settings, design)
    if "outline" in checks:
        check_outline(report, args.level, settings, design)
    if "utilization" in checks:
        check_utilization(report, args.level, design, sizes, args.netlist)
    if "pins" in checks:
        check_pins(report, args.level, design)
    boxes = {}
    if "macros" in checks or "channels" in checks:
        boxes = check_macros(report, args.level, design, sizes)
    if "channels" in checks:
        check_blockages(report, args.level, design, boxes)
    if "chains" in checks:
        check_chains(report, args.level, settings, design, lef_pins)
    if "grid" in checks:
        check_grid(report, args.level, design)

    print(f"check_floorplan {args.level}: {'failed' if report.failures else 'passed'}, {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
