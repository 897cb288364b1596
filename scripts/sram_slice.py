#!/usr/bin/env python3
"""Transistor-level slice of sky130_sram_2kbyte_1rw1r_32x512_8 for ngspice.

A few rows and bit columns of the array, both ports' control logic whole, and every omitted row and column
folded into one instance of the kit's own cell (m=N), so that the kept lines carry the macro's load. The kit's
netlist is read at run time, and decks and results go into BUILD.

  sram_slice.py list BUILD                  hierarchy and device counts
  sram_slice.py gen  BUILD [--rows ..] ...  write slice.cir and run decks
  sram_slice.py run  BUILD [--jobs 4]       run the decks (ngspice -b, timeout)
  sram_slice.py report BUILD                table of results -> BUILD/REPORT_TABLES.txt
"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = f"{PDK}/sky130A/libs.ref/sky130_sram_macros"
NETLIST = f"{KIT}/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice"
CELL_EXT = f"{KIT}/mag/sky130_fd_bd_sram__openram_dp_cell.ext"
MODELS = f"{PDK}/sky130A/libs.tech/combined/sky130.lib.spice"
SPINIT = f"{PDK}/sky130A/libs.tech/combined/spinit"
TOP = "sky130_sram_2kbyte_1rw1r_32x512_8"

NROWS, NCOLS, MUX, NBITS = 128, 128, 4, 32
PERIOD = 1e9 / 80.16e6          # ns
TMAX = 2.0                      # ns, largest time step (ngspice's default would be the 20 ps print step)
CORNERS = {"tt": (1.80, 27.0), "ss": (1.60, 100.0), "ff": (1.95, -40.0)}

# Leaf subcircuits: flattening stops here; they are instantiated as the kit defines them.
LEAVES = {
    "sky130_fd_bd_sram__openram_dp_cell", "sky130_fd_bd_sram__openram_dp_cell_replica",
    "sky130_fd_bd_sram__openram_dp_cell_dummy", "precharge_0", "precharge_1",
    "sky130_fd_bd_sram__openram_sense_amp", "sky130_fd_bd_sram__openram_write_driver",
    "column_mux", "column_mux_0", "wordline_driver", "and2_dec_0", "and3_dec",
    "hierarchical_predecode2x4", "hierarchical_predecode3x8", "hierarchical_predecode2x4_0",
    "pand2", "sky130_fd_bd_sram__openram_dff", "control_logic_rw", "control_logic_r",
}
CELLS = {"sky130_fd_bd_sram__openram_dp_cell", "sky130_fd_bd_sram__openram_dp_cell_replica",
         "sky130_fd_bd_sram__openram_dp_cell_dummy"}


# ---------------------------------------------------------------- PARSE KIT NETLIST
def parse_netlist(path=NETLIST):
    subs, cur = {}, None
    for line in open(path):
        low = line.lower()
        if low.startswith(".subckt"):
            t = line.split()
            cur = t[1]
            subs[cur] = {"ports": t[2:], "inst": [], "text": [line]}
            continue
        if cur is None:
            continue
        subs[cur]["text"].append(line)
        if low.startswith(".ends"):
            cur = None
        elif line[:1] in "Xx":
            t = line.split()
            pos = [x for x in t[1:] if "=" not in x]
            subs[cur]["inst"].append((t[0], pos[-1], pos[:-1]))
    return subs


def device_count(subs, name, memo={}):
    if name not in subs:
        return 1
    if name not in memo:
        memo[name] = sum(device_count(subs, i[1]) for i in subs[name]["inst"])
    return memo[name]


def list_hierarchy(subs, out):
    lines = [f"{TOP}: {device_count(subs, TOP)} transistors (flattened)"]

    def walk(name, depth):
        counts = collections.Counter(i[1] for i in subs[name]["inst"] if i[1] in subs)
        for child, n in counts.items():
            lines.append(f"{'  ' * depth}{child} x{n}  ({device_count(subs, child)} transistors each)")
            if depth < 4 and child not in CELLS:
                walk(child, depth + 1)
    walk(TOP, 1)
    open(out, "w").write("\n".join(lines) + "\n")
    return lines


# ---------------------------------------------------------------- FLATTEN AND REDUCE
def flatten(subs):
    """Leaf instances of TOP as (path, type, nets) with nets named from the top."""
    leaves = []

    def walk(name, path, netmap):
        for iname, itype, nets in subs[name]["inst"]:
            actual = []
            for n in (x.lower() for x in nets):
                if n in netmap:
                    actual.append(netmap[n])
                else:
                    actual.append("_".join(path + [n]) if path else n)
            ipath = path + [iname[1:]]
            if itype in LEAVES or itype not in subs:
                leaves.append(("_".join(ipath), itype, actual))
            else:
                walk(itype, ipath, dict(zip((p.lower() for p in subs[itype]["ports"]), actual)))
    walk(TOP, [], {p.lower(): p.lower() for p in subs[TOP]["ports"]})
    return leaves


def make_renamer(rows, bits):
    cols = {MUX * b + j for b in bits for j in range(MUX)}
    rules = [
        (re.compile(r"^(bank0_(?:bl|br)_[01]_)(\d+)$"),
         lambda m, i: m.group(0) if i in cols else f"{m.group(1)}rest{i % MUX}"),
        (re.compile(r"^(bank0_wl_[01]_)(\d+)$"),
         lambda m, i: m.group(0) if i in rows else f"{m.group(1)}rest{i % 2}"),
        (re.compile(r"^(bank0_port_address[01]?_dec_out_)(\d+)$"),
         lambda m, i: m.group(0) if i in rows else "vssd1"),
        (re.compile(r"^(bank0_port_data[01]_(?:bl_out|br_out)_)(\d+)$"),
         lambda m, i: m.group(0) if i in bits else f"{m.group(1)}rest"),
        (re.compile(r"^((?:din0|bank_din0|dout0|dout1)\[)(\d+)\]$"),
         lambda m, i: m.group(0) if i in bits else f"{m.group(1)}rest]"),
    ]

    def rename(net):
        for rx, fn in rules:
            m = rx.match(net)
            if m:
                return fn(m, int(m.group(2)))
        return net
    return rename


def reduce_leaves(leaves, rows, bits):
    rename = make_renamer(rows, bits)
    groups = collections.OrderedDict()
    dropped = collections.Counter()
    for path, itype, nets in leaves:
        nets = [rename(n) for n in nets]
        if itype == "and3_dec" and nets[3] == "vssd1":
            dropped[itype] += 1       # decoder gates of omitted rows: output tied low
            continue
        key = (itype, tuple(nets))
        if key in groups:
            groups[key][1] += 1
        else:
            groups[key] = [path, 1]
    insts = [(path, itype, list(nets), m) for (itype, nets), (path, m) in groups.items()]
    return insts, dropped


def spice_name(s):
    return s.replace("[", "_").replace("]", "")


# ---------------------------------------------------------------- PARASITICS FROM THE CELL LAYOUT
def cell_caps(path=CELL_EXT):
    """Wire capacitance per cell and pin (aF) from the kit's extracted dp cell: ground plus coupling."""
    pins = ["BL0", "BR0", "BL1", "BR1", "WL0", "WL1"]
    tot = dict.fromkeys(pins, 0.0)
    for line in open(path):
        t = line.split()
        if t[:1] == ["node"] and t[1].strip('"') in tot:
            tot[t[1].strip('"')] += float(t[3])
        elif t[:1] == ["cap"]:
            a, b, c = t[1].strip('"'), t[2].strip('"'), float(t[3])
            for n in (a, b):
                if n in tot:
                    tot[n] += c
    return tot


