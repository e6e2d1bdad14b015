#!/usr/bin/env python3
"""Open the reserved M6 and M7 tracks in the routed block's abstract."""

import argparse
import json
import re
import sys
from pathlib import Path


class AbstractError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}") from error


def layer_spacing(tech_lef, layer):
    text = re.sub(r"#[^\n]*", "", read_text(tech_lef))
    match = re.search(rf"^\s*LAYER\s+{layer}\s*\n(.*?)^\s*END\s+{layer}\b", text, re.M | re.S)
    if not match:
        raise AbstractError(f"{tech_lef}: no layer {layer}")
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(1), re.M)
    if not spacing:
        raise AbstractError(f"{tech_lef}: layer {layer} has no plain SPACING")
    return float(spacing.group(1))


def parse_abstract(text, macro):
    """Units, size, pin shapes by layer and the obstruction rectangles of one macro, in database units."""
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise AbstractError("no DATABASE MICRONS in the abstract")
    scale = int(units.group(1))
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [macro]:
        raise AbstractError(f"the abstract holds the macros {macros}, not {macro} alone")
    body = re.search(rf"^MACRO\s+{macro}\s*\n(.*?)^END\s+{macro}\s*$", text, re.M | re.S)
    if not body:
        raise AbstractError(f"macro {macro} has no END line")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise AbstractError(f"macro {macro} has no SIZE")
    width, height = (round(float(value) * scale) for value in size.groups())

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(pin.group(1), []).append((layer, to_box(words[1:5], scale)))
    if not pins:
        raise AbstractError(f"macro {macro} has no pins")

    obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)^(\s*END\s*\n)", body.group(1), re.M | re.S)
    if not obstruction:
        raise AbstractError(f"macro {macro} has no obstructions")
    rects = []
    layer = None
    for line in obstruction.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            rects.append((layer, to_box(words[1:5], scale)))
        else:
            raise AbstractError(f"unexpected obstruction line: {line.strip()}")
    start = body.start(1) + obstruction.start(2)
    end = body.start(1) + obstruction.end(2)
    return scale, (width, height), pins, rects, (start, end)


def to_box(words, scale):
    try:
        x0, y0, x1, y1 = (round(float(word) * scale) for word in words)
    except ValueError as error:
        raise AbstractError(f"bad rectangle {' '.join(words)}") from error
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def open_strips(tracks, spacing, scale):
    """Bands along the track axis that stay free: each reserved track with its width and spacing."""
    reach = tracks["width"] / 2 + spacing
    return [(round((centre - reach) * scale), round((centre + reach) * scale)) for centre in tracks["coordinates"]]


def cut(box, strips, axis):
    """Pieces of box that lie outside every strip, the strips running across the given axis."""
    low, high = (box[1], box[3]) if axis == "y" else (box[0], box[2])
    pieces = []
    position = low
    for start, stop in sorted(strips):
        if stop <= position or start >= high:
            continue
        if start > position:
            pieces.append((position, start))
        position = max(position, stop)
    if position < high:
        pieces.append((position, high))
    if axis == "y":
        return [(box[0], a, box[2], b) for a, b in pieces]
    return [(a, box[1], b, box[3]) for a, b in pieces]


def overlaps(box, strip, axis):
    low, high = (box[1], box[3]) if axis == "y" else (box[0], box[2])
    return low < strip[1] and high > strip[0]


def micron(value, scale):
    return f"{value / scale:.4f}".rstrip("0").rstrip(".")


def build(raw_text, rules, tech_lef, macro):
    scale, (width, height), pins, rects, span = parse_abstract(raw_text, macro)
    die = [round(value * scale) for value in rules["die"]]
    if (die[2] - die[0], die[3] - die[1]) != (width, height):
        raise AbstractError(f"the abstract's size {width / scale} x {height / scale} is not the die's")

    clipped = 0
    inside = []
    for layer, box in rects:
        limited = (max(box[0], 0), max(box[1], 0), min(box[2], width), min(box[3], height))
        if limited != box:
            clipped += 1
        if limited[0] < limited[2] and limited[1] < limited[3]:
            inside.append((layer, limited))

    summary = []
    kept = []
    for layer, tracks in rules["reserved"].items():
        if not any(rect_layer == layer for rect_layer, _ in inside):
            raise AbstractError(f"the abstract has no obstruction on {layer} to open")
        strips = open_strips(tracks, layer_spacing(tech_lef, layer), scale)
        axis = tracks["axis"]
        for name, shapes in pins.items():
            for pin_layer, box in shapes:
                if pin_layer == layer and any(overlaps(box, strip, axis) for strip in strips):
                    raise AbstractError(f"pin {name} lies on a reserved {layer} track")
        pieces = 0
        for rect_layer, box in inside:
            if rect_layer == layer:
                for piece in cut(box, strips, axis):
                    if any(overlaps(piece, strip, axis) for strip in strips):
                        raise AbstractError(f"a {layer} obstruction still covers a reserved track")
                    kept.append((layer, piece))
                    pieces += 1
        summary.append(f"{layer} in {pieces} strips around {len(strips)} reserved tracks")
    reserved = set(rules["reserved"])
    kept = [(layer, box) for layer, box in inside if layer not in reserved] + kept

    lines = []
    current = None
    for layer, box in kept:
        if layer != current:
            lines.append(f"    LAYER {layer} ;")
            current = layer
        lines.append("     RECT  " + " ".join(micron(value, scale) for value in box) + " ;")
    text = raw_text[: span[0]] + "\n".join(lines) + "\n" + raw_text[span[1]:]

    supplies = [name for name in ("VDD", "VSS") if name in pins]
    if len(supplies) != 2:
        raise AbstractError("the abstract lacks the VDD or VSS pin")
    signals = {name: shapes for name, shapes in pins.items() if name not in supplies}
    signal_layers = sorted({layer for shapes in signals.values() for layer, _ in shapes})
    supply_shapes = [f"{name} ({len(pins[name])} shapes on {', '.join(sorted({layer for layer, _ in pins[name]}))})"
                     for name in supplies]
    report = [
        f"abstract: {len(signals)} signal pins on {', '.join(signal_layers)}",
        f"abstract: supply pins {', '.join(supply_shapes)}",
        f"abstract: obstructions on {', '.join(sorted({layer for layer, _ in kept}))}, {clipped} clipped to the block's size",
        f"abstract: opened {'; '.join(summary)}",
    ]
    return text, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--rules", required=True, help="rules.json of the rule set, with the reserved tracks")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="gaeta_ser")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rules = json.loads(read_text(args.rules))
        text, report = build(read_text(args.raw), rules, args.tech_lef, args.macro)
    except (AbstractError, KeyError, ValueError) as error:
        print(f"abstract: error: {error}", file=sys.stderr)
        return 1
    header = [
        f"# Abstract of the routed {args.macro} block",
        "# Generated by scripts/abstract_lef.py from the layout tool's abstract (flow/handoff_views.tcl). Every",
        "# layer that the block uses is obstructed over the whole block, except along the reserved M6 and M7",
        "# feed-through tracks, which stay open by the track's width and the layer's spacing on either side.",
    ]
    Path(args.out).write_text("\n".join(header) + "\n" + text)
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
