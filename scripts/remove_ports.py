#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in args.port)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # The port's net stays as a wire, so its drivers remain and nothing reads them.
    for port in args.port:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as one output of {args.top}")
    text = text[:header.start()] + f"module {args.top}({kept});" + body + text[body_end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
