#!/usr/bin/env python3
"""List the cells that a layout has and its start layout has not, fill aside, with their places."""
import argparse
import re
import sys


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--out", required=True, help="names of the new cells, one a line")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    new = sorted(name for name, (master, _, _) in final.items()
                 if name not in start and "__fill_" not in master)
    gone = sorted(name for name, (master, _, _) in start.items()
                  if name not in final and "__fill_" not in master)
    with open(args.out, "w") as out:
        out.write("".join(f"{name}\n" for name in new))
    print(f"eco cells: {len(new)} added, {len(gone)} removed")
    for name in new:
        master, x, y = final[name]
        print(f"  added {name} {master} at {x / 1000:.2f} {y / 1000:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
