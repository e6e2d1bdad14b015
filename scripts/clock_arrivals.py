#!/usr/bin/env python3
"""Clock arrivals that two sets of stand-alone constraints give, compared clock by clock.

Each stand-alone SDC of the hand-off (flow/handoff_sdc.tcl) names in its header the early and late
clock arrival at its reference register and the mean arrival of all registers, per clock. The files
are given in pairs, --pair BEFORE AFTER; the check fails when any of the three figures of a clock
differs by more than --bar ps between the two files of a pair, or when a header lacks a clock.
"""

import argparse
import re
import sys

ARRIVAL = re.compile(r'^#\s+(\S+) early ([-\d.]+) late ([-\d.]+) ps \(mean of all registers ([-\d.]+)\)')


def arrivals(path):
    found = {}
    with open(path) as sdc:
        for line in sdc:
            match = ARRIVAL.match(line)
            if match:
                found[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if not found:
        raise SystemExit('clock_arrivals: %s names no clock arrival' % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--pair', nargs=2, action='append', required=True, metavar=('BEFORE', 'AFTER'))
    parser.add_argument('--bar', type=float, default=1.0, help='largest difference, ps')
    args = parser.parse_args()
    faults = 0
    for before_path, after_path in args.pair:
        before = arrivals(before_path)
        after = arrivals(after_path)
        for clock in sorted(set(before) | set(after)):
            if clock not in before or clock not in after:
                print('check: clock %s is named in one of %s and %s only' % (clock, before_path, after_path))
                faults += 1
                continue
            differences = [b - a for a, b in zip(before[clock], after[clock])]
            print('figure: %s %s early %.2f -> %.2f, late %.2f -> %.2f, mean %.2f -> %.2f ps' % (
                after_path, clock, before[clock][0], after[clock][0], before[clock][1], after[clock][1],
                before[clock][2], after[clock][2]))
            if max(abs(value) for value in differences) > args.bar:
                print('check: %s %s differs by up to %.2f ps from %s' % (after_path, clock,
                      max(abs(value) for value in differences), before_path))
                faults += 1
    if faults:
        print('check: %d clock arrivals differ by more than %.1f ps' % (faults, args.bar))
        return 1
    print('check: every clock arrival within %.1f ps between the pairs' % args.bar)
    return 0


if __name__ == '__main__':
    sys.exit(main())
