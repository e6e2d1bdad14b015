#!/usr/bin/env python3
"""Check a routed DEF against the manufacturability rule set: clock trunk layers, padding, reserved tracks."""

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|HB)")


class ReportError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from error


def tokens(text):
    return re.sub(r"([()])", r" \1 ", text).split()


# LEF


class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.masters = {}
        self.site_width = None


def rect_of(words):
    x0, y0, x1, y1 = (float(value) for value in words[:4])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def polygon_box(words):
    values = [float(value) for value in words]
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def shapes_of(body):
    """(layer, box) pairs of the LAYER, RECT and POLYGON statements of a LEF block."""
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            rest = words[1:]
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            shapes.append((layer, rect_of(rest)))
        elif words[0] == "POLYGON" and layer:
            rest = words[1:]
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            shapes.append((layer, polygon_box(rest)))
    return shapes


def read_lef(path, library):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        library.layers[name] = {
            "type": kind.group(1) if kind else "",
            "width": float(width.group(1)) if width else 0.0,
        }
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        library.vias[match.group(1)] = shapes_of(match.group(2))
    for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size and library.site_width is None:
            library.site_width = float(size.group(1))
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bCLASS\s+([^;]+);", body)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            direction = re.search(r"\bDIRECTION\s+(\S+)\s*;", pin.group(2))
            ports = "".join(re.findall(r"\bPORT\b(.*?)\bEND\b", pin.group(2), re.S))
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "shapes": shapes_of(ports),
            }
        library.masters[name] = {
            "class": " ".join(kind.group(1).split()) if kind else "",
            "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
            "pins": pins,
        }


# DEF


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.ports = {}
        self.vias = {}
        self.rule_widths = {}
        self.nets = {}
        self.special_shapes = []


