#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"__(s?e?df\w*)_\d+$")
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_names(part)[0] for part in split_bits(text[1:-1])]
    return [text.lstrip("\\").strip()] if text else [None]


def split_bits(text):
    return re.findall(r"\\\S+\s|[^,\s]+", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            module = {"instances": {}, "aliases": {}}
            for statement in body.split(";"):
                if re.match(r"\s*(input|output|inout|wire|reg|supply[01])\b", statement) or not statement.strip():
                    continue
                assign = re.match(r"\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", statement)
                if assign:
                    module["aliases"][net_names(assign.group(2))[0]] = net_names(assign.group(1))[0]
                    continue
                match = STATEMENT.match(statement)
                if not match:
                    continue
                master, instance, connections = match.groups()
                pins = {}
                for pin, nets in CONNECTION.findall(connections):
                    pins[pin] = net_names(nets)
                module["instances"][instance.lstrip("\\").strip()] = (master.lstrip("\\"), pins)
            modules[name.lstrip("\\")] = module
    return modules


def index_loads(module):
    loads = collections.defaultdict(list)
    for instance, (master, pins) in module["instances"].items():
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                if net is not None:
                    loads[net].append((instance, master, pin, bit if len(nets) > 1 else None))
    return loads


def output_net(pins, name):
    nets = pins.get(name)
    return nets[0] if nets else None


# Follows one link of a chain through buffers and inverters: the scan data pins it reaches, each with its
# count of inversions, and whether it reaches the port (with its count, or None).
def next_links(module, loads, net, port):
    found = []
    ends = None
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net == port:
            ends = inversions
        if net in module["aliases"]:
            waiting.append((module["aliases"][net], inversions))
        for instance, master, pin, bit in loads.get(net, []):
            if pin == "SCD":
                found.append((instance, None, inversions))
            elif pin == "scan_in" and bit is not None:
                found.append((instance, bit, inversions))
            elif pin == "A" and BUFFER.search(master):
                waiting.append((output_net(module["instances"][instance][1], "X"), inversions))
            elif pin == "A" and INVERTER.search(master):
                waiting.append((output_net(module["instances"][instance][1], "Y"), inversions + 1))
    return found, ends


def trace(modules, name, blocks):
    module = modules[name]
    loads = index_loads(module)
    chains = {}
    chain = 0
    while f"scan_in[{chain}]" in loads or f"scan_in[{chain}]" in module["aliases"]:
        port = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        count = inversions = 0
        visited = set()
        while True:
            found, ends = next_links(module, loads, net, port)
            if ends is not None and not found:
                inversions += ends
                break
            if len(found) != 1 or ends is not None:
                where = "scan_in" if not visited else f"flop {count}"
                sys.exit(f"{name} chain {chain}: {len(found)} scan inputs and {'the' if ends is not None else 'no'} "
                         f"port after {where}")
            instance, bit, link_inversions = found[0]
            if (instance, bit) in visited:
                sys.exit(f"{name} chain {chain}: loop at {instance}")
            visited.add((instance, bit))
            inversions += link_inversions
            master, pins = module["instances"][instance]
            if bit is None:
                count += 1
                net = output_net(pins, "Q")
            else:
                if bit not in blocks.get(master, {}):
                    sys.exit(f"{name} chain {chain}: {instance} ({master}) has no traced chain {bit}")
                inner_count, inner_inversions = blocks[master][bit]
                count += inner_count
                inversions += inner_inversions
                net = list(reversed(pins["scan_out"]))[bit]
        chains[chain] = (count, inversions % 2)
        chain += 1
    if not chains:
        sys.exit(f"{name}: no chain starts at scan_in[0]")
    return chains


def tied(pins):
    clock = pins.get("CLK")
    name = clock if isinstance(clock, str) else " ".join(clock or [])
    return re.fullmatch(r"\\?spare_i\d+_u\d+_low", name.strip()) is not None


def cut(path, flops, out):
    text = open(path).read()
    hits = 0
    for flop in flops:
        pattern = re.compile(r"(?<=\s)(\\?" + re.escape(flop) + r"\s*\(.*?\.SCD\()([^)]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        hits += count
    if not hits:
        sys.exit(f"{path}: none of {', '.join(flops)} found")
    open(out, "w").write(text)
    return hits


def bypass(path, flop, out):
    """A copy in which the flop is taken off its chain: its successor reads the flop's scan input."""
    text = open(path).read()
    block = re.compile(r"(?<=\s)(\\?" + re.escape(flop) + r"\s*\()(.*?)(\);)", re.S)
    found = block.search(text)
    if not found:
        sys.exit(f"{path}: no flop {flop}")
    scan_in = re.search(r"\.SCD\(([^)]*)\)", found.group(2)).group(1).strip()
    output = re.search(r"\.Q\(([^)]*)\)", found.group(2)).group(1).strip()
    body = found.group(2).replace(f".SCD({scan_in})", ".SCD(1'b0)", 1)
    text = text[:found.start(2)] + body + text[found.end(2):]
    successor = re.compile(r"\.SCD\(" + re.escape(output) + r"\s*\)")
    text, count = successor.subn(f".SCD({scan_in})", text, count=1)
    if not count:
        sys.exit(f"{path}: no flop takes the scan output {output} of {flop}")
    open(out, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Trace each scan chain of a netlist from scan_in to scan_out.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--args", help="plusargs file for the shift simulation")
    parser.add_argument("--cut", help="file of flop names whose scan data input is tied low in the copy")
    parser.add_argument("--cut-out", help="netlist copy with those links cut")
    parser.add_argument("--bypass", help="flop to take off its chain in a copy, for a bad case")
    parser.add_argument("--bypass-out", help="netlist copy with that flop off its chain")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and those of its hardened blocks")
    args = parser.parse_args()
    if args.bypass:
        bypass(args.netlists[0], args.bypass, args.bypass_out)
        print(f"{args.bypass_out}: {args.bypass} taken off its chain")
        return 0

    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {', '.join(args.netlists)}")

    # Blocks first, so that the top counts their chains.
    lengths = {}
    order = [name for name in modules if name != args.top] + [args.top]
    for name in order:
        lengths[name] = trace(modules, name, lengths)
    chains = lengths[args.top]
    for chain, (count, inverted) in chains.items():
        print(f"chain {chain}: {count} flops{', inverted' if inverted else ''}")

    # Full scan: every flip-flop of every level is on a chain, but the spare cells that wait on their
    # unit's tie net. A spare that a change has clocked counts as any other flip-flop.
    flops = [(name, instance, pins) for name in order for instance, (master, pins) in modules[name]["instances"].items()
             if FLOP.search(master)]
    spares = sum(1 for _, instance, pins in flops if instance.startswith("spare_") and tied(pins))
    used = sum(1 for _, instance, pins in flops if instance.startswith("spare_") and not tied(pins))
    chained = sum(count for count, _ in chains.values())
    print(f"flip-flops: {len(flops) - spares} on {len(chains)} chains hold {chained}; {spares} spare flip-flops left out"
          + (f", {used} used spare flip-flops counted" if used else ""))
    if chained != len(flops) - spares:
        sys.exit(f"{args.top}: {len(flops) - spares - chained} flip-flops are on no chain")

    srams = sum(1 for name in order for master, _ in modules[name]["instances"].values()
                if master.startswith("sky130_sram_"))
    if args.args:
        with open(args.args, "w") as handle:
            handle.write(f"+chains={len(chains)}\n+srams={srams}\n")
            for chain, (count, inverted) in chains.items():
                handle.write(f"+chain_length_{chain}={count}\n+chain_inverted_{chain}={inverted}\n")

    if args.cut:
        flops = [line.strip() for line in open(args.cut) if line.strip()]
        hits = cut(args.netlists[0], flops, args.cut_out)
        print(f"{args.cut_out}: {hits} scan links cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
