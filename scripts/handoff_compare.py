#!/usr/bin/env python3
"""Compare the port slacks of a timing model with those of flat timing in the same context.

Each input file has lines 'variant port direction setup hold', slacks in ps or 'none' where no path is
timed, as flow/handoff_compare.tcl writes them. For each variant, port and check the model's slack is
compared with flat: the model may be at most --optimistic ps better than flat (model slack larger)
and at most --window ps away from it either way. A port that one view times and the other does not,
a port missing from either file, or an unreadable line fails. The summary lines start with 'check:'
and 'figure:'; the exit status is 1 when any port fails.
"""

import argparse
import sys

CHECKS = ('setup', 'hold')


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ('input', 'output'):
                raise SystemExit('handoff_compare: %s line %d is not "variant port direction setup hold": %s'
                                 % (path, number, line.rstrip()))
            variant, port, direction = fields[:3]
            values = []
            for text in fields[3:]:
                if text == 'none':
                    values.append(None)
                else:
                    try:
                        values.append(float(text))
                    except ValueError:
                        raise SystemExit('handoff_compare: %s line %d has slack %r' % (path, number, text))
            key = (variant, port)
            if key in slacks:
                raise SystemExit('handoff_compare: %s lists %s %s twice' % (path, variant, port))
            slacks[key] = (direction, values)
    if not slacks:
        raise SystemExit('handoff_compare: %s holds no port' % path)
    return slacks


def compare(flat, model, window, optimistic):
    """Rows of (variant, port, direction, check, flat, model, difference, fault) and the faults."""
    rows = []
    faults = []
    for key in sorted(set(flat) | set(model)):
        variant, port = key
        if key not in flat or key not in model:
            faults.append('%s %s is in the %s view only' % (variant, port, 'flat' if key in flat else 'model'))
            continue
        direction, flat_values = flat[key]
        model_direction, model_values = model[key]
        if direction != model_direction:
            faults.append('%s %s is an %s in the flat view and an %s in the model view'
                          % (variant, port, direction, model_direction))
            continue
        for check, flat_slack, model_slack in zip(CHECKS, flat_values, model_values):
            fault = ''
            difference = None
            if flat_slack is None and model_slack is None:
                pass
            elif flat_slack is None or model_slack is None:
                fault = 'timed in the %s view only' % ('flat' if model_slack is None else 'model')
            else:
                difference = model_slack - flat_slack
                if difference > optimistic:
                    fault = '%.2f ps optimistic' % difference
                elif abs(difference) > window:
                    fault = '%.2f ps from flat' % difference
            rows.append((variant, port, direction, check, flat_slack, model_slack, difference, fault))
            if fault:
                faults.append('%s %s %s: flat %s, model %s, %s' % (variant, port, check, show(flat_slack),
                                                                  show(model_slack), fault))
    return rows, faults


def show(value):
    return 'none' if value is None else '%.2f' % value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--flat', required=True)
    parser.add_argument('--model', required=True)
    parser.add_argument('--label', default='', help='mode and corner, for the summary lines')
    parser.add_argument('--window', type=float, default=5.0, help='largest distance from flat, ps')
    parser.add_argument('--optimistic', type=float, default=2.0, help='largest optimism against flat, ps')
    parser.add_argument('--worst', type=int, default=5, help='ports listed at each end')
    parser.add_argument('--table', help='file for the whole comparison, a row a port and check')
    args = parser.parse_args()

    rows, faults = compare(read_slacks(args.flat), read_slacks(args.model), args.window, args.optimistic)
    label = args.label + ': ' if args.label else ''
    compared = [row for row in rows if row[6] is not None]
    if args.table:
        with open(args.table, 'w') as table:
            table.write('variant port direction check flat model model-flat fault\n')
            for row in rows:
                table.write('%s %s %s %s %s %s %s %s\n' % (row[0], row[1], row[2], row[3], show(row[4]),
                                                         show(row[5]), show(row[6]), row[7] or '-'))
    ports = len({row[1] for row in rows})
    print('figure: %s%d ports, %d slacks compared, %d untimed in both views' %
          (label, ports, len(compared), len(rows) - len(compared)))
    for check in CHECKS:
        these = [row for row in compared if row[3] == check]
        if not these:
            print('figure: %s%s none compared' % (label, check))
            continue
        optimistic = max(these, key=lambda row: row[6])
        pessimistic = min(these, key=lambda row: row[6])
        print('figure: %s%s model - flat from %.2f ps (%s %s, flat %.2f) to %.2f ps (%s %s, flat %.2f)' %
              (label, check, pessimistic[6], pessimistic[0], pessimistic[1], pessimistic[4],
               optimistic[6], optimistic[0], optimistic[1], optimistic[4]))
        for row in sorted(these, key=lambda row: -abs(row[6]))[:args.worst]:
            print('figure: %s%s %-6s %-22s flat %9.2f model %9.2f model-flat %+7.2f' %
                  (label, check, row[0], row[1], row[4], row[5], row[6]))
    for fault in faults:
        print('check: %s%s' % (label, fault))
    if faults:
        print('check: %s%d port checks outside the bar (more than %.1f ps from flat or %.1f ps optimistic)'
              % (label, len(faults), args.window, args.optimistic))
        return 1
    print('check: %severy port within %.1f ps of flat and at most %.1f ps optimistic' %
          (label, args.window, args.optimistic))
    return 0


if __name__ == '__main__':
    sys.exit(main())
