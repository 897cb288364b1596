#!/usr/bin/env python3
"""Find the input cones of the changed registers in the patched netlist, estimate the ECO, and write
the edit list that the ECO stage reads.

A cone stops at the registers, macros and ports, and also at any net whose function the frozen
layout already has, found by simulating both netlists from the same random register, macro and port
values. The equivalence check of the final netlist against the patched synthesis stands behind every
such reuse."""
import argparse
import hashlib
import json
import random
import re
import sys

RANDOM_WIDTH = 16384
WITNESS_FILLS = 64
# A net whose value is constant over the random words is not reused. Two different rare functions can
# still give the same words, which the proof of the candidate then finds.
MINIMUM_ONES = 1

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|s?dfb|edf|sedf|dl|sdl)")
DATA_PINS = {"D", "DE"}
INVERTER = "sky130_fd_sc_hd__inv_2"
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]+)?\s*\)")
BIT = re.compile(r"\\\S+|[^\s,]+")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)


# LIBRARY
def read_functions(path):
    """Output pin functions of every cell, as Python expressions over the input pin names."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).strip()
                if text in ("0", "1"):
                    text = "MASK" if text == "1" else "0"
                if "^" in text or "'" in text:
                    raise SystemExit(f"eco cones: {cell}/{pin} has a function this script does not read: {text}")
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = text
    return functions


# SIMULATION WORDS
# Random values, and after them the comparison's witnesses, each with the other leaves random: the
# changed functions differ from the frozen ones only where such a witness holds (a counter clear, a
# read of the ID), which random values alone seldom reach.
WIDTH = RANDOM_WIDTH
MASK = (1 << WIDTH) - 1
WITNESSES = []


def set_random_width(width):
    global RANDOM_WIDTH, MINIMUM_ONES
    RANDOM_WIDTH = width
    MINIMUM_ONES = 1


def set_witnesses(witnesses):
    global WIDTH, MASK, WITNESSES
    WITNESSES = witnesses
    WIDTH = RANDOM_WIDTH + WITNESS_FILLS * len(witnesses)
    MASK = (1 << WIDTH) - 1


# NETLIST
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = set()
        self.port_direction = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                if declaration.group(1) != "wire":
                    name = declaration.group(5).lstrip("\\")
                    self.port_direction[name] = declaration.group(1)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports.add(f"{name}[{bit}]")
                    else:
                        self.ports.add(name)
                continue
            match = STATEMENT.match(statement)
            if not match:
                if statement.startswith("assign"):
                    raise SystemExit(f"eco cones: {path} has an assignment: {statement[:80]}")
                continue
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                if net.startswith("{"):
                    bits = BIT.findall(net[1:-1])
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit.lstrip("\\")
                elif net:
                    pins[pin] = net.lstrip("\\")
            self.instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    functions = {}

    @classmethod
    def is_output(cls, master, pin):
        if master.startswith("sky130_sram"):
            return pin.startswith("dout")
        if master == "sora_match":
            return pin.startswith(("pair_", "scan_out"))
        return pin in cls.functions.get(master, {}) or pin in ("Q", "Q_N", "GCLK")

    @staticmethod
    def kind(master):
        if master.startswith("sky130_sram") or master == "sora_match":
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def source_kind(self, net):
        source = self.driver.get(net)
        return "port" if source is None else self.kind(self.instances[source[0]][0])

    def signatures(self):
        """The value of every net over WIDTH random starts of the registers, macros and ports."""
        values = {}

        def leaf(key):
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
            value = random.Random(seed).getrandbits(WIDTH)
            for index, witness in enumerate(WITNESSES):
                if key in witness:
                    fill = ((1 << WITNESS_FILLS) - 1) << (RANDOM_WIDTH + index * WITNESS_FILLS)
                    value = value | fill if witness[key] else value & ~fill
            return value

        for net in list(self.driver) + list(self.ports):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if re.match(r"^1'b[01]$", current):
                    values[current] = MASK if current.endswith("1") else 0
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    values[current] = leaf(f"port:{current}")
                    stack.pop()
                    continue
                name, pin = source
                master, pins = self.instances[name]
                if self.kind(master) != "logic":
                    values[current] = leaf(f"{name}/{pin}")
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if not self.is_output(master, p)}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                function = self.functions[master].get(pin)
                if function is None:
                    raise SystemExit(f"eco cones: no function for {master}/{pin}")
                environment = {p: values[n] for p, n in inputs.items()}
                environment["MASK"] = MASK
                values[current] = eval(function, {}, environment) & MASK
                stack.pop()
        return values


def read_witnesses(report):
    """Register values under which each failing point of a comparison report differs."""
    data = json.load(open(report))
    witnesses = []
    for point in data["diagnosis"]["failing"]:
        witness = {}
        for leaf, value in point["leaves"].items():
            name, _, output = leaf.rpartition(":")
            if output == "q" and not name.startswith("$"):
                witness[f"{name}/Q"] = value
            elif ":" not in leaf and not leaf.startswith("$"):
                witness[f"port:{leaf}"] = value
        witnesses.append(witness)
    return witnesses


def changed_registers(report):
    """Registers whose next state differs between the frozen and the patched synthesis, and the register
    values under which each differs."""
    data = json.load(open(report))
    if data.get("verdict") != "NOT-EQUIVALENT" or data["comparison"].get("differences_truncated"):
        raise SystemExit(f"eco cones: the comparison gives no complete list ({data.get('verdict')})")
    registers = []
    witnesses = []
    for point in data["diagnosis"]["failing"]:
        name, _, pin = point["candidate"].rpartition(":")
        if pin != "data" or point["golden"] != point["candidate"]:
            raise SystemExit(f"eco cones: {point['candidate']} is not a register's data input")
        registers.append(name)
        witness = {}
        for leaf, value in point["leaves"].items():
            register, _, output = leaf.rpartition(":")
            if output != "q":
                raise SystemExit(f"eco cones: witness leaf {leaf} is not a register output")
            witness[f"{register}/Q"] = value
        witnesses.append(witness)
    if len(registers) != data["comparison"]["differences_found"]:
        raise SystemExit("eco cones: the list of differences is incomplete")
    return sorted(registers), witnesses


def eco_name(name):
    """The patched netlist's name with its last part marked, so that the ECO's cells are found by name."""
    head, dot, tail = name.rpartition(".")
    return f"{head}{dot}eco{tail}" if tail.startswith("_") else f"{head}{dot}eco_{tail}"


def braced(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--comparison", required=True, help="report of the comparison of the two syntheses")
    parser.add_argument("--edits", required=True, help="edit list for the ECO stage (Tcl)")
    parser.add_argument("--estimate", required=True, help="estimate of the ECO (text)")
    parser.add_argument("--counterexamples", action="append", default=[],
                        help="report of a comparison of an earlier candidate, whose witnesses are simulated too")
    parser.add_argument("--candidate", help="the frozen layout's netlist with the edits, for a comparison")
    parser.add_argument("--random-width", type=int, default=16384, help="random simulation words")
    args = parser.parse_args()

    Netlist.functions = read_functions(args.liberty)
    set_random_width(args.random_width)
    registers, witnesses = changed_registers(args.comparison)
    for report in args.counterexamples:
        witnesses += read_witnesses(report)
    set_witnesses(witnesses)
    patched = Netlist(args.patched)
    frozen = Netlist(args.frozen)
    for register in registers:
        if register not in frozen.instances:
            raise SystemExit(f"eco cones: register {register} is not in the frozen layout")

    # NETS THAT THE FROZEN LAYOUT ALREADY HAS
    frozen_values = frozen.signatures()
    patched_values = patched.signatures()
    reusable = {}
    order = {"logic": 0, "register": 1, "macro": 2, "port": 3}
    for net in sorted(frozen_values, key=lambda n: (order[frozen.source_kind(n)], n)):
        value = frozen_values[net]
        if MINIMUM_ONES <= bin(value).count("1") <= WIDTH - MINIMUM_ONES:
            reusable.setdefault(value, net)

    # NEW CONES
    new_cells = []
    reused = {}
    d_nets = {}
    for register in registers:
        master, pins = patched.instances[register]
        for pin in sorted(DATA_PINS & set(pins)):
            d_nets[(register, pin)] = pins[pin]
    stack = list(d_nets.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = patched_values[net]
        if value in reusable:
            reused[net] = reusable[value]
            continue
        # A net whose complement the frozen layout has takes one inverter from it.
        if value ^ MASK in reusable:
            inverter = f"_inverter{len(new_cells)}_"
            source_net = f"{inverter}input"
            patched.instances[inverter] = (INVERTER, {"A": source_net, "Y": net})
            reused[source_net] = reusable[value ^ MASK]
            new_cells.append(inverter)
            continue
        source = patched.driver.get(net)
        if source is None or patched.kind(patched.instances[source[0]][0]) != "logic":
            raise SystemExit(f"eco cones: {net} of the patched design has no net of equal function in the "
                             f"frozen layout")
        name = source[0]
        if name not in new_cells:
            new_cells.append(name)
        master, pins = patched.instances[name]
        stack.extend(n for p, n in pins.items() if not patched.is_output(master, p))
    new_nets = {patched.instances[cell][1][pin] for cell in new_cells
                for pin in patched.instances[cell][1] if patched.is_output(patched.instances[cell][0], pin)}

    # DEAD CELLS
    # A frozen cell dies when it feeds only the changed registers' data pins or other dying cells.
    targets = {(register, pin) for register, pin in d_nets}
    dead = set()
    frontier = [frozen.instances[register][1][pin] for register, pin in targets]
    reused_nets = set(reused.values())
    while frontier:
        net = frontier.pop()
        source = frozen.driver.get(net)
        if source is None or net in reused_nets:
            continue
        name = source[0]
        master, pins = frozen.instances[name]
        if name in dead or frozen.kind(master) != "logic":
            continue
        outputs = [n for p, n in pins.items() if frozen.is_output(master, p)]
        alive = any(n in frozen.ports or n in reused_nets or any(
            (load, pin) not in targets and load not in dead for load, pin in frozen.loads.get(n, []))
            for n in outputs)
        if alive:
            continue
        dead.add(name)
        frontier.extend(n for p, n in pins.items() if not frozen.is_output(master, p))
    dead_outputs = {n for cell in dead for p, n in frozen.instances[cell][1].items()
                    if frozen.is_output(frozen.instances[cell][0], p)}
    losing = ({n for cell in dead for p, n in frozen.instances[cell][1].items()
               if not frozen.is_output(frozen.instances[cell][0], p)}
              | {frozen.instances[r][1][p] for r, p in targets}) - dead_outputs
    gaining = set(reused.values())
    rerouted = len(new_nets) + len(gaining | losing) + len(dead_outputs)

    with open(args.estimate, "w") as report:
        report.write("ECO estimate from the patched synthesis and the frozen layout's netlist\n\n")
        report.write(f"changed registers  {len(registers)}\n")
        for register in registers:
            report.write(f"  {register}\n")
        report.write(f"cells added        {len(new_cells)}\n")
        report.write(f"cells removed      {len(dead)}\n")
        report.write(f"nets rerouted      {rerouted}\n")
        report.write(f"  new nets         {len(new_nets)}\n")
        report.write(f"  frozen nets that gain or lose pins {len(gaining | losing)}\n")
        report.write(f"  nets of the removed cells {len(dead_outputs)}\n")
        report.write("\nnew cells\n")
        for cell in new_cells:
            report.write(f"  {eco_name(cell)} {patched.instances[cell][0]}\n")
        report.write("\ncells removed\n")
        for cell in sorted(dead):
            report.write(f"  {cell} {frozen.instances[cell][0]}\n")

    # EDIT LIST
    def reference(net):
        if net in new_nets:
            return f"new {braced(eco_name(net))}"
        frozen_net = reused[net]
        if frozen_net in frozen.driver:
            source, source_pin = frozen.driver[frozen_net]
            return f"pin {braced(source)} {source_pin}"
        return f"port {braced(frozen_net)}"

    with open(args.edits, "w") as edits:
        edits.write("# ECO edit list, written by scripts/eco_cones.py from the patched synthesis.\n")
        edits.write("set eco_registers {\n")
        for (register, pin), net in sorted(d_nets.items()):
            edits.write(f"  {{{braced(register)} {pin} {reference(net)}}}\n")
        edits.write("}\n")
        edits.write("set eco_cells {\n")
        for cell in new_cells:
            edits.write(f"  {{{braced(eco_name(cell))} {patched.instances[cell][0]}}}\n")
        edits.write("}\n")
        edits.write("set eco_pins {\n")
        for cell in new_cells:
            master, pins = patched.instances[cell]
            for pin, net in sorted(pins.items()):
                edits.write(f"  {{{braced(eco_name(cell))} {pin} {reference(net)}}}\n")
        edits.write("}\n")
    if args.candidate:
        write_candidate(args.candidate, frozen, patched, new_cells, new_nets, reused, d_nets, dead)
    print(open(args.estimate).read(), end="")


def write_candidate(path, frozen, patched, new_cells, new_nets, reused, d_nets, dead):
    """The frozen layout's netlist with the new cones, the changed data pins and without the dead cells."""
    def frozen_net(net):
        return eco_name(net) if net in new_nets else reused[net]

    instances = {name: (master, dict(pins)) for name, (master, pins) in frozen.instances.items() if name not in dead}
    for cell in new_cells:
        master, pins = patched.instances[cell]
        instances[eco_name(cell)] = (master, {pin: frozen_net(net) for pin, net in pins.items()})
    for (register, pin), net in d_nets.items():
        instances[register][1][pin] = frozen_net(net)
    nets = {net for _, pins in instances.values() for net in pins.values()} - frozen.ports

    def escaped(name):
        return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "

    def port_bits():
        buses = {}
        for port in frozen.ports:
            match = re.match(r"^(\w+)\[(\d+)\]$", port)
            if match:
                buses.setdefault(match.group(1), []).append(int(match.group(2)))
            else:
                buses[port] = None
        return buses

    with open(path, "w") as out:
        buses = port_bits()
        out.write(f"module sora_lct({', '.join(sorted(buses))});\n")
        for name, bits in sorted(buses.items()):
            direction = frozen.port_direction[name]
            width = f"[{max(bits)}:{min(bits)}] " if bits is not None else ""
            out.write(f"  {direction} {width}{name};\n")
        for net in sorted(nets):
            if not re.match(r"^1'b[01]$", net):
                out.write(f"  wire {escaped(net)};\n")
        for name, (master, pins) in instances.items():
            if not pins:
                continue
            def reference(net):
                return net if re.match(r"^1'b[01]$", net) or net in frozen.ports else escaped(net)

            grouped = {}
            for pin, net in pins.items():
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    grouped[pin] = net
            parts = []
            for pin, net in sorted(grouped.items()):
                if isinstance(net, dict):
                    bits = ", ".join(reference(net[index]) for index in sorted(net, reverse=True))
                    parts.append(f".{pin}({{{bits}}})")
                else:
                    parts.append(f".{pin}({reference(net)})")
            connections = ", ".join(parts)
            out.write(f"  {master} {escaped(name)} ({connections});\n")
        out.write("endmodule\n")


if __name__ == "__main__":
    sys.exit(main())