def sections(text):
    found = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)\b[^\n]*\n(.*?)^END \1\b", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def transform(box, orient, location, size):
    """A master's box in the placed instance's frame, both in microns."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (size[0] - x, size[1] - y)
        elif orient == "FN":
            point = (size[0] - x, y)
        elif orient == "FS":
            point = (x, size[1] - y)
        elif orient == "W":
            point = (size[1] - y, x)
        elif orient == "E":
            point = (y, size[0] - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (size[1] - y, size[0] - x)
        else:
            raise ReportError(f"unknown orientation {orient}")
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (location[0] + min(ax, bx), location[1] + min(ay, by), location[0] + max(ax, bx), location[1] + max(ay, by))


def generated_via(words, units):
    """Metal boxes of a DEF via made from a VIARULE, around its origin, in microns."""
    options = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            options[key] = values
        else:
            index += 1
    if "RECT" in options or "POLYGON" in options:
        raise ReportError("DEF vias drawn by RECT or POLYGON are not read")
    cut_x, cut_y = (float(value) / units for value in options["CUTSIZE"])
    space_x, space_y = (float(value) / units for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(value) / units for value in options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    bottom, _, top = options["LAYERS"]
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    offset_x, offset_y = (float(value) / units for value in options.get("ORIGIN", ["0", "0"]))
    shapes = []
    for layer, grow_x, grow_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
        shapes.append((layer, (offset_x - array_x / 2 - grow_x, offset_y - array_y / 2 - grow_y,
                               offset_x + array_x / 2 + grow_x, offset_y + array_y / 2 + grow_y)))
    return shapes


def read_def(path, library):
    text = read_text(path)
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design.units = float(units.group(1))
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ReportError(f"{path}: no DIEAREA")
    design.die = tuple(float(value) / design.units for value in die.groups())
    parts = sections(text)
    for part in ("COMPONENTS", "NETS"):
        if part not in parts:
            raise ReportError(f"{path}: no {part} section")
    scale = design.units

    for statement in parts.get("VIAS", "").split(";"):
        words = tokens(statement)
        if len(words) >= 2 and words[0] == "-":
            design.vias[words[1]] = generated_via(words[2:], scale)

    for statement in parts.get("NONDEFAULTRULES", "").split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = float(words[index + 3]) / scale
        design.rule_widths[words[1]] = widths

    for statement in parts["COMPONENTS"].split(";"):
        words = tokens(statement)
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in library.masters:
            raise ReportError(f"{path}: component {name} is a {master}, which no LEF defines")
        design.components[name] = (master, None, "N")
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                location = (float(words[at + 2]) / scale, float(words[at + 3]) / scale)
                design.components[name] = (master, location, words[at + 5])
                break

    for statement in parts.get("PINS", "").split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        layer_boxes = []
        location = (0.0, 0.0)
        for index, word in enumerate(words):
            if word == "LAYER":
                layer_boxes.append((words[index + 1], [float(words[index + k]) / scale for k in (3, 4, 7, 8)]))
            elif word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        for layer, (x0, y0, x1, y1) in layer_boxes:
            shapes.append((layer, (location[0] + x0, location[1] + y0, location[0] + x1, location[1] + y1)))
        design.ports[name] = shapes

    for statement in parts["NETS"].split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        design.nets[words[1]] = read_net(words, design, library)

    for statement in parts.get("SPECIALNETS", "").split(";"):
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        design.special_shapes.extend(special_shapes(words, design, library))
    return design


def via_shapes(name, x, y, design, library):
    shapes = design.vias.get(name) or library.vias.get(name)
    if shapes is None:
        raise ReportError(f"via {name} is in neither the DEF nor the LEFs")
    return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in shapes]


def read_net(words, design, library):
    """Pins, wire segments and metal boxes of one regular net."""
    net = {"pins": [], "segments": [], "boxes": [], "rule": None}
    index = 2
    while index < len(words) and words[index] == "(":
        net["pins"].append((words[index + 1], words[index + 2]))
        index += 4
    rules = {}
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_path(words, index + 2, net, design, library)
                continue
            index += 2
            continue
        index += 1
    return net


def layer_width(layer, library):
    info = library.layers.get(layer)
    if info is None:
        raise ReportError(f"layer {layer} is not in the technology LEF")
    return info["width"]


def wire_box(start, end, half, start_extension, end_extension):
    """Box of a wire segment; its ends reach half its width further unless the DEF gives an extension."""
    start_extension = half if start_extension is None else start_extension
    end_extension = half if end_extension is None else end_extension
    if start[1] == end[1]:
        low, high = (start_extension, end_extension) if start[0] <= end[0] else (end_extension, start_extension)
        return (min(start[0], end[0]) - low, start[1] - half, max(start[0], end[0]) + high, start[1] + half)
    low, high = (start_extension, end_extension) if start[1] <= end[1] else (end_extension, start_extension)
    return (start[0] - half, min(start[1], end[1]) - low, start[0] + half, max(start[1], end[1]) + high)


def read_path(words, index, net, design, library):
    """Wires of a ROUTED statement, up to the next '+' or the end; returns the index after it."""
    scale = design.units
    widths = design.rule_widths.get(net["rule"], {})
    layer = None
    last = None
    last_extension = None
    taper = False
    while index < len(words) and words[index] != "+":
        word = words[index]
        if word == "NEW":
            layer, last, taper = words[index + 1], None, False
            index += 2
            continue
        if layer is None:
            layer, last = word, None
            index += 1
            continue
        if word in ("TAPER", "SHIELD", "STYLE", "MASK", "TAPERRULE"):
            taper = taper or word in ("TAPER", "TAPERRULE")
            index += 1 if word == "TAPER" else 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            extension = float(values[2]) / scale if len(values) > 2 else None
            point = (x, y)
            if last is not None:
                net["segments"].append((layer, last, point))
                width = layer_width(layer, library)
                if not taper:
                    width = widths.get(layer, width)
                half = width / 2
                net["boxes"].append((layer, wire_box(last, point, half, last_extension, extension)))
            last, last_extension = point, extension
            index = close + 1
            continue
        if word == "RECT":
            values = [float(value) / scale for value in words[index + 2:index + 6]]
            net["boxes"].append((layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
            index += 7
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            last = (last[0] if values[0] == "*" else float(values[0]) / scale,
                    last[1] if values[1] == "*" else float(values[1]) / scale)
            index = close + 1
            continue
        # A via at the last point; the path goes on from there on the via's other metal layer
        shapes = via_shapes(word, last[0], last[1], design, library)
        net["boxes"].extend(shapes)
        metals = [shape_layer for shape_layer, _ in shapes if library.layers.get(shape_layer, {}).get("type") == "ROUTING"]
        others = [metal for metal in metals if metal != layer]
        if others:
            layer = others[0]
        index += 1
        if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
    return index


def special_shapes(words, design, library):
    """Metal boxes of one special net's wiring, stripes flush at their ends."""
    scale = design.units
    shapes = []
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
            layer = words[index + 2]
            values = [float(words[index + k]) / scale for k in (4, 5, 8, 9)]
            shapes.append((layer, rect_of(values)))
            index += 11
            continue
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words) and words[index + 1] in library.layers:
            layer = words[index + 1]
            width = float(words[index + 2]) / scale
            index += 3
            last = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "+":
                    if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    break
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = last[0] if values[0] == "*" else float(values[0]) / scale
                    y = last[1] if values[1] == "*" else float(values[1]) / scale
                    if last is not None and width > 0:
                        half = width / 2
                        if last[1] == y:
                            box = (min(last[0], x), y - half, max(last[0], x), y + half)
                        else:
                            box = (x - half, min(last[1], y), x + half, max(last[1], y))
                        shapes.append((layer, box))
                    last = (x, y)
                    index = close + 1
                    continue
                if word == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = float(words[index + 5]) / scale, float(words[index + 6]) / scale
                    base = via_shapes(words[index - 1], last[0], last[1], design, library)
                    for column in range(columns):
                        for row in range(rows):
                            if column == 0 and row == 0:
                                continue
                            dx, dy = column * step_x, row * step_y
                            shapes.extend((layer_name, (b[0] + dx, b[1] + dy, b[2] + dx, b[3] + dy)) for layer_name, b in base)
                    index += 7
                    continue
                shapes.extend(via_shapes(word, last[0], last[1], design, library))
                index += 1
            continue
        index += 1
    return shapes


