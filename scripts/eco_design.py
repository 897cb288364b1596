#!/usr/bin/env python3
"""Write the design description of the patched copy, with every path inside the copy."""
import argparse
import json


def moved(path, prefix):
    return f"{prefix}/{path}" if path else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    for key in ("files", "inc"):
        design[key] = [moved(path, args.copy) for path in design[key] or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, args.copy) for path in bench[key] or []]
    design["model"] = moved(design["model"], args.copy)
    json.dump(design, open(args.out, "w"), indent=2)
    open(args.out, "a").write("\n")


if __name__ == "__main__":
    main()
