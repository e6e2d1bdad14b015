#!/usr/bin/env python3
"""Sort the fast-corner hold paths of a built tree, before hold repair, by what they end on and why."""

import argparse
import re
import statistics
import sys
from collections import Counter
from pathlib import Path


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}") from error


def read_tree(path):
    """Scan flops {name: (clock net, SI driver)} and clock cells {output net: (name, input net)}."""
    flops = {}
    cells = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) == 4 and words[0] == "flop":
            flops[words[1]] = (words[2], words[3])
        elif len(words) == 5 and words[0] == "cell":
            cells[words[4]] = (words[1], words[3])
        else:
            raise ReadError(f"{path}:{number}: unparsed line")
    if not flops:
        raise ReadError(f"{path}: no scan flops")
    return flops, cells


def read_arrivals(path, corner):
    arrivals = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            raise ReadError(f"{path}:{number}: unparsed line")
        if words[1] == corner and words[2].endswith("/CLK"):
            arrivals[words[2][:-4]] = float(words[3])
    if not arrivals:
        raise ReadError(f"{path}: no {corner} arrivals")
    return arrivals


def read_paths(path):
    """Each path as a dict: start, end pin, end cell, slack, clock delays, pessimism removed."""
    paths = []
    for block in read_text(path).split("Startpoint: ")[1:]:
        end = re.findall(r"[v^] (\S+) \((\S+)\)\n\s+\S+\s+data arrival time", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        clocks = [float(value) for value in re.findall(r"^\s+(-?[\d.]+)\s+[-\d.]+\s+clock network delay", block, re.M)]
        pessimism = re.search(r"^\s+(-?[\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism", block, re.M)
        if not end or not slack or not pessimism:
            raise ReadError(f"{path}: unparsed path from {block.split()[0]}")
        paths.append({
            "start": block.split()[0],
            "from_port": "input external delay" in block,
            "pin": end[0][0],
            "cell": end[0][1],
            "slack": float(slack.group(1)),
            "skew": clocks[-1] - clocks[0] + float(pessimism.group(1)) if len(clocks) == 2 else None,
        })
    return paths


def levels_apart(net, other, cells):
    """Clock buffers between a flop's leaf net and the first net that it shares with another flop."""
    ahead = []
    while net is not None:
        ahead.append(net)
        net = cells[net][1] if net in cells else None
    shared = set()
    while other is not None:
        shared.add(other)
        other = cells[other][1] if other in cells else None
    for level, name in enumerate(ahead):
        if name in shared:
            return level
    return len(ahead)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the hold path reading")
    parser.add_argument("--margin", type=float, default=12.0, help="hold repair margin in ps")
    args = parser.parse_args()
    folder = Path(args.reports)
    try:
        flops, cells = read_tree(folder / "tree.txt")
        read_arrivals(folder / "arrivals.txt", "fast")
        paths = read_paths(folder / "paths.txt")
    except ReadError as error:
        print(f"hold_paths: error: {error}")
        return 1

    kinds = Counter()
    for path in paths:
        if path["pin"].endswith("/SI"):
            kind = "scan input"
        elif path["cell"].startswith("fakeram"):
            kind = "RAM input"
        else:
            kind = "data input"
        kinds[(kind, "input port" if path["from_port"] else "register")] += 1
    print(f"hold_paths: {len(paths)} endpoints under {args.margin:g} ps at the fast corner")
    for (kind, start), count in sorted(kinds.items()):
        print(f"hold_paths: {count} {kind} endpoints from an {start}" if start == "input port"
              else f"hold_paths: {count} {kind} endpoints from a {start}")

    # Scan links by the clock buffers that launch and capture do not share
    short = {path["pin"][:-3] for path in paths if path["pin"].endswith("/SI")}
    by_level = {}
    for name, (net, source) in flops.items():
        if source not in flops:
            continue
        level = levels_apart(net, flops[source][0], cells)
        total, missed = by_level.get(level, (0, 0))
        by_level[level] = (total + 1, missed + (name in short))
    print("hold_paths: scan links by clock buffers not shared, links and links under the margin")
    for level in sorted(by_level):
        total, missed = by_level[level]
        print(f"hold_paths:   {level} {total} {missed}")

    for start in (False, True):
        chosen = [path for path in paths if path["from_port"] == start and not path["pin"].endswith("/SI")
                  and path["skew"] is not None]
        if not chosen:
            continue
        skews = [path["skew"] for path in chosen]
        still = sum(1 for path in chosen if path["slack"] + path["skew"] < args.margin)
        print(f"hold_paths: {'port' if start else 'register'} paths to data and RAM inputs: capture clock after launch "
              f"by {statistics.median(skews):.1f} ps (median, pessimism removed), {still} of {len(chosen)} "
              f"under the margin even with no skew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