# Checks


def clock_trunks(design, library, ports):
    """Nets that drive a clock buffer, inverter or gate, found from the clock ports through such cells."""
    net_of = {}
    for name, net in design.nets.items():
        for instance, pin in net["pins"]:
            net_of[(instance, pin)] = name
    loads = defaultdict(list)
    for name, net in design.nets.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            master = library.masters[design.components[instance][0]]
            if master["pins"].get(pin, {}).get("direction") == "INPUT":
                loads[name].append(instance)
    trunks = []
    seen = set()
    pending = [net_of[("PIN", port)] for port in ports if ("PIN", port) in net_of]
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        seen.add(name)
        cells = [instance for instance in loads[name] if CLOCK_CELL.match(design.components[instance][0])]
        if not cells:
            continue
        trunks.append(name)
        for instance in cells:
            master_name = design.components[instance][0]
            for pin, info in library.masters[master_name]["pins"].items():
                if info["direction"] == "OUTPUT" and (instance, pin) in net_of:
                    pending.append(net_of[(instance, pin)])
    return trunks


def pin_boxes(net, design, library):
    boxes = []
    for instance, pin in net["pins"]:
        if instance == "PIN":
            boxes.extend(box for _, box in design.ports.get(pin, []))
            continue
        master_name, location, orient = design.components[instance]
        if location is None:
            continue
        master = library.masters[master_name]
        for _, box in master["pins"].get(pin, {}).get("shapes", []):
            boxes.append(transform(box, orient, location, master["size"]))
    return boxes


def distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return max(dx, dy)


def check_trunks(design, library, trunk_layers, ports, access):
    trunks = clock_trunks(design, library, ports)
    by_layer = defaultdict(float)
    by_net = defaultdict(lambda: defaultdict(float))
    off_layer = 0.0
    farthest = 0.0
    far = []
    for name in trunks:
        net = design.nets[name]
        pins = None
        for layer, start, end in net["segments"]:
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            by_layer[layer] += length
            by_net[name][layer] += length
            if layer in trunk_layers:
                continue
            off_layer += length
            if pins is None:
                pins = pin_boxes(net, design, library)
            reach = max(min((distance(box, point) for box in pins), default=float("inf")) for point in (start, end))
            farthest = max(farthest, reach)
            if reach > access:
                far.append((name, layer, start, end, reach))
    return trunks, dict(by_layer), by_net, off_layer, farthest, far


def check_padding(design, library, padded, sites):
    site = library.site_width
    rows = defaultdict(list)
    for name, (master_name, location, _) in design.components.items():
        master = library.masters[master_name]
        kind = master["class"]
        if location is None or not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        rows[round(location[1], 4)].append((location[0], location[0] + master["size"][0], name, master_name))
    checked = 0
    missing = []
    need = sites * site - 1e-6
    for cells in rows.values():
        cells.sort()
        for index, (x0, x1, name, master_name) in enumerate(cells):
            if master_name not in padded:
                continue
            checked += 1
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            gaps = []
            if left is not None and x0 - left < need:
                gaps.append(("left", x0 - left, cells[index - 1][2]))
            if right is not None and right - x1 < need:
                gaps.append(("right", right - x1, cells[index + 1][2]))
            if gaps:
                missing.append((name, master_name, gaps))
    return checked, missing


