#!/usr/bin/env python3
"""Footprint of a level's hand-off held to the reference revision's: abstract and clock arrival."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

from clock_arrivals import arrivals

FAULTS_SHOWN = 20
UNNAMED_LEVEL = "the checked level"
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)$")
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}


class ReadError(Exception):
    pass


def value(word):
    return Decimal(word).normalize() if NUMBER.match(word) else word


def text(values):
    return " ".join(format(item, "f") if isinstance(item, Decimal) else item for item in values)


class Tokens:
    def __init__(self, path):
        try:
            lines = Path(path).read_text().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise ReadError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
        self.path = path
        self.words = [(number, word) for number, line in enumerate(lines, 1)
                      for word in line.split("#", 1)[0].replace(";", " ; ").split()]
        self.position = 0

    def peek(self):
        return self.words[self.position][1] if self.position < len(self.words) else None

    def fail(self, message):
        number = self.words[min(self.position, len(self.words) - 1)][0] if self.words else 0
        raise ReadError(f"{self.path} line {number}: {message}")

    def take(self, count):
        if self.position + count > len(self.words):
            self.fail("the file ends inside a statement")
        words = [word for _, word in self.words[self.position:self.position + count]]
        self.position += count
        return words

    def statement(self):
        words = []
        while self.peek() != ";":
            if self.peek() is None:
                self.fail(f"the file ends inside '{text(words)[:60]}'")
            words += self.take(1)
        self.take(1)
        if not words:
            self.fail("empty statement")
        return words

    def end(self, name):
        words = self.take(2)
        if words != ["END", name]:
            self.fail(f"'{text(words)}' where END {name} was expected")


def read_lef(path):
    tokens = Tokens(path)
    units = None
    macros = []
    while tokens.peek() is not None:
        word = tokens.peek()
        if word == "MACRO":
            macros.append(read_macro(tokens, tokens.take(2)[1]))
        elif word == "UNITS":
            tokens.take(1)
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = value(words[2]) if len(words) == 3 else tokens.fail(f"unparsed '{text(words)}'")
            tokens.end("UNITS")
        elif word == "END":
            tokens.end("LIBRARY")
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        else:
            tokens.fail(f"unexpected '{word}' outside a macro")
    if len(macros) != 1:
        raise ReadError(f"{path} holds {len(macros)} macros, where the block alone was expected")
    macro = macros[0]
    macro["units"] = units
    return macro


def read_macro(tokens, name):
    macro = {"name": name, "statements": {}, "pins": {}, "obstructions": {}}
    while tokens.peek() != "END":
        word = tokens.peek()
        if word is None:
            tokens.fail(f"macro {name} has no END line")
        elif word == "PIN":
            pin_name = tokens.take(2)[1]
            if pin_name in macro["pins"]:
                tokens.fail(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            tokens.take(1)
            read_obstructions(tokens, macro["obstructions"])
        else:
            words = tokens.statement()
            macro["statements"].setdefault(words[0], []).append(tuple(value(item) for item in words[1:]))
    tokens.end(name)

    statements = macro["statements"]
    if "SIZE" not in statements:
        tokens.fail(f"macro {name} has no SIZE")
    statements.setdefault("ORIGIN", [(Decimal(0), Decimal(0))])
    return macro


def read_pin(tokens, name):
    attributes = {}
    ports = Counter()
    while tokens.peek() != "END":
        if tokens.peek() == "PORT":
            tokens.take(1)
            ports[read_port(tokens, name)] += 1
            continue
        words = tokens.statement()
        # Antenna areas follow the routing inside the block and are left out.
        if words[0].startswith("ANTENNA"):
            continue
        attributes.setdefault(words[0], []).append(tuple(value(item) for item in words[1:]))
    tokens.end(name)
    attributes.setdefault("USE", [("SIGNAL",)])
    return {"attributes": attributes, "ports": ports}


def read_port(tokens, pin):
    layer = None
    port_class = None
    shapes = Counter()
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = tuple(words[1:])
        elif words[0] == "CLASS":
            port_class = tuple(words[1:])
        elif words[0] in SHAPES:
            if layer is None and words[0] != "VIA":
                tokens.fail(f"pin {pin} has a {words[0]} before any LAYER")
            shapes[shape(tokens, layer, words)] += 1
        elif words[0] != "WIDTH":
            tokens.fail(f"pin {pin}: unparsed port statement '{text(words)[:60]}'")
    tokens.take(1)
    return port_class, frozenset(shapes.items())


def shape(tokens, layer, words):
    values = tuple(value(item) for item in words[1:])
    if words[0] == "RECT":
        corners = values[-4:]
        if len(corners) != 4 or not all(isinstance(item, Decimal) for item in corners):
            tokens.fail(f"unparsed rectangle '{text(words)}'")
        x0, y0, x1, y1 = corners
        values = values[:-4] + (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return layer, words[0], values


def read_obstructions(tokens, obstructions):
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = words[1] if len(words) == 2 else tokens.fail(f"unparsed obstruction layer '{text(words)}'")
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and len(words) == 5 and layer:
            box = shape(tokens, (layer,), words)[2]
            if box[0] < box[2] and box[1] < box[3]:
                obstructions[layer].append(box)
        else:
            tokens.fail(f"unparsed obstruction '{text(words)[:60]}'")
    tokens.take(1)


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return result


def length_outside(intervals, others):
    """Length of intervals that others do not cover; both lists are merged."""
    total = sum(high - low for low, high in intervals)
    index = 0
    for low, high in intervals:
        while index < len(others) and others[index][1] <= low:
            index += 1
        scan = index
        while scan < len(others) and others[scan][0] < high:
            total -= min(high, others[scan][1]) - max(low, others[scan][0])
            scan += 1
    return total


def area_difference(reference, checked):
    """Area obstructed on one side only, each way, and the first slab where the two differ."""
    edges = sorted({box[0] for box in reference + checked} | {box[2] for box in reference + checked})
    only_reference = only_checked = Decimal(0)
    first = None
    for left, right in zip(edges, edges[1:]):
        columns = [merged((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
                   for boxes in (reference, checked)]
        missing = length_outside(columns[0], columns[1]) * (right - left)
        extra = length_outside(columns[1], columns[0]) * (right - left)
        if (missing or extra) and first is None:
            first = (left, right)
        only_reference += missing
        only_checked += extra
    return only_reference, only_checked, first


def compare_lef(reference, checked, level):
    faults = []

    # Macro
    if reference["name"] != checked["name"]:
        faults.append(f"the macro is {reference['name']} in the reference and {checked['name']} in {level}")
    if reference["units"] != checked["units"]:
        faults.append(f"DATABASE MICRONS is {reference['units']} in the reference and {checked['units']} in {level}")
    for keyword in sorted(set(reference["statements"]) | set(checked["statements"])):
        before = reference["statements"].get(keyword)
        after = checked["statements"].get(keyword)
        if Counter(before or []) != Counter(after or []):
            faults.append(f"{keyword} is {describe(before)} in the reference and {describe(after)} in {level}")

    # Pins
    for name in sorted(set(reference["pins"]) - set(checked["pins"])):
        faults.append(f"pin {name} is in the reference only")
    for name in sorted(set(checked["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} is in {level} only")
    for name in sorted(set(reference["pins"]) & set(checked["pins"])):
        before = reference["pins"][name]
        after = checked["pins"][name]
        for keyword in sorted(set(before["attributes"]) | set(after["attributes"])):
            old = before["attributes"].get(keyword)
            new = after["attributes"].get(keyword)
            if Counter(old or []) != Counter(new or []):
                faults.append(f"pin {name} {keyword} is {describe(old)} in the reference and {describe(new)} "
                              f"in {level}")
        if before["ports"] != after["ports"]:
            old = all_shapes(before["ports"])
            new = all_shapes(after["ports"])
            moved = [f"{shape_text(item)} in {side} only" for item, side in
                     [(item, "the reference") for item in sorted(old - new, key=repr)] +
                     [(item, level) for item in sorted(new - old, key=repr)]]
            if not moved:
                moved = [f"{sum(before['ports'].values())} ports in the reference and "
                         f"{sum(after['ports'].values())} in {level}, or a port CLASS differs"]
            more = f" and {len(moved) - 2} more" if len(moved) > 2 else ""
            faults.append(f"pin {name}: {', '.join(moved[:2])}{more}")

    # Obstructions
    # The abstract obstructs every layer that the block uses over the whole block and leaves the reserved
    # feed-through tracks open. The open area is where the chip routes across, so it is compared by area
    # as well as by layer, and a different split of the same area into rectangles passes.
    for layer in sorted(set(reference["obstructions"]) ^ set(checked["obstructions"])):
        side = "the reference" if layer in reference["obstructions"] else level
        faults.append(f"{layer} is obstructed in {side} only")
    for layer in sorted(set(reference["obstructions"]) & set(checked["obstructions"])):
        missing, extra, first = area_difference(reference["obstructions"][layer], checked["obstructions"][layer])
        if first:
            faults.append(f"obstruction on {layer}: {text([missing.normalize()])} um2 in the reference only and "
                          f"{text([extra.normalize()])} um2 in {level} only, first between x {text(first[:1])} "
                          f"and {text(first[1:])}")
    return faults


def describe(statements):
    if not statements:
        return "absent"
    return "; ".join(f"'{text(item)}'" for item in sorted(statements, key=repr))


def all_shapes(ports):
    shapes = Counter()
    for (_, port_shapes), count in ports.items():
        for item, times in port_shapes:
            shapes[item] += times * count
    return shapes


def shape_text(item):
    layer, kind, values = item
    return f"{' '.join(layer or ())} {kind} {text(values)}".strip()


def summary(role, path, macro):
    width, _, height = macro["statements"]["SIZE"][0][:3]
    supplies = [name for name, pin in macro["pins"].items()
                if {item[0] for item in pin["attributes"]["USE"]} & {"POWER", "GROUND"}]
    return (f"figure: {role} {path}: macro {macro['name']} {text([width])} x {text([height])} um, "
            f"{len(macro['pins']) - len(supplies)} signal pins, supply pins {', '.join(sorted(supplies)) or 'none'}, "
            f"obstructions on {len(macro['obstructions'])} layers")


def check_lef(args):
    reference = read_lef(args.reference)
    checked = read_lef(args.abstract)
    print(summary("reference", args.reference, reference))
    print(summary(args.level, args.abstract, checked))
    return compare_lef(reference, checked, args.level), f"the abstract of {args.level} has the reference's footprint"


def expectation(word):
    clock, _, mean = word.partition("=")
    try:
        return clock, float(mean)
    except ValueError:
        raise ReadError(f"'{word}' is not CLOCK=MEAN")


def check_arrival(args):
    faults = []
    for path, *expected in args.sdc:
        if not expected:
            raise ReadError(f"no CLOCK=MEAN is given for {path}")
        try:
            found = arrivals(path)
        except OSError as error:
            raise ReadError(f"cannot read {path}: {error.strerror}")
        except SystemExit as error:
            raise ReadError(str(error.code))
        for word in expected:
            clock, mean = expectation(word)
            if clock not in found:
                faults.append(f"{path} names no {clock} arrival")
                continue
            early, late, measured = found[clock]
            print(f"figure: {args.level} {path} {clock} early {early:.2f} late {late:.2f} mean {measured:.2f} ps, "
                  f"expected {mean:.2f} ps, off by {measured - mean:+.2f} ps")
            if abs(measured - mean) > args.bar:
                faults.append(f"{path} {clock} mean arrival {measured:.2f} ps is {abs(measured - mean):.2f} ps "
                              f"from {mean:.2f} ps, over {args.bar:g} ps")
    return faults, f"every mean clock arrival of {args.level} within {args.bar:g} ps of its figure"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--level", default=UNNAMED_LEVEL, help="name of the checked level in the messages")

    parser_lef = checks.add_parser("lef", parents=[common], help="abstract against the reference's abstract")
    parser_lef.add_argument("--reference", required=True, help="abstract of the reference revision")
    parser_lef.add_argument("--abstract", required=True, help="abstract of the checked level")
    parser_lef.set_defaults(run=check_lef)

    parser_arrival = checks.add_parser("arrival", parents=[common],
                                       help="mean clock arrival of stand-alone constraints")
    parser_arrival.add_argument("--sdc", nargs="+", action="append", required=True, metavar=("FILE", "CLOCK=MEAN"),
                                help="stand-alone SDC of one corner and the mean arrival in ps of each clock")
    parser_arrival.add_argument("--bar", type=float, required=True, help="largest difference, ps")
    parser_arrival.set_defaults(run=check_arrival)

    args = parser.parse_args()
    try:
        faults, verdict = args.run(args)
    except ReadError as error:
        print(f"check: {error}")
        return 2
    shown = faults[:FAULTS_SHOWN]
    if len(faults) > len(shown):
        shown.append(f"{len(faults) - len(shown)} more differences")
    for fault in shown:
        print(f"check: {fault}")
    if faults:
        print(f"check: FAIL, {len(faults)} difference{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"check: PASS, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
