#!/usr/bin/env python3
"""Supply points at both ends of each met5 strap that spans the core, as sign-off's power sources."""
import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--inset", type=float, default=12.0, help="distance of each point from the die edge (um)")
    parser.add_argument("--check", help="sign-off configuration whose power.sources must be these points")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    nets = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not nets:
        sys.exit("FAIL supply points: no SPECIALNETS in the DEF")
    west, east = die[0] + args.inset, die[2] - args.inset
    points = {}
    for block in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        straps = set()
        for width, x0, y0, x1, y1 in re.findall(r"met5 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            if y0 != y1 or x1 == "*":
                continue
            left, right = sorted((float(x0) / units, float(x1) / units))
            if left <= west and right >= east:
                straps.add(float(y0) / units)
        if straps:
            points[name] = sorted(round(y, 2) for y in straps)
    if set(points) != {"VDD", "VSS"}:
        sys.exit(f"FAIL supply points: met5 straps across the core found for {sorted(points) or 'no net'}")
    if args.check:
        configured = tomllib.load(open(args.check, "rb")).get("power", {}).get("sources", {})
        differ = 0
        for name in ("VDD", "VSS"):
            want = sorted((round(west, 1), y) for y in points[name]) + sorted((round(east, 1), y) for y in points[name])
            have = [(round(float(x), 1), round(float(y), 2)) for layer, x, y in configured.get(name, [])
                    if layer == "met5"]
            missing = sorted(set(want) - set(have))
            extra = sorted(set(have) - set(want))
            print(f"supply points {name}: {len(want)} strap ends in the layout, {len(have)} in {args.check}, "
                  f"{len(missing)} missing, {len(extra)} off the straps")
            differ += len(missing) + len(extra)
        if differ:
            print(f"FAIL supply points: {args.check} differs from the met5 straps of {args.def_file}")
            return 1
        print(f"PASS supply points: {args.check} feeds every met5 strap of {args.def_file} at both ends")
        return 0
    for name in ("VDD", "VSS"):
        print(f"sources.{name} = [")
        entries = [f'["met5", {west:.1f}, {y:.2f}], ["met5", {east:.1f}, {y:.2f}]' for y in points[name]]
        for pair in range(0, len(entries), 2):
            print("  " + ", ".join(entries[pair:pair + 2]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
