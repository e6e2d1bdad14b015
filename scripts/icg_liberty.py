#!/usr/bin/env python3
"""Run-time copy of a kit Liberty file whose clock-gate output arcs hold no 'when' condition.

The kit's clock gates (ICG cells) give their CLK to GCLK arc the condition "(ENA) + (!ENA * SE)".
A static timer then passes no clock edge through a gate whose ENA or SE is held at 1 by case analysis,
and the registers behind it go untimed. The copy blanks that one line in each timing group of type
combinational_fall and leaves the rest of the file, the power groups' conditions too, as it is. The
copy is written outside the repository and never committed.
"""

import argparse
import gzip
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lib', required=True, help='kit Liberty file, plain or gzip')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    opener = gzip.open if args.lib.endswith('.gz') else open
    with opener(args.lib, 'rt') as source:
        lines = source.readlines()
    in_arc = False
    blanked = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped == 'timing_type : combinational_fall;':
            in_arc = True
        elif in_arc and stripped == CONDITION:
            lines[index] = line[:len(line) - len(line.lstrip())] + '\n'
            blanked += 1
            in_arc = False
        elif in_arc and stripped.startswith(('cell_fall', 'cell_rise', '}')):
            in_arc = False
    with open(args.out, 'w') as out:
        out.writelines(lines)
    print('icg_liberty: %d clock-gate arc conditions blanked in %s' % (blanked, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