# ---------------------------------------------------------------- LIBRARY TEXT
def library_text(subs, types):
    need, stack = set(), list(types)
    while stack:
        s = stack.pop()
        if s in need or s not in subs:
            continue
        need.add(s)
        stack.extend(i[1] for i in subs[s]["inst"])
    order = [s for s in subs if s in need]
    return "".join(scalable(subs, s) + "\n" for s in order), need


def scalable(subs, name):
    """Kit subckt text with a multiplicity parameter mm passed down to every device (ngspice's own m= on
    nested subcircuits without parameters fails)."""
    out = []
    for line in subs[name]["text"]:
        t = line.split()
        if line.lower().startswith(".subckt"):
            line = line.rstrip("\n") + " mm=1\n"
        elif line[:1] in "Xx" and t:
            pos = [x for x in t[1:] if "=" not in x]
            if pos[-1] in subs:
                line = line.rstrip("\n") + " mm={mm}\n"
            elif re.search(r"\bm=1\b", line, re.I):
                line = re.sub(r"\bm=1\b", "m={mm}", line, flags=re.I)
            else:
                line = line.rstrip("\n") + " m={mm}\n"
        out.append(line)
    return "".join(out)


def count_devices(subs, insts):
    return sum(m * device_count(subs, t) for _, t, _, m in insts), \
        sum(device_count(subs, t) for _, t, _, m in insts)


# ---------------------------------------------------------------- STIMULUS
def addr_bits(row, col):
    a = (row << 2) | col
    return [(a >> i) & 1 for i in range(9)]


