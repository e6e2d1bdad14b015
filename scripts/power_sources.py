#!/usr/bin/env python3
"""Write the IR analysis feed points: a staggered bump grid, each bump fed along its nearest M9 strap."""

import argparse
import math
import re
import sys
from pathlib import Path


class SourceError(Exception):
    pass


def tokens(text):
    return re.sub(r"([()])", r" \1 ", text).split()


# DEF
def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error.strerror}") from error

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        raise SourceError(f"{path} has no units, die area or special nets")
    scale = int(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    return scale, die_box, section.group(1)


def strap_shapes(section, scale, layer):
    """Rectangles (x0, y0, x1, y1) in um of each special net's wires on one layer."""
    shapes = {}
    for statement in section.split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                if word == "SHIELD":
                    index += 1
                wire_layer = words[index + 1]
                width = words[index + 2]
                index += 3
                points = []
                while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                    if words[index] == "(":
                        x, y = words[index + 1], words[index + 2]
                        previous = points[-1] if points else (0, 0)
                        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                        index = words.index(")", index) + 1
                    elif words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                    elif words[index] == "+":
                        break
                    else:
                        index += 1
                if wire_layer != layer or not width.isdigit() or len(points) < 2:
                    continue
                half = int(width) / 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    shapes.setdefault(net, []).append(tuple(value / scale for value in box))
            elif word == "RECT" and index + 7 < len(words) and words[index + 1] == layer:
                values = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                shapes.setdefault(net, []).append(tuple(value / scale for value in box))
                index += 10
            else:
                index += 1
    return shapes


# Bumps
def bump_grid(die_box, pitch, offset):
    """Bump centres of one net: a square grid of the pitch, centred on the die and shifted by offset in x and y."""
    x0, y0, x1, y1 = die_box
    centre_x = (x0 + x1) / 2 + offset
    centre_y = (y0 + y1) / 2 + offset
    columns = range(math.floor((x0 - centre_x) / pitch), math.ceil((x1 - centre_x) / pitch) + 1)
    rows = range(math.floor((y0 - centre_y) / pitch), math.ceil((y1 - centre_y) / pitch) + 1)
    bumps = []
    for row in rows:
        for column in columns:
            x = centre_x + column * pitch
            y = centre_y + row * pitch
            if x0 <= x <= x1 and y0 <= y <= y1:
                bumps.append((x, y))
    return bumps


def distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def feed_points(bump, straps, pad):
    """Points on the centre line of the nearest strap, one strap width apart, along the span of the bump's pad."""
    strap = min(straps, key=lambda box: (distance(bump, box), box[0], box[1]))
    x0, y0, x1, y1 = strap
    vertical = x1 - x0 <= y1 - y0
    width = x1 - x0 if vertical else y1 - y0
    along = bump[1] if vertical else bump[0]
    low, high = (y0, y1) if vertical else (x0, x1)
    count = max(1, math.floor(pad / width))
    points = []
    for index in range(count):
        offset = (index - (count - 1) / 2) * width
        position = min(max(along + offset, low + width / 2), high - width / 2)
        point = ((x0 + x1) / 2, position) if vertical else (position, (y0 + y1) / 2)
        points.append((round(point[0], 3), round(point[1], 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--out", required=True, help="TOML fragment to write")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of each net in um")
    parser.add_argument("--pad", type=float, default=0.0, help="bump pad side in um, fed along the strap")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    options = parser.parse_args()

    try:
        scale, die_box, section = read_def(options.def_file)
        shapes = strap_shapes(section, scale, options.layer)
        lines = [
            f"# Generated by scripts/power_sources.py from {options.def_file} (make power-sources): do not edit",
            f"# Bumps every {options.pitch:g} um for each net, {options.ground} offset by half a pitch in x and y"
            f" from {options.power}, each fed along {options.pad:g} um of the nearest full {options.layer} strap of its net",
            "[power]",
        ]
        # The power bumps sit a quarter pitch below and left of the die centre, the ground bumps as far above
        # and right, so both grids stay symmetric about the centre.
        for net, offset in ((options.power, -options.pitch / 4), (options.ground, options.pitch / 4)):
            # Only full straps take bumps: a short segment over a RAM is fed through the straps it joins.
            wires = shapes.get(net, [])
            longest = max((max(box[2] - box[0], box[3] - box[1]) for box in wires), default=0.0)
            straps = [box for box in wires if max(box[2] - box[0], box[3] - box[1]) >= 0.9 * longest]
            if not straps:
                raise SourceError(f"{options.def_file} has no {options.layer} wires on {net}")
            bumps = bump_grid(die_box, options.pitch, offset)
            points = sorted({point for bump in bumps for point in feed_points(bump, straps, options.pad)})
            lines.append(f"sources.{net} = [")
            lines.extend(f'  ["{options.layer}", {x:.3f}, {y:.3f}],' for x, y in points)
            lines.append("]")
            print(f"power_sources: {net} {len(bumps)} bumps on {len(straps)} {options.layer} shapes")
        Path(options.out).write_text("\n".join(lines) + "\n")
    except SourceError as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
