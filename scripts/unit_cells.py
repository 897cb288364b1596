#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
REGISTER = re.compile(r"__(df|edf|sdf|sedf|dl)\w*_\d+$")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
TIE = re.compile(r"__conb_\d+$")


def unit_of(name, separator):
    name = name.lstrip("\\")
    return name.split(separator, 1)[0] if separator in name else "(top level)"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by the first level of their names.")
    parser.add_argument("--separator", default=".")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = re.sub(r"/\*.*?\*/", " ", open(args.netlist).read(), flags=re.S)
    counts = collections.defaultdict(collections.Counter)
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        unit = unit_of(name, args.separator)
        master = master.lstrip("\\")
        kind = "macro" if not master.startswith("sky130_fd_sc_hd__") else \
            "register" if REGISTER.search(master) else \
            "buffer" if BUFFER.search(master) else \
            "tie" if TIE.search(master) else "logic"
        counts[unit][kind] += 1
    if not counts:
        sys.exit(f"{args.netlist}: no instances")

    kinds = ["register", "logic", "buffer", "tie", "macro"]
    print(f"{'unit':32s} {'cells':>7s} " + " ".join(f"{kind:>8s}" for kind in kinds))
    total = collections.Counter()
    for unit in sorted(counts, key=lambda name: -sum(counts[name].values())):
        row = counts[unit]
        total.update(row)
        print(f"{unit:32s} {sum(row.values()):7d} " + " ".join(f"{row[kind]:8d}" for kind in kinds))
    print(f"{'total':32s} {sum(total.values()):7d} " + " ".join(f"{total[kind]:8d}" for kind in kinds))


if __name__ == "__main__":
    main()