def scenario(name, rows, bits, holds):
    """Cycle list for one scheme.  Returns (cycles, marks); cycles: k -> {0: op, 1: op}.

    op: ('r', row, col) | ('w', row, col, {bit: val}) | ('e',) edge without select | absent = gated.
    design: port 1 takes an edge in every port-0 write cycle and port 0 the edge after each write.
    unmitigated: neither.
    """
    R, S, W, X = rows[:4]
    h1, h2, h3 = (int(round(h / PERIOD)) for h in holds)
    mit = name.endswith("design")
    if name.startswith("focus"):
        return focus_scenario(mit, rows, bits, h1, initial_data(rows, bits))
    cyc, marks = collections.OrderedDict(), []
    mem = initial_data(rows, bits)
    k = 0

    def put(p0=None, p1=None, label=None):
        nonlocal k
        cyc[k] = {0: p0, 1: p1}
        if label:
            marks.append((label, k))
        k += 1

    def flip(row, col):
        d = {b: 1 - mem[(row, MUX * b + col)] for b in bits}
        for b, v in d.items():
            mem[(row, MUX * b + col)] = v
        return d
    put(("e",), ("e",), "init")
    k += int(round(200.0 / PERIOD))
    marks.append(("idle", k))
    # (1) sanity: writes then read back on both ports at 80 MHz
    put(("w", R, 0, flip(R, 0)), ("e",), "s1_wR")
    put(("w", S, 1, flip(S, 1)), ("e",), "s1_wS")
    put(("e",) if mit else None, None)
    put(("r", S, 1), ("r", R, 0), "s1_rd1")
    put(("r", R, 0), ("r", S, 1), "s1_rd2")
    # (2) port-1 read of R, then clk1 held low; (3) port 0 writes R and S with opposite data
    put(None, ("r", R, 0), "s2_p1readR")
    k += h1
    put(("w", R, 0, flip(R, 0)), ("e",) if mit else None, "s3_wR")
    put(("w", S, 1, flip(S, 1)), ("e",) if mit else None, "s3_wS")
    put(("e",) if mit else None, None)
    k += h2
    put(None, ("r", R, 0), "s3_p1next")
    put(None, ("r", S, 1), "s3_p1readS")
    # (4) port-0 write of W held open (clk0 low), port-1 reads of W and X during the hold
    put(("w", W, 2, flip(W, 2)), ("e",) if mit else None, "s4_wW")
    if mit:
        put(("e",), None)
    k += h3 // 2
    put(None, ("r", W, 2), "s4_p1readW")
    put(None, ("r", X, 3), "s4_p1readX")
    put(None, ("r", W, 2), "s4_p1readW2")
    k += h3 - h3 // 2
    # (5) read back R, S, W, X on both ports
    put(("r", R, 0), ("r", S, 1), "s5_a")
    put(("r", S, 1), ("r", R, 0), "s5_b")
    put(("r", W, 2), ("r", X, 3), "s5_c")
    put(("r", X, 3), ("r", W, 2), "s5_d")
    put(("e",), ("e",), "end")
    k += 1
    return cyc, marks, k


def edge_time(k):
    return 2.0 + k * PERIOD


def build_pwl(cyc, ncyc, bits, vdd, tr=0.1):
    """Piecewise-linear sources for clocks and the registered inputs (set half a cycle before the edge)."""
    sig = collections.defaultdict(list)

    def level(name, t, v):
        pts = sig[name]
        if not pts:
            pts.append((0.0, 1 if name.startswith(("csb", "web")) else 0))
        if pts[-1][1] == v:
            return
        pts.append((t, pts[-1][1]))
        pts.append((t + tr, v))
    state = {}
    for k in range(ncyc):
        ops = cyc.get(k, {0: None, 1: None})
        t_in = max(edge_time(k) - PERIOD / 2, 0.0)
        for p in (0, 1):
            op = ops[p]
            if op is None:
                continue
            csb = 0 if op[0] in "rw" else 1
            state[f"csb{p}"] = csb
            if p == 0:
                state["web0"] = 0 if op[0] == "w" else 1
            if op[0] in "rw":
                for i, b in enumerate(addr_bits(op[1], op[2])):
                    state[f"addr{p}[{i}]"] = b
            if op[0] == "w":
                for b, v in op[3].items():
                    state[f"din0[{b}]"] = v
        for name, v in sorted(state.items()):
            level(name, t_in, v)
        for p in (0, 1):
            if ops[p] is not None:
                level(f"clk{p}", edge_time(k), 1)
                level(f"clk{p}", edge_time(k) + PERIOD / 2, 0)
    out = {}
    for name, pts in sig.items():
        out[name] = " ".join(f"{t:.4f}n {v * vdd:.3f}" for t, v in pts)
    return out


# ---------------------------------------------------------------- MEMORY MODEL (EXPECTED VALUES)
def expected(cyc, ncyc, init):
    mem = dict(init)
    exp_reads, snaps = {}, {}
    for k in range(ncyc):
        ops = cyc.get(k)
        if not ops:
            continue
        for p in (0, 1):
            op = ops[p]
            if op and op[0] == "r":
                exp_reads[(k, p)] = {b: mem[(op[1], MUX * b + op[2])] for b in BITS_G}
        op = ops[0]
        if op and op[0] == "w":
            for b, v in op[3].items():
                mem[(op[1], MUX * b + op[2])] = v
        snaps[k] = dict(mem)
    return exp_reads, snaps


