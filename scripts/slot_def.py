#!/usr/bin/env python3
"""Writes the chip-assembly slot of a routed DEF: die, rows, macros and pins, nothing else."""
import argparse
import re
import sys


def sections(lines):
    """Yields (name, lines) for each top-level section of a DEF, with None for single statements."""
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|NONDEFAULTRULES|GROUPS|REGIONS|"
                         r"PROPERTYDEFINITIONS|FILLS|SCANCHAINS|PINPROPERTIES)\b", line)
        if not match:
            yield None, [line]
            index += 1
            continue
        name = match.group(1)
        end = index
        while not lines[end].startswith(f"END {name}"):
            end += 1
        yield name, lines[index:end + 1]
        index = end + 1


def components(block, macros):
    """The COMPONENTS entries of the named masters only."""
    entries = []
    entry = []
    for line in block[1:-1]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            fields = entry[0].split()
            if len(fields) >= 3 and any(re.fullmatch(pattern, fields[2]) for pattern in macros):
                entries.extend(entry)
            entry = []
    count = sum(1 for line in entries if line.lstrip().startswith("- "))
    return [f"COMPONENTS {count} ;\n"] + entries + ["END COMPONENTS\n"], count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", action="append", required=True, help="master name pattern (regular expression)")
    parser.add_argument("--note", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        lines = stream.readlines()

    output = []
    if args.note:
        output.append(f"# {args.note}\n")
    kept = {"rows": 0, "components": 0, "pins": 0}
    for name, block in sections(lines):
        if name is None:
            line = block[0]
            if re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|END DESIGN)\b", line):
                output.append(line)
            elif line.startswith("ROW "):
                output.append(line)
                kept["rows"] += 1
        elif name == "COMPONENTS":
            block, kept["components"] = components(block, args.macro)
            output.extend(block)
        elif name == "PINS":
            output.extend(block)
            kept["pins"] = sum(1 for line in block if line.lstrip().startswith("- "))

    if not all(kept.values()):
        sys.exit(f"slot def: {args.def_file} gave {kept}, and every part is needed")
    with open(args.out, "w") as stream:
        stream.writelines(output)
    print(f"slot def: {kept['rows']} rows, {kept['components']} macros, {kept['pins']} pins written to {args.out}")


if __name__ == "__main__":
    main()
