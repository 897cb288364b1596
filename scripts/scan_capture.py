#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import BUFFER, FLOP, INVERTER, index_loads, next_links, output_net, read_modules

GATE = re.compile(r"__sdlclkp_\d+$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")
CLOCKS = ("clk_core", "clk_gem")


# CHAIN ORDER
# Each chain as a list of (flop path, inversions from scan_in up to its scan data pin), with the
# inversions from scan_in to scan_out. A block's chain is spliced in under its instance name.
def order(modules, name, blocks):
    module = modules[name]
    loads = index_loads(module)
    chains = {}
    chain = 0
    while f"scan_in[{chain}]" in loads or f"scan_in[{chain}]" in module["aliases"]:
        port = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            found, ends = next_links(module, loads, net, port)
            if ends is not None and not found:
                inversions += ends
                break
            if len(found) != 1 or ends is not None:
                sys.exit(f"{name} chain {chain}: {len(found)} scan inputs after {len(flops)} flops")
            instance, bit, link_inversions = found[0]
            inversions += link_inversions
            master, pins = module["instances"][instance]
            if bit is None:
                flops.append((instance, inversions % 2))
                net = output_net(pins, "Q")
            else:
                inner, inner_inversions = blocks[master][bit]
                flops += [(f"{instance}/{path}", (inversions + parity) % 2) for path, parity in inner]
                inversions += inner_inversions
                net = list(reversed(pins["scan_out"]))[bit]
            if len(flops) > 100000:
                sys.exit(f"{name} chain {chain}: no end")
        chains[chain] = (flops, inversions % 2)
        chain += 1
    return chains


# CLOCK OF EACH FLOP
# The clock pin is followed back through buffers and inverters to a clock gate or a port. A block's port
# continues in its parent, through the net on that pin of the block's instance.
def index_drivers(module):
    drivers = {}
    for instance, (master, pins) in module["instances"].items():
        for pin in OUTPUT_PINS:
            net = output_net(pins, pin)
            if net is not None:
                drivers[net] = (instance, master, pin)
    for source, alias in module["aliases"].items():
        drivers.setdefault(alias, ("=", source, None))
    return drivers


def clock_source(module, drivers, net):
    for _ in range(200):
        if net in CLOCKS or net not in drivers:
            return None, net
        instance, master, pin = drivers[net]
        if instance == "=":
            net = master
        elif GATE.search(master) and pin == "GCLK":
            return instance, output_net(module["instances"][instance][1], "CLK")
        elif BUFFER.search(master) or INVERTER.search(master):
            net = output_net(module["instances"][instance][1], "A")
        else:
            return None, f"{instance} ({master})"
    return None, net


def levels(modules, top):
    blocks = [(instance, master, pins) for instance, (master, pins) in modules[top]["instances"].items()
              if master in modules]
    return [("", top, None)] + [(f"{instance}/", master, pins) for instance, master, pins in blocks]


def clocks(modules, top):
    drivers = {name: index_drivers(module) for name, module in modules.items()}
    flop_clocks = {}
    gates = {}
    for prefix, name, block_pins in levels(modules, top):
        module = modules[name]

        def domain(net):
            gate, root = clock_source(module, drivers[name], net)
            if gate is not None:
                _, root = clock_source(module, drivers[name], root)
            if block_pins is not None and root in block_pins:
                _, root = clock_source(modules[top], drivers[top], block_pins[root][0])
            return (prefix + gate) if gate else None, root

        for instance, (master, pins) in module["instances"].items():
            if FLOP.search(master):
                flop_clocks[prefix + instance] = domain(output_net(pins, "CLK"))
            elif GATE.search(master):
                gates[prefix + instance] = domain(output_net(pins, "CLK"))[1]
    return flop_clocks, gates