BITS_G = []


# ---------------------------------------------------------------- DECK WRITING
def initial_data(rows, bits):
    return {(r, MUX * b + j): (r + b + j) % 2 for r in rows for b in bits for j in range(MUX)}


def write_slice(subs, build, rows, bits):
    leaves = flatten(subs)
    insts, dropped = reduce_leaves(leaves, rows, bits)
    lib, need = library_text(subs, {t for _, t, _, _ in insts})
    caps = cell_caps()
    pins = ["BL0", "BR0", "BL1", "BR1", "WL0", "WL1"]
    load = collections.Counter()
    for _, t, nets, m in insts:
        if t in CELLS:
            for pin, n in zip(pins, nets):
                load[n] += m
    lines = [f"* slice of {TOP}: rows {rows} bits {bits}; generated by scripts/sram_slice.py\n",
             "* kit subcircuits (verbatim from the kit netlist)\n", lib,
             "* reduced top: kit leaf instances, omitted rows/columns merged with m=N\n"]
    for path, t, nets, m in insts:
        nm = "X" + spice_name(path) + (f"_m{m}" if m > 1 else "")
        ms = f" mm={m}" if m > 1 else ""
        lines.append(f"{nm} {' '.join(spice_name(n) for n in nets)} {t}{ms}\n")
    lines.append("* bitline / wordline wire capacitance: per-cell values from the kit's dp_cell.ext, times cells on the line\n")
    per_pin = {}
    for _, t, nets, m in insts:
        if t in CELLS:
            for pin, n in zip(pins, nets):
                per_pin[n] = pin
    for i, (n, cnt) in enumerate(sorted(load.items())):
        if n == "vssd1":
            continue
        c = caps[per_pin[n]] * cnt * 1e-18
        lines.append(f"Cw{i} {spice_name(n)} vssd1 {c:.4e}\n")
    open(os.path.join(build, "slice.cir"), "w").write("".join(lines))
    ndev, ndev_inst = count_devices(subs, insts)
    info = {"rows": rows, "bits": bits, "instances": len(insts), "transistor_instances": ndev_inst,
            "represented_transistors": ndev, "dropped": dict(dropped),
            "cell_caps_aF": caps, "by_type": collections.Counter(t for _, t, _, _ in insts),
            "cells": [(p, n, m) for p, t, n, m in insts if t in CELLS]}
    return info, insts


def cell_inst_names(insts, rows, bits):
    """Map (row, col) of kept array cells to spice instance names."""
    out = {}
    for path, t, nets, m in insts:
        mm = re.search(r"bitcell_array_bit_r(\d+)_c(\d+)$", path)
        if t == "sky130_fd_bd_sram__openram_dp_cell" and mm and m == 1:
            out[(int(mm.group(1)), int(mm.group(2)))] = ("x" + spice_name(path)).lower()
    return out


