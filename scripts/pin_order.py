#!/usr/bin/env python3
"""Pin order of the routed block by edge, from its DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path

EDGES = ("W", "E", "S", "N")
SUPPLY_USES = ("POWER", "GROUND")

# Pin shape offsets (x, y) turned by the pin's orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class PinError(Exception):
    pass


def read_pins(path):
    """Die box, database units and every pin as {name, direction, use, shapes [(layer, box)]}."""
    die = None
    scale = None
    pins = []
    section = []
    inside = False
    try:
        with open(path) as lines:
            for line in lines:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        scale = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(numbers) != 4:
                            raise PinError(f"{path}: the die is not a rectangle")
                        die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                    elif line.startswith("PINS "):
                        inside = True
                    continue
                if line.startswith("END PINS"):
                    break
                section.append(line.strip())
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}") from error
    if die is None or scale is None or not section:
        raise PinError(f"{path}: no DIEAREA, UNITS or PINS section")

    for statement in " ".join(section).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise PinError(f"{path}: unexpected pin statement {statement[:60]}")
        pins.append(parse_pin(statement, path))
    return die, scale, pins


def parse_pin(statement, path):
    words = statement.split()
    name = words[1]
    fields = dict(re.findall(r"\+ (DIRECTION|USE) (\S+)", statement))
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not placed:
        raise PinError(f"{path}: pin {name} is not placed")
    origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    if orientation not in TURNS:
        raise PinError(f"{path}: pin {name} has orientation {orientation}, which this script does not turn")
    shapes = []
    for layer, *corners in re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        x0, y0, x1, y1 = (int(value) for value in corners)
        points = [TURNS[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
        xs = [origin_x + x for x, _ in points]
        ys = [origin_y + y for _, y in points]
        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise PinError(f"{path}: pin {name} has no shape")
    return {"name": name, "direction": fields.get("DIRECTION", ""), "use": fields.get("USE", "SIGNAL"), "shapes": shapes}


def edge_of(box, die, name):
    touching = [edge for edge, hit in zip(EDGES, (box[0] <= die[0], box[2] >= die[2], box[1] <= die[1], box[3] >= die[3])) if hit]
    if len(touching) != 1:
        raise PinError(f"pin {name} touches {'the edges ' + ', '.join(touching) if touching else 'no edge'}")
    return touching[0]


def order(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        rows.append({"edge": edge_of(box, die, pin["name"]), "pin": pin["name"], "direction": pin["direction"],
                     "layer": layer, "box": box})
    for edge in EDGES:
        along = [row for row in rows if row["edge"] == edge]
        axis = 1 if edge in ("W", "E") else 0
        along.sort(key=lambda row: (row["box"][axis] + row["box"][axis + 2], row["pin"]))
        for index, row in enumerate(along, 1):
            row["order"] = index
        for first, second in zip(along, along[1:]):
            if first["layer"] == second["layer"] and first["box"][axis + 2] > second["box"][axis]:
                raise PinError(f"pins {first['pin']} and {second['pin']} overlap on the {edge} edge")
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="CSV file")
    args = parser.parse_args()
    try:
        die, scale, pins = read_pins(args.def_path)
        rows = order(die, pins)
    except PinError as error:
        print(f"pin order: error: {error}", file=sys.stderr)
        return 1

    def micron(value):
        return f"{value / scale:.3f}"

    supplies = [pin["name"] for pin in pins if pin["use"] in SUPPLY_USES]
    with open(args.out, "w", newline="") as file:
        file.write("# Pin order of the routed gaeta_ser block, generated by scripts/pin_order.py from its DEF\n")
        file.write("# W and E run from south to north, S and N from west to east. Coordinates are in um from the\n")
        file.write(f"# block's lower left corner, and x, y is the pin's centre. Supply pins ({', '.join(supplies)}) are\n")
        file.write("# straps over the block and stand in the abstract.\n")
        writer = csv.writer(file)
        writer.writerow(["edge", "order", "pin", "direction", "layer", "x", "y", "x0", "y0", "x1", "y1"])
        for row in rows:
            x0, y0, x1, y1 = row["box"]
            writer.writerow([row["edge"], row["order"], row["pin"], row["direction"], row["layer"],
                             micron((x0 + x1) / 2), micron((y0 + y1) / 2), micron(x0), micron(y0), micron(x1), micron(y1)])
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pin order: {len(rows)} signal pins, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
