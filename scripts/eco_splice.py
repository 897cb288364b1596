#!/usr/bin/env python3
"""Put the wiring of the nets that the ECO routed again into the DEF written before that routing,
whose other nets keep the wires of the frozen layout."""
import argparse
import re
import sys


def section_entries(text, section, path):
    """A section's entries by name, with the text before and after the section."""
    start = re.search(rf"^{section} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {section}\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"eco splice: {path} has no {section} section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$\n?", body, re.M | re.S):
        name = entry.split()[1].replace("\\", "")
        entries[name] = entry
        order.append(name)
    return text[:start.start()], order, entries, text[end.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="DEF before routing, with the frozen nets' wires")
    parser.add_argument("--routed", required=True, help="DEF after routing the listed nets")
    parser.add_argument("--nets", required=True, help="names of the nets routed again")
    parser.add_argument("--branches", help="branch nets routed for a net that keeps its wires, with that net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    placed_text = open(args.placed).read()
    routed_text = open(args.routed).read()
    head, order, placed, tail = section_entries(placed_text, "NETS", args.placed)
    _, _, routed, _ = section_entries(routed_text, "NETS", args.routed)

    # CELLS
    # The router puts in a diode, or a gate with its output open, where a routed net breaks an antenna
    # rule. Such a cell may join only nets that were routed again.
    cells_head, cell_order, placed_cells, cells_tail = section_entries(head, "COMPONENTS", args.placed)
    _, routed_cell_order, routed_cells, _ = section_entries(routed_text, "COMPONENTS", args.routed)
    missing = [name for name in placed_cells if name not in routed_cells]
    if missing:
        raise SystemExit(f"eco splice: {len(missing)} cells are gone after routing: {', '.join(missing[:5])}")
    added = [name for name in routed_cell_order if name not in placed_cells]
    routed_names = set(names)
    for name in added:
        joined = [net for net, entry in routed.items() if re.search(rf"\( {re.escape(name)} \S+ \)", entry)]
        outside = [net for net in joined if net not in routed_names]
        if outside:
            raise SystemExit(f"eco splice: routing added {name}, which joins nets that were not routed again: "
                             f"{', '.join(outside[:3])}")
        placed_cells[name] = routed_cells[name]
    head = (cells_head + f"COMPONENTS {len(cell_order) + len(added)} ;\n"
            + "".join(placed_cells[name] for name in cell_order + added) + "END COMPONENTS\n" + cells_tail)

    # NETS
    unrouted = []
    for name in names:
        if name not in placed or name not in routed:
            raise SystemExit(f"eco splice: net {name} is missing from {'the placed' if name not in placed else 'the routed'} DEF")
        pins_before = re.findall(r"\( \S+ \S+ \)", placed[name].split("+")[0])
        pins_after = [pin for pin in re.findall(r"\( \S+ \S+ \)", routed[name].split("+")[0])
                      if pin.split()[1] not in added]
        if sorted(pins_before) != sorted(pins_after):
            raise SystemExit(f"eco splice: net {name} has other pins after routing")
        if "ROUTED" not in routed[name] and len(pins_after) > 1:
            unrouted.append(name)
        placed[name] = routed[name]
    if unrouted:
        raise SystemExit(f"eco splice: {len(unrouted)} nets have no wires after routing: {', '.join(unrouted[:5])}")

    # BRANCHES
    # A branch was routed as a net of its own from a pin on its net's wire. Its wiring is added to the
    # net's, which keeps every wire that it had.
    branches = [line.split() for line in open(args.branches) if line.strip()] if args.branches else []
    for branch, name in branches:
        if branch not in routed or name not in placed:
            raise SystemExit(f"eco splice: branch {branch} or its net {name} is missing")
        wiring = re.search(r"\+ ROUTED (.*?)\s*;\s*$", routed[branch], re.S)
        if not wiring:
            raise SystemExit(f"eco splice: branch {branch} has no wires after routing")
        entry = placed[name].rstrip()
        if not entry.endswith(";") or "+ ROUTED" not in entry:
            raise SystemExit(f"eco splice: net {name} has no wires to branch from")
        placed[name] = entry[:-1].rstrip() + "\n      NEW " + wiring.group(1) + " ;\n"
    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            out.write(placed[name])
        out.write("END NETS\n")
        out.write(tail)
    print(f"eco splice: wiring of {len(names)} nets, {len(branches)} branches and {len(added)} antenna cells taken "
          f"from the routed DEF, {len(order) - len(names)} nets as placed")


if __name__ == "__main__":
    sys.exit(main())