def write_run(build, name, corner, cyc, marks, ncyc, rows, bits, cellnames, insts, tend_extra=5.0):
    vdd, temp = CORNERS[corner]
    pwl = build_pwl(cyc, ncyc, bits, vdd)
    tend = edge_time(ncyc) + tend_extra
    init = initial_data(rows, bits)
    L = [f"* R29 slice run: scheme={name} corner={corner} vdd={vdd} temp={temp}\n",
         f".lib {MODELS} {corner}\n", ".include slice.cir\n", f".temp {temp}\n",
         ".options klu method=gear\n",
         f"Vvdd vccd1 0 {vdd}\n", "Vvss vssd1 0 0\n"]
    sources = ["clk0", "clk1", "csb0", "csb1", "web0"] + [f"addr{p}[{i}]" for p in (0, 1) for i in range(9)] \
        + [f"din0[{b}]" for b in bits] + ["din0[rest]"] + [f"wmask0[{i}]" for i in range(4)]
    for s in sources:
        n = spice_name(s)
        if s in pwl:
            L.append(f"V{n} {n} 0 PWL({pwl[s]})\n")
        elif s.startswith("wmask"):
            L.append(f"V{n} {n} 0 {vdd}\n")
        elif s in ("csb0", "csb1", "web0"):
            L.append(f"V{n} {n} 0 {vdd}\n")
        else:
            L.append(f"V{n} {n} 0 0\n")
    ic = []
    for (r, c), v in init.items():
        x = cellnames[(r, c)]
        ic += [f"v({x}.q)={v * vdd}", f"v({x}.q_bar)={(1 - v) * vdd}"]
    for path, t, nets, m in insts:
        if t == "sky130_fd_bd_sram__openram_dp_cell" and m > 1:
            x = ("x" + spice_name(path) + f"_m{m}").lower()
            v = 1 if "rest1" in "".join(nets[4:6]) else 0
            ic += [f"v({x}.q)={v * vdd}", f"v({x}.q_bar)={(1 - v) * vdd}"]
    ic += [f"v(xcontrol0.xctrl_dffs.xdff_r0_c0.qint)={vdd}", f"v(xcontrol0.xctrl_dffs.xdff_r1_c0.qint)={vdd}",
           f"v(xcontrol1.xctrl_dffs.xdff_r0_c0.qint)={vdd}"]
    for i in range(0, len(ic), 4):
        L.append(".ic " + " ".join(ic[i:i + 4]) + "\n")
    # measurements
    meas = []

    def m_at(label, expr, t):
        nm = f"m{len(meas)}"
        meas.append({"name": nm, "label": label, "expr": expr, "t": t, "kind": "at"})
        return f"meas tran {nm} find {expr} at={t:.4f}n\n"

    def m_win(label, kind, expr, t0, t1):
        nm = f"m{len(meas)}"
        meas.append({"name": nm, "label": label, "expr": expr, "t0": t0, "t1": t1, "kind": kind})
        return f"meas tran {nm} {kind} {expr} from={t0:.4f}n to={t1:.4f}n\n"
    C = []
    kmark = dict(marks)
    # data out: sampled just before the next edge of the reading port
    for k, ops in cyc.items():
        for p in (0, 1):
            op = ops[p]
            if op and op[0] == "r":
                t = edge_time(k) + PERIOD - 0.3
                for b in bits:
                    C.append(m_at(f"dout{p}|k{k}|b{b}", f"v(dout{p}_{b})", t))
    # cell contents at each mark (just before the mark's edge) and at the end
    snap_ks = sorted(set(v for v in kmark.values()) | {ncyc - 1})
    for k in snap_ks:
        t = edge_time(k) - 0.5
        for (r, c), x in sorted(cellnames.items()):
            C.append(m_at(f"q|k{k}|r{r}|c{c}", f"v({x}.q)", t))
    # word lines, bitlines and supply current during holds and idle
    R, S, W, X = (rows * 4)[:4]
    tw = lambda k: edge_time(k)
    wins = {} if "s5_a" not in kmark else {
        "idle": (tw(kmark["idle"]) - 150.0, tw(kmark["idle"]) - 10.0),
        "hold_p1readR": (tw(kmark["s2_p1readR"]) + PERIOD, tw(kmark["s3_wR"]) - 10.0),
        "after_writes": (tw(kmark["s3_wS"]) + 2 * PERIOD, tw(kmark["s3_p1next"]) - 10.0),
        "hold_p0writeW_a": (tw(kmark["s4_wW"]) + 2 * PERIOD, tw(kmark["s4_p1readW"]) - 10.0),
        "hold_p0writeW_b": (tw(kmark["s4_p1readW2"]) + 2 * PERIOD, tw(kmark["s5_a"]) - 10.0),
    }
    for w, (t0, t1) in wins.items():
        C.append(m_win(f"iavg|{w}", "avg", "i(Vvdd)", t0, t1))
        for p in (0, 1):
            for r in (R, S, W, X):
                C.append(m_win(f"wlmin|{w}|p{p}|r{r}", "min", f"v(bank0_wl_{p}_{r})", t0, t1))
                C.append(m_win(f"wlmax|{w}|p{p}|r{r}", "max", f"v(bank0_wl_{p}_{r})", t0, t1))
        for sig in ("s_en0", "s_en1", "w_en0", "p_en_bar0", "p_en_bar1", "wl_en0", "wl_en1"):
            C.append(m_win(f"sig|{w}|{sig}", "avg", f"v({sig})", t0, t1))
        for p in (0, 1):
            for b in bits:
                for j in range(MUX):
                    c = MUX * b + j
                    C.append(m_win(f"bl|{w}|p{p}|c{c}", "avg", f"v(bank0_bl_{p}_{c})", t0, t1))
                    C.append(m_win(f"br|{w}|p{p}|c{c}", "avg", f"v(bank0_br_{p}_{c})", t0, t1))
    # closest approach of the written cells during the held-read write, to see margins
    for r in (R, S) if wins else ():
        for (rr, c), x in sorted(cellnames.items()):
            if rr == r:
                C.append(m_at(f"qwin|after_w|r{r}|c{c}", f"v({x}.q)", tw(kmark["s3_wS"]) + PERIOD - 0.3))
    keep = ["clk0", "clk1", "wl_en0", "wl_en1", "s_en0", "s_en1", "w_en0", "p_en_bar0", "p_en_bar1",
            "rbl_bl0", "rbl_bl1"] + [f"dout{p}_{b}" for p in (0, 1) for b in bits] + \
        [f"bank0_wl_{p}_{r}" for p in (0, 1) for r in rows] + \
        [f"bank0_bl_{p}_{MUX * bits[0]}" for p in (0, 1)] + [f"bank0_br_{p}_{MUX * bits[0]}" for p in (0, 1)] + \
        [f"bank0_port_data{p}_{x}_out_{b}" for p in (0, 1) for x in ("bl", "br") for b in bits]
    qn = [f"{cellnames[(r, MUX * bits[0] + j)]}.q" for r in rows for j in range(MUX)]
    L.append(f".tran 20p {tend:.3f}n 0 {TMAX}n\n")
    L.append(".control\nset noaskquit\nset num_threads=1\n")
    measured = sorted({m["expr"][2:-1] for m in meas if m["expr"].startswith("v(")})
    L.append("save " + " ".join(sorted(set(keep + qn + measured))) + " i(Vvdd)\n")
    L.append("run\n")
    L.extend(C)
    L.append(f"wrdata wave_{name}_{corner}.dat " + " ".join(f"v({n})" for n in keep + qn) + " i(Vvdd)\n")
    L.append(".endc\n.end\n")
    fn = f"run_{name}_{corner}.sp"
    open(os.path.join(build, fn), "w").write("".join(L))
    return fn, meas, tend, pwl


