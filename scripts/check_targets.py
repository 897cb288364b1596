#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# SKEW LIMITS (ns)
# A block's port budgets allow 0.3 ns between the mean clock arrival at its own registers and at the
# top's registers on the other side (Sora-LCT integration notes, Partition port budgets). An SRAM clock
# pin is held to 0.5 ns from every register that launches into it or captures from it, the bound that
# sign-off sets for port registers beside macros.
BLOCK_SKEW_NS = 0.3
SRAM_SKEW_NS = 0.5


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, target, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {target}: {text}")
        if not ok:
            self.failures += 1

    def run(self, target, command):
        sys.stdout.flush()
        status = subprocess.run(command).returncode
        self.result(target, status == 0, f"{os.path.basename(command[1])} exit {status}")


def registers(field):
    count, mean, low, high = field.split(":")
    if int(count) == 0:
        return 0, None, None, None
    return int(count), float(mean), float(low), float(high)


def check_clocks(report, path):
    corner = os.path.splitext(os.path.basename(path))[0]
    lines = [line.split() for line in open(path) if line.strip()] if os.path.exists(path) else []
    report.result("clocks", bool(lines), f"{corner}: {len(lines)} clock pins in {path}")
    for fields in lines:
        if fields[0] == "macro":
            _, name, pin, arrival, talking = fields
            count, mean, low, high = registers(talking)
            if not count:
                report.result("clocks", False, f"{corner} {name}/{pin}: no register launches into it or captures from it")
                continue
            arrival = float(arrival)
            worst = max(abs(arrival - low), abs(arrival - high))
            report.result("clocks", worst <= SRAM_SKEW_NS,
                          f"{corner} {name}/{pin}: insertion {arrival:.3f} ns, {count} registers at {low:.3f} to "
                          f"{high:.3f} ns, skew up to {worst:.3f} ns (limit {SRAM_SKEW_NS})")
        elif fields[0] == "block":
            _, name, insertion, inside, outside = fields
            inside_count, inside_mean, _, _ = registers(inside)
            outside_count, outside_mean, low, high = registers(outside)
            if not inside_count or not outside_count:
                report.result("clocks", False, f"{corner} {name}: {inside_count} registers inside and "
                              f"{outside_count} outside at its ports")
                continue
            skew = inside_mean - outside_mean
            report.result("clocks", abs(skew) <= BLOCK_SKEW_NS,
                          f"{corner} {name}: insertion {float(insertion):.3f} ns at its clock pin, {inside_count} "
                          f"port registers inside at {inside_mean:.3f} ns mean, {outside_count} outside at "
                          f"{outside_mean:.3f} ns mean ({low:.3f} to {high:.3f}), skew {skew:+.3f} ns "
                          f"(limit {BLOCK_SKEW_NS})")
        else:
            report.result("clocks", False, f"{path}: unknown line {' '.join(fields)}")


def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts to the targets that sign-off does not measure.")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL:DEF",
                        help="final DEF of each level, for outline, utilization and pin sides")
    parser.add_argument("--lef", action="append", default=[], help="LEF for cell and macro sizes")
    parser.add_argument("--synth", action="append", default=[], help="synthesized netlists of every level")
    parser.add_argument("--approved", help="approved cell list")
    parser.add_argument("--macro", action="append", default=[], help="macro or hardened block allowed in netlists")
    parser.add_argument("--cells", action="append", default=[], help="netlist or DEF of any stage, for the cell list")
    parser.add_argument("--clocks", action="append", default=[], help="clock arrivals of flat timing, one a corner")
    args = parser.parse_args()

    report = Report()
    python = sys.executable

    # OUTLINE, UTILIZATION AND PIN SIDES
    for entry in args.level:
        level, layout = entry.split(":", 1)
        command = [python, os.path.join(HERE, "check_floorplan.py"), "--level", level, "--def", layout,
                   "--checks", "outline,utilization,pins"]
        command += [word for lef in args.lef for word in ("--lef", lef)]
        command += [word for netlist in args.synth for word in ("--netlist", netlist)]
        report.run(f"floorplan {level}", command)

    # APPROVED CELLS
    netlists = args.synth + args.cells
    if netlists:
        missing = [path for path in netlists if not os.path.exists(path)]
        report.result("cells", not missing and args.approved is not None,
                      f"{len(netlists)} netlists from synthesis to routing"
                      + (f", missing {', '.join(missing)}" if missing else "")
                      + ("" if args.approved else ", no approved list given"))
        if not missing and args.approved:
            command = [python, os.path.join(HERE, "check_cells.py"), "--approved", args.approved]
            command += [word for macro in args.macro for word in ("--macro", macro)]
            report.run("cells", command + netlists)

    # CLOCK SKEW AT MACROS AND BLOCKS
    for path in args.clocks:
        check_clocks(report, path)

    if not (args.level or netlists or args.clocks):
        report.result("targets", False, "nothing given to check")

    print(f"check_targets: {'failed' if report.failures else 'passed'}, {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