# REFERENCE NETLIST
# A copy of the netlist before scan insertion, with its modules renamed so that it can sit beside the
# layout in one simulation, and with a load path on every flop: while the bench holds reference_load high,
# each flop takes its bit from the bench on the bench's load clock.
def flop_kind(master):
    kind = re.search(r"__(\w+?)_\d+$", master).group(1)
    return kind[1:] if kind.startswith("s") else kind


def reference_copy(paths, chained, out):
    texts = [re.sub(r"//[^\n]*", "", open(path).read()) for path in paths]
    names = [name.lstrip("\\") for text in texts for name in re.findall(r"\bmodule\s+(\\\S+|\w+)", text)]
    if len(names) != len(paths):
        sys.exit(f"{', '.join(paths)}: {len(names)} modules, one a file expected")
    instance_master = {}
    index = {path: number for number, (path, _) in enumerate(chained)}
    rewritten = []
    loaded = set()
    for text in texts:
        for name in names:
            text = re.sub(r"(\bmodule\s+|^\s*)" + re.escape(name) + r"(?=\s*[\s(])", r"\g<1>" + name + "_reference",
                          text, flags=re.M)
        rewritten.append(text)

    prefixes = {}
    top_text = rewritten[0]
    for name in names:
        for found in re.finditer(r"^\s*" + re.escape(name) + r"_reference\s+(\\\S+|\w+)\s*\(", top_text, re.M):
            prefixes[name] = found.group(1).lstrip("\\") + "/"
    prefixes[names[0]] = ""

    output = []
    for text in rewritten:
        module = re.search(r"\bmodule\s+(\\\S+|\w+)", text).group(1)[:-len("_reference")].lstrip("\\")
        prefix = prefixes.get(module)
        if prefix is None:
            sys.exit(f"{module}: no instance in the reference top")

        def load_path(found):
            master, instance, body = found.group(1), found.group(2).lstrip("\\").strip(), found.group(3)
            path = prefix + instance
            if path not in index:
                return found.group(0)
            instance_master[path] = master
            loaded.add(path)
            bit = f"sora_capture_tb.load_value[{index[path]}]"
            body = re.sub(r"\.D\(([^()]*)\)", rf".D(sora_capture_tb.reference_load ? {bit} : \1)", body, count=1)
            body = re.sub(r"\.CLK\(([^()]*)\)", r".CLK(sora_capture_tb.reference_load ? sora_capture_tb.load_clock : \1)",
                          body, count=1)
            body = re.sub(r"\.DE\(([^()]*)\)", r".DE(sora_capture_tb.reference_load ? 1'b1 : \1)", body, count=1)
            return found.group(1) + " " + found.group(2) + " (" + body + ");"

        text = re.sub(r"(sky130_fd_sc_hd__\w*df\w*_\d+)\s+(\\\S+\s|[\w$]+\s)\s*\((.*?)\);", load_path, text, flags=re.S)
        output.append(text)

    missing = [path for path, _ in chained if path not in loaded]
    if missing:
        sys.exit(f"{len(missing)} chained flops have no flop of that name before scan insertion, first {missing[0]}")
    flops = sum(len(re.findall(r"^\s*sky130_fd_sc_hd__\w*df\w*_\d+\s", text, re.M)) for text in texts)
    if flops != len(chained):
        sys.exit(f"the netlist before scan insertion has {flops} flops, the chains {len(chained)}")
    open(out, "w").write("\n".join(output))
    return instance_master


# BENCH MAP
def hierarchical(root, path):
    parts = path.split("/")
    return root + "." + ".".join(part if re.fullmatch(r"\w+", part) else f"\\{part} " for part in parts)


