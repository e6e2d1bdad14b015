#!/usr/bin/env python3
"""Routing demand against track capacity per gcell, from the global router's guides.

Each guide box adds one track of demand, on its layer, to every gcell that it covers. A gcell's
capacity on a layer is the number of that layer's tracks across it, less the global route's layer
adjustment, with no track inside a macro's obstruction and the reserved tracks taken out. Usage is
given by layer for named regions, and a picture shows the worst layer's usage in each gcell.
"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np


def read_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            directions[layer] = words[1]
    return directions


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        size = None
        block = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro, size, block = words[1], None, False
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                if block and size:
                    sizes[macro] = size
    return sizes


def read_def(path, macro_sizes):
    """Die box, units, tracks by layer and axis, macro boxes (in microns)."""
    units = 1000
    die = None
    tracks = defaultdict(dict)
    macros = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise SystemExit(f"congestion_map: no DIEAREA in {path}")
    die = [int(value) / units for value in match.groups()]
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[layer].setdefault(axis, set()).add((int(start), int(count), int(step)))
    component = re.compile(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    for name, master, x, y, orient in component.findall(text):
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        macros.append((name, x0, y0, x0 + width, y0 + height))
    return units, die, tracks, macros


def read_guides(path, units):
    """Guide boxes of every net, as (x0, y0, x1, y1, layer, net index)."""
    boxes = []
    net = -1
    for line in open(path):
        words = line.split()
        if len(words) == 5:
            x0, y0, x1, y1 = (int(value) / units for value in words[:4])
            boxes.append((x0, y0, x1, y1, words[4], net))
        elif len(words) == 1 and words[0] not in ("(", ")"):
            net += 1
    if not boxes:
        raise SystemExit(f"congestion_map: no guide boxes in {path}")
    return boxes


def gcell_grid(boxes):
    """Gcell size and origin, from the smallest guide box and the coordinates of all boxes."""
    widths = defaultdict(int)
    for x0, y0, x1, y1, _, _ in boxes:
        widths[round(x1 - x0, 4)] += 1
        widths[round(y1 - y0, 4)] += 1
    size = min(width for width, count in widths.items() if width > 0 and count > 100)
    origin_x = min(box[0] for box in boxes) % size
    origin_y = min(box[1] for box in boxes) % size
    return size, origin_x, origin_y


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the macros' sizes")
    parser.add_argument("--layers", default="M3,M4,M5,M6,M7", help="M2 is left out by default: its guides are mostly pin access")
    parser.add_argument("--adjustment", type=float, required=True, help="global route layer adjustment")
    parser.add_argument("--reserved", default="M6:4,M7:4", help="LAYER:N, every Nth track reserved")
    parser.add_argument("--blocked", default="M1,M2,M3,M4", help="layers that the macros obstruct")
    parser.add_argument("--region", action="append", default=[], help="NAME:X0,Y0,X1,Y1 in microns")
    parser.add_argument("--picture", help="PNG of the worst layer's usage per gcell")
    args = parser.parse_args()

    directions = read_directions(args.tech_lef)
    units, die, tracks, macros = read_def(args.def_path, read_macro_sizes(args.lef))
    boxes = read_guides(args.guides, units)
    size, origin_x, origin_y = gcell_grid(boxes)
    columns = int(np.ceil((die[2] - origin_x) / size))
    rows = int(np.ceil((die[3] - origin_y) / size))
    layers = args.layers.split(",")
    reserved = {item.split(":")[0]: int(item.split(":")[1]) for item in args.reserved.split(",") if item}

    # Demand
    # A net's guide boxes overlap, so each net counts once in a gcell of a layer.
    demand = {layer: np.zeros((rows, columns)) for layer in layers}
    marked = {layer: np.full((rows, columns), -1, dtype=np.int64) for layer in layers}
    for x0, y0, x1, y1, layer, net in boxes:
        if layer not in demand:
            continue
        c0 = int(round((x0 - origin_x) / size))
        c1 = max(c0 + 1, int(round((x1 - origin_x) / size)))
        r0 = int(round((y0 - origin_y) / size))
        r1 = max(r0 + 1, int(round((y1 - origin_y) / size)))
        fresh = marked[layer][r0:r1, c0:c1] != net
        demand[layer][r0:r1, c0:c1] += fresh
        marked[layer][r0:r1, c0:c1] = net

    # Capacity
    capacity = {}
    for layer in layers:
        horizontal = directions.get(layer) == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        if axis not in tracks.get(layer, {}):
            raise SystemExit(f"congestion_map: no {axis} tracks for {layer} in {args.def_path}")
        patterns = sorted(tracks[layer][axis])
        if layer in reserved and len(patterns) != 1:
            raise SystemExit(f"congestion_map: {layer} has {len(patterns)} track patterns, and its reserved tracks need one")
        positions = np.unique(np.concatenate([(start + step * np.arange(count)) / units for start, count, step in patterns]))
        if layer in reserved:
            positions = positions[np.arange(len(positions)) % reserved[layer] != 0]
        cells = np.floor((positions - (origin_y if horizontal else origin_x)) / size).astype(int)
        per_line = np.bincount(cells[cells >= 0], minlength=rows if horizontal else columns)
        per_line = per_line[:rows] if horizontal else per_line[:columns]
        grid = np.repeat(per_line[:, None], columns, axis=1) if horizontal else np.repeat(per_line[None, :], rows, axis=0)
        grid = grid * (1.0 - args.adjustment)
        if layer in args.blocked.split(","):
            # Only gcells wholly inside a macro lose their tracks: the pins lie on its edge.
            for _, mx0, my0, mx1, my1 in macros:
                c0 = max(0, int(np.ceil((mx0 - origin_x) / size)))
                c1 = int(np.floor((mx1 - origin_x) / size))
                r0 = max(0, int(np.ceil((my0 - origin_y) / size)))
                r1 = int(np.floor((my1 - origin_y) / size))
                grid[r0:r1, c0:c1] = 0.0
        capacity[layer] = grid

    print(f"gcell {size:.3f} um, {columns} x {rows}, {len(boxes)} guide boxes, {len(macros)} macros")
    regions = [("die", die)]
    for item in args.region:
        name, values = item.split(":", 1)
        regions.append((name, [float(value) for value in values.split(",")]))
    for name, (x0, y0, x1, y1) in regions:
        c0, c1 = int(np.floor((x0 - origin_x) / size)), int(np.ceil((x1 - origin_x) / size))
        r0, r1 = int(np.floor((y0 - origin_y) / size)), int(np.ceil((y1 - origin_y) / size))
        print(f"region {name} x {x0:.2f} to {x1:.2f} y {y0:.2f} to {y1:.2f} um")
        for layer in layers:
            used = demand[layer][r0:r1, c0:c1]
            room = capacity[layer][r0:r1, c0:c1]
            total = room.sum()
            share = 100.0 * used.sum() / total if total else float("nan")
            ratio = np.where(room > 0, used / np.where(room > 0, room, 1), 0)
            over = int((ratio > 1.0).sum())
            blocked = int(((room == 0) & (used > 0)).sum())
            print(f"  {layer} {directions.get(layer, '?').lower():10s} demand {int(used.sum()):7d} "
                  f"capacity {total:9.0f} usage {share:5.1f}% worst gcell {100 * ratio.max():6.1f}% "
                  f"gcells over {over} of {used.size}, demand on blocked gcells {blocked}")

    if args.picture:
        worst = np.zeros((rows, columns))
        for layer in layers:
            with np.errstate(divide="ignore", invalid="ignore"):
                ratio = np.where(capacity[layer] > 0, demand[layer] / np.where(capacity[layer] > 0, capacity[layer], 1), 0)
            worst = np.maximum(worst, ratio)
        # Blue at no use, green at half, yellow at 80% and red at 100% or more
        stops = np.array([0.0, 0.5, 0.8, 1.0])
        colours = np.array([[20, 20, 120], [30, 160, 60], [230, 220, 40], [220, 30, 30]], dtype=float)
        value = np.clip(worst, 0, 1)
        image = np.zeros((rows, columns, 3))
        for channel in range(3):
            image[:, :, channel] = np.interp(value, stops, colours[:, channel])
        for _, mx0, my0, mx1, my1 in macros:
            c0, c1 = int((mx0 - origin_x) / size), int((mx1 - origin_x) / size)
            r0, r1 = int((my0 - origin_y) / size), int((my1 - origin_y) / size)
            image[r0:r1 + 1, [c0, min(c1, columns - 1)]] = 255
            image[[r0, min(r1, rows - 1)], c0:c1 + 1] = 255
        image = image[::-1].astype(np.uint8)
        ppm = args.picture + ".ppm"
        with open(ppm, "wb") as handle:
            handle.write(f"P6 {columns} {rows} 255\n".encode())
            handle.write(image.tobytes())
        subprocess.run(["magick", ppm, "-scale", "200%", "-strip", "-define", "png:exclude-chunks=date,time",
                        args.picture], check=True)
        print(f"picture {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
