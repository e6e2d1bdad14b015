#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net: total resistance and total capacitance.

Meant for the two revisions of a metal-only change: --changed lists the nets that the change rewired,
which are left out. Every other net must have the same total resistance in both files, and a net
found in one file only fails. Capacitance differences are counted and the largest given, with how
many of those nets have a coupling capacitance to a changed net in either file. With --exact every
difference fails, for two extractions that should agree to the last digit.
Summary lines start with 'figure:' and 'check:'; the exit status is 1 on a failure.
"""

import argparse
import sys


def read_spef(path):
    """{net: [total capacitance, total resistance]} in the file's units, and each net's coupled nets"""
    names = {}
    nets = {}
    coupled = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith('*') and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                if net in nets:
                    raise SystemExit('spef_compare: %s lists net %s twice' % (path, net))
                nets[net] = [float(fields[2]), 0.0]
                coupled.setdefault(net, set())
                section = 'net'
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ('*CONN', '*CAP', '*RES'):
                section = fields[0]
                continue
            if fields[0] == '*END':
                section = None
                net = None
                continue
            if section == '*RES' and len(fields) >= 4:
                nets[net][1] += float(fields[3])
            elif section == '*CAP' and len(fields) == 4:
                for node in fields[1:3]:
                    owner = node.split(':')[0]
                    owner = names.get(owner, owner)
                    if owner != net:
                        coupled[net].add(owner)
                        coupled.setdefault(owner, set()).add(net)
    if not nets:
        raise SystemExit('spef_compare: %s holds no net' % path)
    return nets, coupled


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--changed', required=True, help='file of the changed nets, a name a line')
    parser.add_argument('--worst', type=int, default=5)
    parser.add_argument('--exact', action='store_true', help='fail on any difference of an unchanged net')
    args = parser.parse_args()

    changed = set(open(args.changed).read().split())
    before, before_coupled = read_spef(args.before)
    after, after_coupled = read_spef(args.after)
    faults = []
    for net in sorted((set(before) ^ set(after)) - changed):
        faults.append('net %s is in %s only' % (net, args.before if net in before else args.after))
    common = sorted((set(before) & set(after)) - changed)
    resistance = []
    capacitance = []
    neighbours = 0
    for net in common:
        c_before, r_before = before[net]
        c_after, r_after = after[net]
        if r_before != r_after:
            resistance.append((abs(r_after - r_before), net, r_before, r_after))
        if c_before != c_after:
            near = bool((before_coupled.get(net, set()) | after_coupled.get(net, set())) & changed)
            neighbours += near
            capacitance.append((abs(c_after - c_before), net, c_before, c_after, near))
    print('figure: %d nets in both files, %d changed nets left out, %d compared' %
          (len(set(before) & set(after)), len(changed), len(common)))
    print('figure: total resistance differs on %d nets%s' % (len(resistance), (', most by %.4g ohm (%s)' %
          max(resistance)[:2]) if resistance else ''))
    print('figure: total capacitance differs on %d nets, %d of them coupled to a changed net%s' % (
        len(capacitance), neighbours, (', most by %.4g (%s)' % max(capacitance)[:2]) if capacitance else ''))
    for entry in sorted(capacitance, reverse=True)[:args.worst]:
        print('figure: capacitance %-28s %.6g -> %.6g%s' % (entry[1], entry[2], entry[3],
                                                           ' beside a changed net' if entry[4] else ''))
    for entry in resistance:
        faults.append('net %s resistance %.6g -> %.6g' % (entry[1], entry[2], entry[3]))
    if args.exact:
        for entry in capacitance:
            faults.append('net %s capacitance %.6g -> %.6g' % entry[1:4])
    for fault in faults[:50]:
        print('check: %s' % fault)
    if faults:
        print('check: %d nets differ beyond the change' % len(faults))
        return 1
    print('check: every unchanged net has the same resistance%s' % (' and capacitance' if args.exact else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