def gen(args):
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    rows, bits = args.rows, args.bits
    BITS_G[:] = bits
    subs = parse_netlist()
    t0 = time.time()
    info, insts = write_slice(subs, build, rows, bits)
    cellnames = cell_inst_names(insts, rows, bits)
    if os.path.exists(SPINIT):
        open(os.path.join(build, ".spiceinit"), "w").write(open(SPINIT).read())
    runs = []
    for name in args.schemes:
        if name == "probe":
            cyc, marks, ncyc = probe_scenario(rows, bits)
        else:
            cyc, marks, ncyc = scenario(name, rows, bits, args.holds)
        exp_reads, snaps = expected(cyc, ncyc, initial_data(rows, bits))
        timeline = []
        for k, ops in cyc.items():
            timeline.append({"k": k, "t_edge_ns": round(edge_time(k), 3), "p0": ops[0], "p1": ops[1]})
        for corner in args.corners:
            fn, meas, tend, pwl = write_run(build, name, corner, cyc, marks, ncyc, rows, bits, cellnames, insts)
            runs.append({"deck": fn, "scheme": name, "corner": corner, "tend_ns": tend, "meas": meas,
                         "marks": marks, "timeline": timeline,
                         "exp_reads": {f"{k}|{p}": v for (k, p), v in exp_reads.items()},
                         "snaps": {str(k): {f"{r},{c}": v for (r, c), v in s.items()} for k, s in snaps.items()}})
    info["by_type"] = dict(info["by_type"])
    info["gen_seconds"] = round(time.time() - t0, 1)
    json.dump({"info": info, "runs": runs, "holds_ns": args.holds, "period_ns": PERIOD},
              open(os.path.join(build, "runs.json"), "w"), indent=1, default=list)
    print(f"slice: {info['instances']} leaf instances, {info['transistor_instances']} transistor instances "
          f"(representing {info['represented_transistors']}), decks: {[r['deck'] for r in runs]}")


def focus_scenario(mit, rows, bits, h1, mem):
    """Short form of steps 2, 3 and 5 only: held port-1 read of R, port-0 writes of R and S, read back."""
    R, S = rows[:2]
    cyc, marks, k = collections.OrderedDict(), [], 0

    def flip(row, col):
        d = {b: 1 - mem[(row, MUX * b + col)] for b in bits}
        for b, v in d.items():
            mem[(row, MUX * b + col)] = v
        return d

    def put(p0=None, p1=None, label=None):
        nonlocal k
        cyc[k] = {0: p0, 1: p1}
        if label:
            marks.append((label, k))
        k += 1
    put(("e",), ("e",), "init")
    put(None, ("r", R, 0), "s2_p1readR")
    k += h1
    put(("w", R, 0, flip(R, 0)), ("e",) if mit else None, "s3_wR")
    put(("w", S, 1, flip(S, 1)), ("e",) if mit else None, "s3_wS")
    put(("e",) if mit else None, None)
    k += 8
    put(None, ("r", R, 0), "s3_p1next")
    put(("r", R, 0), ("r", S, 1), "s5_a")
    put(("r", S, 1), ("e",), "end")
    marks += [("idle", 1), ("s3_p1readS", k - 1), ("s4_wW", k - 1), ("s4_p1readW", k - 1), ("s4_p1readW2", k - 1)]
    k += 1
    return cyc, marks, k


def probe_scenario(rows, bits):
    """Tiny load-time check: init edge, one write, one read on each port."""
    cyc = collections.OrderedDict()
    R = rows[0]
    cyc[0] = {0: ("e",), 1: ("e",)}
    cyc[1] = {0: ("w", R, 0, {b: 1 for b in bits}), 1: ("e",)}
    cyc[2] = {0: ("r", R, 0), 1: ("r", R, 0)}
    return cyc, [("init", 0), ("idle", 1)], 3


