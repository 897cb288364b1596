#!/usr/bin/env python3
"""Scan chain maps of routed netlists, and their comparison.

map:     writes the chains of a layout flop by flop, from scan_in to scan_out: position, flop path, the
         count of inversions (mod 2) from scan_in up to the flop's scan data pin, and the clock port that
         the flop's clock is traced to. A hardened block's chain is spliced in under its instance name.
compare: reads two maps and lists every difference: the count of chains, a chain's length or its
         inversion at scan_out, and at each position the flop, its inversion or its clock. Two layouts with
         equal maps load and unload every flop through the same bit of the same chain, with the same
         polarity, so that a pattern set made for one holds for the other's chains.
"""
import argparse
import sys

from scan_capture import CLOCKS, clocks, order
from scan_chains import read_modules

SHOWN = 5


def write_map(args):
    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {', '.join(args.netlists)}")
    blocks = {}
    for name in [name for name in modules if name != args.top] + [args.top]:
        blocks[name] = order(modules, name, blocks)
    chains = blocks[args.top]
    flop_clocks, _ = clocks(modules, args.top)
    with open(args.out, "w") as handle:
        handle.write(f"# scan chain map of {' '.join(args.netlists)}, written by scripts/chain_map.py\n")
        for chain, (flops, inverted) in chains.items():
            handle.write(f"chain {chain} {len(flops)} {inverted}\n")
            for position, (path, parity) in enumerate(flops):
                clock = flop_clocks.get(path, (None, None))[1]
                if clock not in CLOCKS:
                    sys.exit(f"{path}: clock traced to {clock}, no clock port")
                handle.write(f"{chain} {position} {parity} {clock} {path}\n")
    total = sum(len(flops) for flops, _ in chains.values())
    print(f"{args.out}: {len(chains)} chains, {total} flops")
    return 0


def read_map(path):
    chains = {}
    flops = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 4:
            chains[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit():
            flops[(int(fields[0]), int(fields[1]))] = (fields[4], int(fields[2]), fields[3])
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        sys.exit(f"{path}: no chain")
    for chain, (length, _) in chains.items():
        held = sum(1 for (flop_chain, _) in flops if flop_chain == chain)
        if held != length:
            sys.exit(f"{path}: chain {chain} gives {length} flops and lists {held}")
    if len(flops) != sum(length for length, _ in chains.values()):
        sys.exit(f"{path}: flops listed on no chain")
    return chains, flops


def compare(args):
    base_chains, base_flops = read_map(args.base)
    chains, flops = read_map(args.map)
    differences = []
    if sorted(base_chains) != sorted(chains):
        differences.append(f"chains: {len(base_chains)} in {args.base}, {len(chains)} in {args.map}")
    for chain in sorted(set(base_chains) & set(chains)):
        (base_length, base_inverted), (length, inverted) = base_chains[chain], chains[chain]
        if base_length != length:
            differences.append(f"chain {chain}: {base_length} flops against {length}")
        if base_inverted != inverted:
            differences.append(f"chain {chain}: inversion at scan_out {base_inverted} against {inverted}")
        shown = 0
        for position in range(min(base_length, length)):
            base_flop, base_parity, base_clock = base_flops[(chain, position)]
            flop, parity, clock = flops[(chain, position)]
            found = []
            if base_flop != flop:
                found.append(f"flop {base_flop} against {flop}")
            if base_parity != parity:
                found.append(f"inversion {base_parity} against {parity}")
            if base_clock != clock:
                found.append(f"clock {base_clock} against {clock}")
            if found:
                shown += 1
                differences.append(f"chain {chain} position {position}: {'; '.join(found)}")
        if shown > SHOWN:
            differences.append(f"chain {chain}: {shown} positions differ")
    flop_count = sum(length for length, _ in chains.values())
    if differences:
        printed = 0
        for line in differences:
            if " position " in line and printed >= SHOWN:
                continue
            printed += " position " in line
            print(line)
        print(f"FAIL chain maps differ: {len(differences)} differences between {args.base} and {args.map}")
        return 1
    inverted = [str(chain) for chain, (_, value) in sorted(chains.items()) if value]
    print(f"PASS chain maps equal: {len(chains)} chains, {flop_count} flops, each at the same position with the same "
          f"inversion and clock; chains inverted at scan_out: {', '.join(inverted) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("map", help="write the chain map of a layout")
    writer.add_argument("--top", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("netlists", nargs="+", help="the top's layout netlist and those of its hardened blocks")
    checker = commands.add_parser("compare", help="compare two chain maps")
    checker.add_argument("base")
    checker.add_argument("map")
    args = parser.parse_args()
    return write_map(args) if args.command == "map" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
