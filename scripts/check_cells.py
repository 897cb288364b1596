#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function",
            "endfunction", "task", "endtask", "initial", "always", "generate", "endgenerate", "genvar",
            "timescale", "default_nettype"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?)\s*\(",
                      re.S)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def verilog_cells(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    used = collections.Counter()
    for statement in text.split(";"):
        statement = re.sub(r"^\s*(?:endmodule\b|end\b)", "", statement)
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        used[match.group(1).lstrip("\\")] += 1
    return used, modules


def def_cells(text):
    used = collections.Counter()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, flags=re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), flags=re.M):
            used[match.group(2)] += 1
    return used, set()


def main():
    parser = argparse.ArgumentParser(description="Hold netlists to the approved cell list.")
    parser.add_argument("--approved", required=True, help="approved cells, one a line")
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block that may appear")
    parser.add_argument("netlists", nargs="+", help="Verilog or DEF, plain or gzipped")
    args = parser.parse_args()

    approved = {line.split()[0] for line in open(args.approved) if line.strip()}
    if len(approved) < 100:
        sys.exit(f"{args.approved}: only {len(approved)} approved cells, the list is not usable")
    allowed = approved | set(args.macro)

    failed = False
    for path in args.netlists:
        text = read_text(path)
        is_def = path.endswith((".def", ".def.gz"))
        used, modules = def_cells(text) if is_def else verilog_cells(text)
        total = sum(used.values())
        if total == 0:
            print(f"FAIL {path}: no cell instance found")
            failed = True
            continue
        outside = {cell: count for cell, count in used.items() if cell not in allowed and cell not in modules}
        if outside:
            failed = True
            print(f"FAIL {path}: {sum(outside.values())} of {total} instances outside the approved list")
            for cell, count in sorted(outside.items(), key=lambda item: (-item[1], item[0])):
                print(f"  {count:8d}  {cell}")
        else:
            print(f"PASS {path}: {total} instances of {len(used)} masters, all approved")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
