#!/usr/bin/env python3
"""Table of the power estimates of one level: RAMs, clock network and the rest, by run."""

import argparse
import re
import sys

GROUPS = ("sequential", "combinational", "clock", "macro", "total")


def read_run(path):
    figures = {}
    cycles = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"power: (\w+) ([-\d.]+) mW, leakage ([-\d.]+) mW$", line.strip())
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = re.match(r"activity: (\d+) nets of (\d+) annotated over ([\d.]+) cycles", line.strip())
            if match:
                cycles = float(match.group(3))
            elif line.startswith("activity: clocks alone"):
                cycles = 0.0
            elif line.strip():
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    missing = [group for group in GROUPS if group not in figures]
    if missing or cycles is None:
        raise ValueError(f"{path}: no {'activity' if cycles is None else missing[0]} line")
    return cycles, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, help="NAME=FILE of a power run's summary")
    args = parser.parse_args()

    print(f"{'Run':10s} {'Cycles':>8s} {'RAMs':>8s} {'Clock':>8s} {'Rest':>8s} {'Total':>8s} {'Leakage':>8s}  (mW, TT)")
    for entry in args.run:
        name, _, path = entry.partition("=")
        try:
            cycles, figures = read_run(path)
        except (OSError, ValueError) as error:
            print(f"power_budget: {error}", file=sys.stderr)
            return 1
        rest = figures["sequential"][0] + figures["combinational"][0]
        total = figures["total"][0]
        if abs(figures["macro"][0] + figures["clock"][0] + rest - total) > 0.01:
            print(f"power_budget: {path}: the groups do not add up to the total", file=sys.stderr)
            return 1
        label = "clocks" if cycles == 0.0 else f"{cycles:.0f}"
        print(f"{name:10s} {label:>8s} {figures['macro'][0]:8.2f} {figures['clock'][0]:8.2f} {rest:8.2f} "
              f"{total:8.2f} {figures['total'][1]:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
