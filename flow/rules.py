#!/usr/bin/env python3
"""Write the manufacturability rule set for the installed ASAP7 kit."""

import argparse
import json
import re
import sys
from pathlib import Path

PADDED_PIN_COUNT = 5
PADDING_SITES = 1
RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
CLOCK_TRUNK_LAYERS = ("M5", "M6", "M7")


class RuleError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise RuleError(f"cannot read {path}: {error.strerror}") from error


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


def tech_layers(path):
    text = strip_comments(read_text(path))
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) != "ROUTING":
            continue
        direction = re.search(r"\bDIRECTION\s+(\S+)\s*;", body)
        pitch = re.search(r"\bPITCH\s+([\d.]+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not direction or not pitch or not width:
            raise RuleError(f"{path}: routing layer {name} lacks a direction, pitch or width")
        layers[name] = {
            "direction": direction.group(1).lower(),
            "pitch": float(pitch.group(1)),
            "width": float(width.group(1)),
        }
    if not layers:
        raise RuleError(f"{path}: no routing layers found")
    return layers


def cell_masters(path):
    text = strip_comments(read_text(path))
    sites = re.findall(r"^\s*SITE\s+(\S+)\s*\n(?:(?!^\s*END\b).)*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    masters = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bCLASS\s+([^;]+);", body)
        signal_pins = 0
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            use = re.search(r"\bUSE\s+(\S+)\s*;", pin.group(2))
            if use is None or use.group(1) in ("SIGNAL", "CLOCK"):
                signal_pins += 1
        masters[name] = {"class": kind.group(1).strip() if kind else "", "signal_pins": signal_pins}
    if not masters:
        raise RuleError(f"{path}: no cell masters found")
    return sites, masters


def track_patterns(path):
    patterns = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        patterns.setdefault(words[1], []).append(options)
    return patterns


def reserved_tracks(layer, info, patterns, die):
    if layer not in patterns:
        raise RuleError(f"the track patterns define no tracks on {layer}")
    axis = "y" if info["direction"] == "horizontal" else "x"
    first = None
    for options in patterns[layer]:
        try:
            offset = float(options[f"-{axis}_offset"])
            pitch = float(options[f"-{axis}_pitch"])
        except (KeyError, ValueError) as error:
            raise RuleError(f"the {layer} track pattern lacks a {axis} offset or pitch") from error
        if abs(pitch - info["pitch"]) > 1e-6:
            raise RuleError(f"{layer} tracks step {pitch} um, the technology pitch is {info['pitch']} um")
        if first is None or offset < first:
            first = offset
    low, high = (die[1], die[3]) if axis == "y" else (die[0], die[2])
    step = RESERVED_EVERY * info["pitch"]
    coordinates = []
    position = low + first
    while position <= high + 1e-9:
        coordinates.append(round(position, 4))
        position += step
    return {
        "direction": info["direction"],
        "axis": axis,
        "first": first,
        "pitch": info["pitch"],
        "every": RESERVED_EVERY,
        "width": info["width"],
        "coordinates": coordinates,
    }


def build_rules(tech_lef, cell_lefs, tracks, die):
    layers = tech_layers(tech_lef)
    for layer in RESERVED_LAYERS + CLOCK_TRUNK_LAYERS:
        if layer not in layers:
            raise RuleError(f"{tech_lef}: routing layer {layer} is missing")
    sites = []
    padded = set()
    for lef in cell_lefs:
        lef_sites, masters = cell_masters(lef)
        sites += lef_sites
        for name, master in masters.items():
            if master["class"].startswith("CORE") and master["signal_pins"] >= PADDED_PIN_COUNT:
                padded.add(name)
    if not sites:
        raise RuleError("no placement site is defined in the cell LEFs")
    if not padded:
        raise RuleError(f"no cell master has {PADDED_PIN_COUNT} or more signal pins")
    patterns = track_patterns(tracks)
    return {
        "padding": {"sites": PADDING_SITES, "min_signal_pins": PADDED_PIN_COUNT, "masters": sorted(padded)},
        "reserved": {layer: reserved_tracks(layer, layers[layer], patterns, die) for layer in RESERVED_LAYERS},
        "clock_layers": list(CLOCK_TRUNK_LAYERS),
        "die": list(die),
    }


def write_tcl(rules, path):
    lines = [
        f"set rule_padding_sites {rules['padding']['sites']}",
        f"set rule_padding_masters {{{' '.join(rules['padding']['masters'])}}}",
        f"set rule_clock_layers {{{' '.join(rules['clock_layers'])}}}",
        f"set rule_reserved_layers {{{' '.join(rules['reserved'])}}}",
    ]
    for layer, tracks in rules["reserved"].items():
        lines.append(f"set rule_reserved_axis({layer}) {tracks['axis']}")
        lines.append(f"set rule_reserved_width({layer}) {tracks['width']}")
        lines.append(f"set rule_reserved_first({layer}) {tracks['first']}")
        lines.append(f"set rule_reserved_step({layer}) {round(tracks['pitch'] * tracks['every'], 6)}")
        lines.append(f"set rule_reserved_tracks({layer}) {{{' '.join(f'{c:g}' for c in tracks['coordinates'])}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def die_from_outline(path):
    values = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "set":
            values[words[1]] = " ".join(words[2:]).strip("{}")
    try:
        return [float(value) for value in values["die_area"].split()]
    except (KeyError, ValueError) as error:
        raise RuleError(f"{path}: no die_area of four numbers") from error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--tracks", required=True, help="the platform's track patterns (make_tracks commands)")
    parser.add_argument("--outline", required=True, help="Tcl settings with die_area {x0 y0 x1 y1} in um")
    parser.add_argument("--out", required=True, help="folder for rules.tcl and rules.json")
    args = parser.parse_args()
    try:
        die = die_from_outline(args.outline)
        if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
            raise RuleError(f"{args.outline}: die_area is not a box")
        rules = build_rules(args.tech_lef, args.cell_lef, args.tracks, die)
    except RuleError as error:
        print(f"rules: error: {error}", file=sys.stderr)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "rules.json").write_text(json.dumps(rules, indent=1) + "\n")
    write_tcl(rules, out / "rules.tcl")
    reserved = ", ".join(f"{len(t['coordinates'])} on {layer}" for layer, t in rules["reserved"].items())
    print(f"rules: {len(rules['padding']['masters'])} padded masters, reserved tracks {reserved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
