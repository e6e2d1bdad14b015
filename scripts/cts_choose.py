#!/usr/bin/env python3
"""Choice of clk tree among candidates, by their mean arrival against a target at both corners.

Each candidate file holds one line, 'variant NAME slow MEAN fast MEAN', in ps. The root trim of
the clock tree stage can only add delay, at about RATIO ps at the fast corner for each ps at the
slow one, so each candidate is rated by the worse corner's distance from its target after the best
added delay, and the best rated is printed ('default' as an empty line).
"""

import argparse
import re
import sys

LINE = re.compile(r"^variant (\S*) slow ([-\d.]+) fast ([-\d.]+)$")


def rating(slow, fast, target_slow, target_fast, ratio, most):
    steps = int(most * 10)
    return min(max(abs(slow + step / 10 - target_slow), abs(fast + ratio * step / 10 - target_fast))
               for step in range(steps + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("candidates", nargs="+")
    parser.add_argument("--target-slow", type=float, required=True)
    parser.add_argument("--target-fast", type=float, required=True)
    parser.add_argument("--ratio", type=float, required=True, help="fast-corner delay per ps of slow-corner delay")
    parser.add_argument("--most", type=float, default=60.0, help="largest delay the trim adds, ps")
    args = parser.parse_args()
    rated = []
    for path in args.candidates:
        lines = open(path).read().split("\n")
        match = LINE.match(lines[0].strip())
        if not match:
            print(f"cts_choose: cannot read {path}", file=sys.stderr)
            return 2
        name, slow, fast = match.group(1), float(match.group(2)), float(match.group(3))
        score = rating(slow, fast, args.target_slow, args.target_fast, args.ratio, args.most)
        print(f"cts_choose: {name or 'default'} slow {slow:.1f} fast {fast:.1f}, {score:.1f} ps off after the trim",
              file=sys.stderr)
        rated.append((score, abs(slow - args.target_slow), name))
    rated.sort()
    print(rated[0][2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
