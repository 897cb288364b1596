#!/usr/bin/env python3
"""Approved-cell list for sky130_fd_sc_hd, generated from the installed library."""

import argparse
import os
import re
import sys

RAILS = {"VPWR", "VGND", "VPB", "VNB"}

# KEPT AT ANY DRIVE
LOW_DRIVE_KEPT = re.compile(
    r"^(inv|clkinv|clkinvlp|buf|clkbuf|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|"
    r"conb|tapvpwrvgnd|tapvgnd|tapvgnd2|tapvpwr|tap|fill|decap|"
    r"df\w*|edf\w*|sdf\w*|sedf\w*|"
    r"dlclkp|sdlclkp)$"
)


def read_subcircuits(path):
    cells = {}
    name = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0].lower()
        if keyword == ".subckt":
            name = fields[1]
            cells[name] = {"ports": fields[2:], "devices": []}
        elif keyword == ".ends":
            name = None
        elif name and keyword.startswith("x") and len(fields) >= 6:
            drain, gate, source, _bulk, model = fields[1:6]
            kind = "p" if "pfet" in model else "n" if "nfet" in model else None
            if kind:
                cells[name]["devices"].append((kind, drain, gate, source))
    return cells


def series_depth(cell):
    """Longest chain of same-type transistors through nodes that only those transistors touch."""
    ports = set(cell["ports"]) | RAILS
    touch = {}
    for kind, drain, gate, source in cell["devices"]:
        touch.setdefault(gate, set()).add("gate")
        touch.setdefault(drain, set()).add(kind)
        touch.setdefault(source, set()).add(kind)
    deepest = 0
    for kind in ("n", "p"):
        edges = {}
        for device_kind, drain, gate, source in cell["devices"]:
            if device_kind != kind or drain == source:
                continue
            edges.setdefault(drain, set()).add((gate, source))
            edges.setdefault(source, set()).add((gate, drain))

        def internal(net):
            return net not in ports and touch.get(net) == {kind}

        def walk(net, seen):
            best = 0
            for _gate, other in edges.get(net, ()):
                if other in seen:
                    continue
                if internal(other):
                    best = max(best, 1 + walk(other, seen | {other}))
                else:
                    best = max(best, 1)
            return best

        for start in edges:
            if not internal(start):
                deepest = max(deepest, walk(start, {start}))
    return deepest


def drive_strength(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def family(name):
    return re.sub(r"_\d+$", "", name.split("__", 1)[1])


def verdict(name, cell):
    base = family(name)
    if name.startswith("sky130_fd_sc_hd__lpflow") or "probe" in base:
        return "lpflow or probe cell"
    drive = drive_strength(name)
    if drive is not None and drive <= 1 and not LOW_DRIVE_KEPT.match(base):
        return f"drive {drive}"
    depth = series_depth(cell)
    if depth >= 4:
        return f"{depth} transistors in series"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"))
    parser.add_argument("--out", required=True, help="approved cells, one a line")
    parser.add_argument("--dont-use", help="excluded cells with their reason")
    args = parser.parse_args()

    cells = read_subcircuits(args.spice)
    if len(cells) < 300:
        sys.exit(f"only {len(cells)} subcircuits in {args.spice}")
    approved = []
    dropped = []
    for name in sorted(cells):
        if not name.startswith("sky130_fd_sc_hd__"):
            continue
        reason = verdict(name, cells[name])
        if reason:
            dropped.append((name, reason))
        else:
            approved.append(name)
    with open(args.out, "w") as handle:
        handle.write("\n".join(approved) + "\n")
    if args.dont_use:
        with open(args.dont_use, "w") as handle:
            for name, reason in dropped:
                handle.write(f"{name}\t{reason}\n")
    print(f"{len(approved)} approved, {len(dropped)} dropped")


if __name__ == "__main__":
    main()