def write_map(out, access_out, chains, flop_clocks, gates, srams, reference_masters, directed):
    chained = [(path, chain, position, parity) for chain, (flops, _) in chains.items()
               for position, (path, parity) in enumerate(flops)]
    gate_names = sorted(gates)
    gate_index = {name: number for number, name in enumerate(gate_names)}
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int FLOPS = {len(chained)};",
             f"localparam int GATES = {len(gate_names)};",
             f"localparam int SRAMS = {len(srams)};",
             "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for flops, _ in chains.values()) + "};",
             "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(parity) for _, parity in chains.values()) + "};"]

    def table(kind, name, values):
        lines.append(f"localparam {kind} {name} [FLOPS] = '{{")
        for start in range(0, len(values), 16):
            lines.append("  " + ", ".join(values[start:start + 16]) + ("," if start + 16 < len(values) else ""))
        lines.append("};")

    table("int", "FLOP_CHAIN", [str(chain) for _, chain, _, _ in chained])
    table("int", "FLOP_POSITION", [str(position) for _, _, position, _ in chained])
    table("bit", "FLOP_PARITY", [str(parity) for _, _, _, parity in chained])
    table("int", "FLOP_CLOCK", [str(CLOCKS.index(flop_clocks[path][1])) for path, _, _, _ in chained])
    table("int", "FLOP_GATE", [str(gate_index[flop_clocks[path][0]]) if flop_clocks[path][0] else "-1"
                               for path, _, _, _ in chained])
    table("string", "FLOP_NAME", [f'"{path}"' for path, _, _, _ in chained])
    table("int", "FLOP_DIRECTED", [str(directed.get(path, -1)) for path, _, _, _ in chained])
    lines.append("localparam string GATE_NAME [GATES] = '{" + ", ".join(f'"{name}"' for name in gate_names) + "};")
    lines.append("localparam int GATE_CLOCK [GATES] = '{" + ", ".join(str(CLOCKS.index(gates[name]))
                                                                      for name in gate_names) + "};")

    open(out, "w").write("\n".join(lines) + "\n")

    lines = ["task automatic read_reference();"]
    lines += [f"  reference_state[{number}] = {hierarchical('reference', path)}.Q;"
              for number, (path, _, _, _) in enumerate(chained)]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic read_reference_inputs();")
    for number, (path, _, _, _) in enumerate(chained):
        lines.append(f"  reference_data[{number}] = {hierarchical('reference', path)}.D;")
        enable = f"{hierarchical('reference', path)}.DE" if flop_kind(reference_masters[path]) == "edfxtp" else "1'b1"
        lines.append(f"  reference_enable[{number}] = {enable};")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic read_design();")
    lines += [f"  design_state[{number}] = {hierarchical('dut', path)}.Q;"
              for number, (path, _, _, _) in enumerate(chained)]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic read_gates();")
    lines += [f"  gate_enable[{number}] = {hierarchical('reference', name)}.GATE;"
              for number, name in enumerate(gate_names)]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic hold_sram_outputs();")
    for number, (path, ports) in enumerate(srams):
        for port in ports:
            for root in ("dut", "reference"):
                lines.append(f"  force {hierarchical(root, path)}.{port} = sram_word[{number}][{ports.index(port)}];")
    lines.append("endtask")
    open(access_out, "w").write("\n".join(lines) + "\n")
    return chained


# DIRECTED BITS
# Lines of a pattern (a regular expression searched in each chained flop's path) and a bit. The directed
# patterns load those flops with that bit, the rest drawn, so that a rarely met state occurs. Each pattern
# must match a flop, and no flop may get both bits.
def read_directed(path, chained_paths):
    directed = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("0", "1"):
            sys.exit(f"{path}:{number}: want a pattern and a bit 0 or 1: {line}")
        pattern = re.compile(fields[0])
        matched = [flop for flop, _ in chained_paths if pattern.search(flop)]
        if not matched:
            sys.exit(f"{path}:{number}: {fields[0]} matches no chained flop")
        for flop in matched:
            if directed.setdefault(flop, int(fields[1])) != int(fields[1]):
                sys.exit(f"{path}:{number}: {flop} is directed to both bits")
        print(f"directed {fields[1]}: {fields[0]}: {len(matched)} flops")
    if not directed:
        sys.exit(f"{path}: no directed flop")
    return directed