def check_reserved(design, reserved):
    """Shapes of the block that overlap a reserved track of their layer."""
    stripes = {}
    for layer, tracks in reserved.items():
        stripes[layer] = (tracks["axis"], sorted(tracks["coordinates"]), tracks["width"] / 2)
    hits = []

    def test(owner, layer, box):
        if layer not in stripes:
            return
        axis, centres, half = stripes[layer]
        low, high = (box[1], box[3]) if axis == "y" else (box[0], box[2])
        at = bisect.bisect_left(centres, low - half)
        while at < len(centres) and centres[at] - half < high - 1e-9:
            if centres[at] + half > low + 1e-9:
                hits.append((owner, layer, box, centres[at]))
            at += 1

    for name, net in design.nets.items():
        for layer, box in net["boxes"]:
            test(name, layer, box)
    for layer, box in design.special_shapes:
        test("supply", layer, box)
    for name, shapes in design.ports.items():
        for layer, box in shapes:
            test(f"port {name}", layer, box)
    return {layer: len(values[1]) for layer, values in stripes.items()}, hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--rules", required=True, help="rules.json of the rule set")
    parser.add_argument("--clock-ports", default="clk,hclk")
    parser.add_argument("--access", type=float, default=0.5,
                        help="farthest a trunk wire below the clock layers may reach from a pin of its net, um")
    parser.add_argument("--json", help="also write the figures, with each trunk's wire by layer, to this file")
    args = parser.parse_args()
    try:
        rules = json.loads(read_text(args.rules))
        library = Library()
        for lef in args.lef:
            read_lef(lef, library)
        if library.site_width is None:
            raise ReportError("no SITE in the LEFs")
        design = read_def(args.def_file, library)
    except (ReportError, KeyError, ValueError, IndexError) as error:
        print(f"rule_report: error: {error}", file=sys.stderr)
        return 2

    trunk_layers = set(rules["clock_layers"])
    trunks, by_layer, by_net, off_layer, farthest, far = check_trunks(design, library, trunk_layers, args.clock_ports.split(","), args.access)
    padded = set(rules["padding"]["masters"])
    checked, missing = check_padding(design, library, padded, rules["padding"]["sites"])
    tracks, hits = check_reserved(design, rules["reserved"])

    total = sum(by_layer.values())
    lines = [f"Rule report of {args.def_file}", ""]
    lines.append(f"Clock trunks: {len(trunks)} nets drive a clock buffer, inverter or gate")
    lines.append("  layer    wire_um   share")
    for layer in sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        share = 100 * by_layer[layer] / total if total else 0.0
        lines.append(f"  {layer:<5} {by_layer[layer]:10.2f} {share:6.1f}%")
    layer_names = ", ".join(sorted(trunk_layers))
    lines.append(f"  off {layer_names}: {off_layer:.2f} um, reaching at most {farthest:.2f} um from a pin of its net; "
                 f"{len(far)} pieces beyond {args.access} um")
    for name, layer, start, end, reach in far[:20]:
        lines.append(f"    {name} {layer} ({start[0]:.3f} {start[1]:.3f}) to ({end[0]:.3f} {end[1]:.3f}), {reach:.2f} um from a pin")
    lines.append("")
    lines.append(f"Padding: {checked} cells of the {len(padded)} pin-dense masters, {len(missing)} without "
                 f"{rules['padding']['sites']} free site on each side")
    for name, master_name, gaps in missing[:20]:
        told = ", ".join(f"{side} {gap:.3f} um to {other}" for side, gap, other in gaps)
        lines.append(f"    {name} ({master_name}): {told}")
    lines.append("")
    lines.append("Reserved tracks: " + ", ".join(f"{count} on {layer}" for layer, count in tracks.items())
                 + f", {len(hits)} shapes on them")
    for owner, layer, box, centre in hits[:20]:
        lines.append(f"    {owner} {layer} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}) on the track at {centre:g}")
    failed = bool(far) or bool(missing) or bool(hits) or not trunks
    if not trunks:
        lines.append("")
        lines.append("No clock trunk found from the ports " + args.clock_ports)
    lines.append("")
    lines.append("rule_report: " + ("FAIL" if failed else "PASS"))
    print("\n".join(lines))

    if args.json:
        Path(args.json).write_text(json.dumps({
            "trunk_nets": len(trunks),
            "trunk_wire_um": {layer: round(value, 3) for layer, value in by_layer.items()},
            "trunk_wire_off_layers_um": round(off_layer, 3),
            "trunk_wire_off_layers_reach_um": round(farthest, 3),
            "trunk_pieces_beyond_access": len(far),
            "padded_cells": checked,
            "padded_cells_missing": len(missing),
            "reserved_track_shapes": len(hits),
            "trunk_wire_by_net_um": {name: {layer: round(value, 3) for layer, value in sorted(layers.items())}
                                     for name, layers in sorted(by_net.items())},
            "pass": not failed,
        }, indent=1) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