# ---------------------------------------------------------------- RUN
def run(args):
    build = os.path.abspath(args.build)
    cfg = json.load(open(os.path.join(build, "runs.json")))
    decks = [r["deck"] for r in cfg["runs"] if not args.only or any(o in r["deck"] for o in args.only)]
    pending, active = list(decks), {}
    while pending or active:
        while pending and len(active) < args.jobs:
            d = pending.pop(0)
            log = open(os.path.join(build, d.replace(".sp", ".log")), "w")
            p = subprocess.Popen(["timeout", str(args.timeout), "ngspice", "-b", d], cwd=build,
                                 stdout=log, stderr=subprocess.STDOUT)
            active[d] = (p, time.time())
            print(f"start {d} pid {p.pid}", flush=True)
        time.sleep(2)
        for d, (p, t) in list(active.items()):
            if p.poll() is not None:
                dt = time.time() - t
                open(os.path.join(build, d.replace(".sp", ".time")), "w").write(f"{dt:.1f} rc={p.returncode}\n")
                print(f"done {d} rc={p.returncode} {dt:.0f}s", flush=True)
                del active[d]


# ---------------------------------------------------------------- REPORT
def latched_reads(build, r, vdd, out):
    """Data latched by the sense amp: dout at the end of each s_en pulse, from the waveform file."""
    wave = os.path.join(build, f"wave_{r['scheme']}_{r['corner']}.dat")
    deck = open(os.path.join(build, r["deck"])).read()
    if not os.path.exists(wave):
        return []
    import numpy as np
    names = re.search(r"wrdata \S+ (.*)", deck).group(1).split()
    d = np.loadtxt(wave)
    t = d[:, 0] * 1e9
    col = {n: d[:, 2 * i + 1] for i, n in enumerate(names)}
    tl = {e["k"]: e for e in r["timeline"]}
    edges = {p: sorted(k for k, e in tl.items() if e[f"p{p}"] is not None) for p in (0, 1)}
    fails = []
    out.append("  reads, data latched by the sense amp (dout at the end of the s_en pulse); "
               "s_en rise relative to the next clock edge:")
    for key, exp in sorted(r["exp_reads"].items(), key=lambda x: (int(x[0].split("|")[0]), x[0])):
        k, p = (int(x) for x in key.split("|"))
        nxt = [e for e in edges[p] if e > k]
        t0 = edge_time(k) + 0.5
        t1 = (edge_time(nxt[0]) if nxt else t[-1]) + 6.0
        sen = col[f"v(s_en{p})"]
        m = (t > t0) & (t < t1)
        idx = np.where(m & (sen > 0.9 * vdd))[0]
        if len(idx) == 0:
            out.append(f"   k{k:>4} port{p}: no s_en pulse seen")
            fails.append(f"latched read k{k} p{p}: no s_en")
            continue
        i_rise = idx[0]
        after = np.where((t > t[i_rise]) & (sen < 0.5 * vdd))[0]
        i_end = (after[0] - 1) if len(after) else len(t) - 1
        seen = {b: col[f"v(dout{p}_{b})"][i_end] for b in exp}
        ok = all(int(seen[b] > vdd / 2) == int(v) for b, v in exp.items())
        if not ok:
            fails.append(f"latched read k{k} p{p}")
        op = tl[k][f"p{p}"]
        rel = t[i_rise] - edge_time(k + 1)
        out.append(f"   k{k:>4} port{p} read row {op[1]} col {op[2]}: expected "
                   + "".join(str(exp[b]) for b in sorted(exp)) + " latched "
                   + " ".join(f"{seen[b]:.2f}" for b in sorted(seen))
                   + f"  s_en rise {rel:+.2f} ns vs next edge" + ("  ok" if ok else "  MISMATCH"))
    return fails


def parse_log(path):
    vals = {}
    if not os.path.exists(path):
        return vals
    for line in open(path, errors="replace"):
        m = re.match(r"^(m\d+)\s*=\s*([-+0-9.eE]+)", line.strip())
        if m:
            vals[m.group(1)] = float(m.group(2))
    return vals


