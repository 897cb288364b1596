#!/usr/bin/env python3
"""Proves the compare points that sign-off's rtl check left to random simulation, with a larger SAT budget."""
import argparse
import os
import subprocess
import sys
import tempfile


def outputs(path):
    """Output literals of an AIGER file, binary or ASCII."""
    with open(path, "rb") as stream:
        header = stream.readline().split()
        if header[0] not in (b"aig", b"aag") or len(header) < 6:
            sys.exit(f"rest proof: {path} is not an AIGER file")
        inputs, latches, count = int(header[2]), int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(inputs):
                stream.readline()
        for _ in range(latches):
            stream.readline()
        return [int(stream.readline().split()[0]) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("miter", help="the remainder that sign-off wrote (abc.rest.aig)")
    parser.add_argument("--conflicts", type=int, default=200000)
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()

    if not os.path.exists(args.miter):
        sys.exit(f"FAIL rest proof: no remainder at {args.miter}")
    before = outputs(args.miter)
    open_points = sum(1 for literal in before if literal != 0)
    with tempfile.TemporaryDirectory() as folder:
        result = os.path.join(folder, "proved.aig")
        command = f"read_aiger {args.miter}; strash; &get -n; &st; &fraig -x -C {args.conflicts}; &st; &w {result}"
        run = subprocess.run([args.abc, "-c", command], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            print(run.stdout[-2000:], run.stderr[-2000:])
            sys.exit(f"FAIL rest proof: the prover stopped (exit {run.returncode})")
        after = outputs(result)
    if len(after) != len(before):
        sys.exit(f"FAIL rest proof: {len(before)} outputs went in and {len(after)} came out")
    left = [index for index, literal in enumerate(after) if literal != 0]
    if left:
        sys.exit(f"FAIL rest proof: {len(left)} of {open_points} open points not proved at {args.conflicts} conflicts "
                 f"(outputs {left[:10]})")
    print(f"PASS rest proof: {open_points} open points of {len(before)} outputs proved at {args.conflicts} conflicts")


if __name__ == "__main__":
    main()