def tie(path, instance, pin, value, out):
    text = open(path).read()
    block = re.compile(r"(?<=\s)(\\?" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S)
    found = block.search(text)
    if not found:
        sys.exit(f"{path}: no instance {instance}")
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", found.group(2), count=1)
    if not count:
        sys.exit(f"{path}: {instance} has no pin {pin}")
    open(out, "w").write(text[:found.start(2)] + body + text[found.end(2):])


def main():
    parser = argparse.ArgumentParser(description="Map the scan chains of a layout onto its netlist before scan "
                                                 "insertion, for the capture simulation.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", nargs="+", required=True, help="netlists before scan insertion, top first")
    parser.add_argument("--reference-out", required=True)
    parser.add_argument("--map-out", required=True, help="include file of the bench: chains and flops")
    parser.add_argument("--access-out", required=True, help="include file of the bench: reads of both netlists")
    parser.add_argument("--list-out", help="plain list of the mapped flops: chain, position, clock, gate, name")
    parser.add_argument("--directed", help="file of flop patterns and the bits that the directed patterns load")
    parser.add_argument("--tie", help="INSTANCE/PIN=VALUE to tie in a copy of the top's layout netlist")
    parser.add_argument("--tie-out")
    parser.add_argument("netlists", nargs="+", help="the top's layout netlist and those of its hardened blocks")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {', '.join(args.netlists)}")
    blocks = {}
    for name in [name for name in modules if name != args.top] + [args.top]:
        blocks[name] = order(modules, name, blocks)
    chains = blocks[args.top]

    flop_clocks, gates = clocks(modules, args.top)
    chained_paths = [(path, parity) for flops, _ in chains.values() for path, parity in flops]
    for path, _ in chained_paths:
        if flop_clocks.get(path, (None, None))[1] not in CLOCKS:
            sys.exit(f"{path}: clock traced to {flop_clocks.get(path)}, no clock port")
    for name, root in gates.items():
        if root not in CLOCKS:
            sys.exit(f"clock gate {name}: clock traced to {root}")

    srams = []
    layout_masters = {}
    for prefix, name, _ in levels(modules, args.top):
        for instance, (master, pins) in modules[name]["instances"].items():
            layout_masters[prefix + instance] = master
            if master.startswith("sky130_sram_"):
                srams.append((prefix + instance, [port for port in ("dout0", "dout1") if port in pins]))
    reference_masters = reference_copy(args.reference, chained_paths, args.reference_out)
    for path, _ in chained_paths:
        if flop_kind(layout_masters[path]) != flop_kind(reference_masters[path]):
            sys.exit(f"{path}: {layout_masters[path]} in the layout, {reference_masters[path]} before scan insertion")

    directed = read_directed(args.directed, chained_paths) if args.directed else {}
    chained = write_map(args.map_out, args.access_out, chains, flop_clocks, gates, srams, reference_masters, directed)
    gated = sum(1 for path, _, _, _ in chained if flop_clocks[path][0])
    if args.list_out:
        with open(args.list_out, "w") as handle:
            for path, chain, position, _ in chained:
                clock, gate = flop_clocks[path][1], flop_clocks[path][0] or "-"
                handle.write(f"{chain} {position} {clock} {gate} {path}\n")
    for chain, (flops, inverted) in chains.items():
        domains = sorted({flop_clocks[path][1] for path, _ in flops})
        print(f"chain {chain}: {len(flops)} flops on {', '.join(domains)}{', inverted' if inverted else ''}")
    print(f"{len(chained)} flops mapped by name before scan insertion, {gated} behind {len(gates)} clock gates, "
          f"{len(srams)} SRAM macros")

    if args.tie:
        target, value = args.tie.split("=")
        instance, pin = target.rsplit("/", 1)
        tie(args.netlists[0], instance, pin, value, args.tie_out)
        print(f"{args.tie_out}: {pin} of {instance} tied to {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
