#!/usr/bin/env python3
"""Arrival ranges of the top's register clock pins by floorplan region and by tree level.

Reads the list that scripts/clock_tree_report.tcl writes from a sign-off run's routed layout at one
corner, and that layout's DEF for the macro places. A pin's arrival is taken midway between its early
and late arrival, as sign-off's clock_skew_ns counts it. Regions follow the floorplan notes: the west
band and west gap, each macro column's outer bands and row channels, the column gap, the east gap and
the east region (partition and LCT tables).

    clock_tree_table.py REPORT DEF [--clock clk_core] [--label NAME]
"""
import argparse
import collections
import re
import sys


def macros(def_path):
    """Boxes (um) of the SRAMs and the partition, by instance name."""
    units = 1000.0
    sizes = {}
    boxes = {}
    text = open(def_path).read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if match:
        units = float(match.group(1))
    # Macro sizes are not in the DEF; the SRAMs and the partition are known by master.
    sizes = {
        'sky130_sram_2kbyte_1rw1r_32x512_8': (683.1, 416.54),
        'sky130_sram_1kbyte_1rw1r_32x256_8': (479.78, 397.5),
        'sora_match': (418.14, 459.68),
    }
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for line in section.split(';'):
        fields = line.split()
        if len(fields) < 3 or fields[0] != '-' or fields[2] not in sizes:
            continue
        place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', line)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        w, h = sizes[fields[2]]
        if place.group(3) in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        boxes[fields[1].replace('\\', '')] = (x, y, x + w, y + h)
    return boxes


def regions(boxes):
    copies = collections.defaultdict(dict)
    east = []
    for name, box in boxes.items():
        found = re.search(r'gen_copy\[(\d)\]\.gen_bank\[(\d)\]', name)
        if found:
            copies[int(found.group(1))][int(found.group(2))] = box
        else:
            east.append(box)
    if sorted(copies) != [0, 1] or any(sorted(copies[c]) != [0, 1, 2] for c in copies):
        sys.exit('FAIL clock tree table: the DEF does not hold the six lookup SRAMs')
    column = {c: (min(b[0] for b in copies[c].values()), max(b[2] for b in copies[c].values()))
              for c in copies}
    east_x = min(b[0] for b in east)

    def region(x, y):
        if x < column[0][0] - 60:
            return 'west band'
        if x < column[0][0]:
            return 'west gap'
        for c in (0, 1):
            low, high = column[c]
            if low <= x <= high:
                banks = copies[c]
                if y < banks[0][1]:
                    return f'copy {c} south band'
                if y < banks[1][1]:
                    return f'copy {c} port-1 channel'
                if y < banks[2][1]:
                    return f'copy {c} port-0 channel'
                return f'copy {c} north band'
        if x < column[1][0]:
            return 'column gap'
        if x < east_x:
            return 'east gap'
        return 'east region'
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('def_path')
    parser.add_argument('--clock', default='clk_core')
    parser.add_argument('--label', default='')
    args = parser.parse_args()
    region = regions(macros(args.def_path))
    sinks = []
    for line in open(args.report):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if fields[0] != args.clock:
            continue
        if fields[2] == '-':
            sys.exit(f'FAIL clock tree table: {fields[1]} has no place')
        x, y, early, late = (float(v) for v in fields[2:6])
        way = [step.split(':') for step in fields[6:]]
        sinks.append({'pin': fields[1], 'x': x, 'y': y, 'mid': (early + late) / 2, 'way': way,
                      'region': region(x, y)})
    if not sinks:
        sys.exit(f'FAIL clock tree table: no {args.clock} register in {args.report}')
    mids = [s['mid'] for s in sinks]
    print(f'{args.label} {args.clock}: {len(sinks)} registers, arrival (early+late)/2 '
          f'{min(mids):.3f} to {max(mids):.3f} ns, spread {max(mids) - min(mids):.3f}, '
          f'mean {sum(mids) / len(mids):.3f}')

    print('\nby region: registers, arrival range and mean (ns), cells on the way (min-max), gates')
    groups = collections.defaultdict(list)
    for s in sinks:
        groups[s['region']].append(s)
    for name in sorted(groups, key=lambda g: min(s['mid'] for s in groups[g])):
        group = groups[name]
        low = min(group, key=lambda s: s['mid'])
        high = max(group, key=lambda s: s['mid'])
        depths = [len(s['way']) for s in group]
        gated = sum(1 for s in group if any('clkp' in step[1] for step in s['way']))
        print(f'  {name:22s} {len(group):5d}  {low["mid"]:.3f} to {high["mid"]:.3f}  '
              f'mean {sum(s["mid"] for s in group) / len(group):.3f}  cells {min(depths)}-{max(depths)}  '
              f'gated {gated}')

    print('\nby level: cells on the way from the port, registers, arrival range (ns)')
    levels = collections.defaultdict(list)
    for s in sinks:
        levels[len(s['way'])].append(s['mid'])
    for depth in sorted(levels):
        values = levels[depth]
        print(f'  {depth:2d} cells  {len(values):5d}  {min(values):.3f} to {max(values):.3f}')

    print('\nby tree level: arrival at the output of the k-th cell from the port, over all registers (ns)')
    outputs = collections.defaultdict(dict)
    for s in sinks:
        for k, step in enumerate(s['way']):
            outputs[k + 1][step[0]] = (float(step[2]), step[1])
    for k in sorted(outputs):
        times = [t for t, _ in outputs[k].values()]
        masters = collections.Counter(m.replace('sky130_fd_sc_hd__', '') for _, m in outputs[k].values())
        print(f'  level {k:2d}: {len(times):4d} cells, {min(times):.3f} to {max(times):.3f}  '
              + ', '.join(f'{m} {n}' for m, n in masters.most_common(4)))

    low = min(sinks, key=lambda s: s['mid'])
    high = max(sinks, key=lambda s: s['mid'])
    shared = 0
    for a, b in zip(low['way'], high['way']):
        if a[0] != b[0]:
            break
        shared += 1
    for label, s in (('earliest', low), ('latest', high)):
        print(f'\n{label}: {s["pin"]} at ({s["x"]:.0f}, {s["y"]:.0f}) um, {s["region"]}, {s["mid"]:.3f} ns; '
              f'branch after the {shared} shared cells:')
        for step in s['way'][shared:]:
            print(f'    {step[0]} ({step[1].replace("sky130_fd_sc_hd__", "")}) {float(step[2]):.3f}')


if __name__ == '__main__':
    main()