def report(args):
    build = os.path.abspath(args.build)
    cfg = json.load(open(os.path.join(build, "runs.json")))
    out = []
    for r in cfg["runs"]:
        deck = r["deck"]
        vdd = CORNERS[r["corner"]][0]
        vals = parse_log(os.path.join(build, deck.replace(".sp", ".log")))
        tf = os.path.join(build, deck.replace(".sp", ".time"))
        rt = open(tf).read().strip() if os.path.exists(tf) else "not run"
        out.append(f"=== {r['scheme']} / {r['corner']} (vdd {vdd} V, {CORNERS[r['corner']][1]} C) run: {rt}; "
                   f"{len(vals)}/{len(r['meas'])} measurements")
        if not vals:
            out.append("  NO RESULTS")
            continue
        by = {m["label"]: vals.get(m["name"]) for m in r["meas"]}
        marks = dict(r["marks"])
        kname = {k: n for n, k in r["marks"]}
        fails, late = [], []
        # reads
        out.append("  reads, dout sampled 0.3 ns before the next edge (an at-speed check; expected from an ideal memory):")
        tl = {e["k"]: e for e in r["timeline"]}
        for key, exp in sorted(r["exp_reads"].items(), key=lambda x: (int(x[0].split("|")[0]), x[0])):
            k, p = key.split("|")
            op = tl[int(k)][f"p{p}"]
            seen = {b: by.get(f"dout{p}|k{k}|b{b}") for b in exp}
            sbits = {b: (None if v is None else int(v > vdd / 2)) for b, v in seen.items()}
            ok = all(sbits[b] == int(v) for b, v in exp.items())
            if not ok:
                late.append(f"k{k}p{p}")
            step = kname.get(int(k), "")
            out.append(f"   k{k:>4} {step:<12} port{p} read row {op[1]} col {op[2]}: expected "
                       + "".join(str(exp[b]) for b in sorted(exp)) + " seen "
                       + " ".join(f"{seen[b]:.2f}" if seen[b] is not None else "NA" for b in sorted(seen))
                       + ("  ok" if ok else "  MISMATCH"))
        fails += latched_reads(build, r, vdd, out)
        # cell contents
        out.append("  cell Q (V) just before each marked edge vs expected (ideal memory before that edge):")
        snaps = r["snaps"]
        for label, k in r["marks"] + [("end", None)]:
            if k is None:
                continue
            prev = [int(x) for x in snaps if int(x) < k]
            exp = snaps[str(max(prev))] if prev else None
            row_txt, bad = [], 0
            for key in sorted(by):
                if key.startswith(f"q|k{k}|"):
                    _, _, rr, cc = key.split("|")
                    rc = f"{rr[1:]},{cc[1:]}"
                    v = by[key]
                    e = exp.get(rc) if exp else None
                    if v is None:
                        continue
                    flag = "" if e is None or int(v > vdd / 2) == e else "!"
                    bad += flag == "!"
                    row_txt.append(f"{rr}{cc}={v:.2f}{flag}")
            if row_txt:
                if bad:
                    fails.append(f"cells at {label}")
                out.append(f"   {label:<13} k{k:<5} {'ALL MATCH' if not bad else str(bad) + ' MISMATCH (!)'}: " + " ".join(row_txt))
        out.append("  held states (window averages / extremes):")
        for key in sorted(by):
            if key.startswith(("iavg|", "wlmax|", "sig|")) and by[key] is not None:
                v = by[key]
                if key.startswith("wlmax") and v < 0.1:
                    continue
                unit = "uA" if key.startswith("iavg") else "V"
                vv = -v * 1e6 if unit == "uA" else v
                out.append(f"   {key:<40} {vv:10.4f} {unit}")
        for key in sorted(by):
            if key.startswith(("bl|", "br|")) and by[key] is not None and ("hold_p1readR" in key or "hold_p0writeW_a" in key):
                out.append(f"   {key:<40} {by[key]:10.4f} V")
        out.append(f"  at-speed (dout valid 0.3 ns before next edge) mismatches: {len(late)} of {len(r['exp_reads'])}")
        out.append(f"  VERDICT {r['scheme']}/{r['corner']} (cell contents + latched read data): "
                   + ("no mismatch seen" if not fails else "FAIL: " + "; ".join(fails)))
    text = "\n".join(out) + "\n"
    open(os.path.join(build, "REPORT_TABLES.txt"), "w").write(text)
    print(text)


# ---------------------------------------------------------------- MAIN
def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sp = ap.add_subparsers(dest="cmd", required=True)
    a = sp.add_parser("list")
    a.add_argument("build")
    a = sp.add_parser("gen")
    a.add_argument("build")
    a.add_argument("--rows", type=int, nargs="+", default=[3, 4, 64, 127], help="R S W X")
    a.add_argument("--bits", type=int, nargs="+", default=[0, 1])
    a.add_argument("--corners", nargs="+", default=["ss", "ff"])
    a.add_argument("--schemes", nargs="+", default=["design", "unmitigated"])
    a.add_argument("--holds", type=float, nargs=3, default=[3000.0, 1000.0, 3000.0],
                   help="ns: held port-1 read before the writes, after them, held port-0 write")
    a = sp.add_parser("run")
    a.add_argument("build")
    a.add_argument("--jobs", type=int, default=4)
    a.add_argument("--timeout", type=int, default=3000)
    a.add_argument("--only", nargs="*")
    a = sp.add_parser("report")
    a.add_argument("build")
    args = ap.parse_args()
    if args.cmd == "list":
        os.makedirs(args.build, exist_ok=True)
        print("\n".join(list_hierarchy(parse_netlist(), os.path.join(args.build, "hierarchy.txt"))))
    elif args.cmd == "gen":
        gen(args)
    elif args.cmd == "run":
        run(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
