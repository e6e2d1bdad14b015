#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

M4_PITCH = 0.048
SLOT_GAP_TRACKS = 10
START_UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 1.0
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
PIN_SIDES = [
    (r"^s_axis_", "west", "M4"),
    (r"^m_axis_", "east", "M4"),
    (r"^(ahb_|clk$|hclk$|rst_n$|hresetn$|scan_|test_mode$)", "south", "M5"),
]
# DEF names of the orientations: R180 is S and MX is FS
RING_ORIENTATION = {0: "S", 1: "FS"}
WIDE_RAM = "fakeram7_256x256"
# A wide ring RAM keeps this far from an edge whose stream pins reach above its bottom, so that the port
# registers and buffers beside the pins have room
PIN_BAND_CLEARANCE = 20.0
TAPPED_ROW = 14.0
SITE_WIDTH = 0.054


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read {path}: {error.strerror}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def parse_def(path):
    text = read(path)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient})
        elif entry.strip().startswith("-"):
            components.append({"name": entry.split()[1], "master": entry.split()[2], "x": None})
    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        if name and place and layer:
            pins.append({"name": name.group(1), "x": float(place.group(1)) / units, "y": float(place.group(2)) / units, "layer": layer.group(1)})
    blockages = re.findall(r"-\s+LAYER\s+(\S+)", section(text, "BLOCKAGES"))
    return die, components, pins, blockages


def settings(path):
    values = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def outline(path):
    values = {}
    for line in read(path).splitlines():
        words = line.split(maxsplit=2)
        if len(words) == 3 and words[0] == "set":
            values[words[1]] = [float(value) for value in words[2].strip("{}").split()]
    return values


def ring_pair(wide, ring, slots, sizes, core, die, pins, halo, config):
    """The derivative's two wide ring RAMs facing one channel on the north edge, prefix RAMs at its mouth."""
    faults = []
    if len(wide) != 2 or ring or len(slots) != 2:
        return [f"found {len(wide)} wide ring RAMs, {len(ring)} narrow ones and {len(slots)} prefix RAMs, not 2, 0 and 2"]
    banks = {}
    for item in wide:
        match = re.search(r"g_bank\\?\[(\d)\\?\]", item["name"])
        if not match:
            faults.append(f"ring RAM {item['name']} has no bank in its name")
            continue
        banks[int(match.group(1))] = item
    if sorted(banks) != [0, 1]:
        return faults + ["the wide ring RAMs are not banks 0 and 1"]
    width, height = sizes[WIDE_RAM]
    for bank, item in banks.items():
        if item["orient"] != RING_ORIENTATION[bank]:
            faults.append(f"{item['name']} is {item['orient']}, not {RING_ORIENTATION[bank]}")
        if not -0.001 <= core[3] - (item["y"] + height) < M4_PITCH + 0.001:
            faults.append(f"{item['name']} is not at the top of the core")
        for edge, distance in (("west", item["x"] - die[0]), ("east", die[2] - (item["x"] + width))):
            band = [pin for pin in pins if re.search(r"^(s|m)_axis_", pin["name"])
                    and (pin["x"] <= die[0] + 0.5 if edge == "west" else pin["x"] >= die[2] - 0.5)]
            if band and max(pin["y"] for pin in band) > item["y"] and distance < PIN_BAND_CLEARANCE:
                faults.append(f"{item['name']} stands {distance:.1f} um from the {edge} pin band, under {PIN_BAND_CLEARANCE:g}")
    channel = banks[1]["x"] - (banks[0]["x"] + width)
    planned = float(config.get("RING_CHANNEL", 0))
    if channel < 2 * halo + TAPPED_ROW - 0.001:
        faults.append(f"the ring channel of {channel:.3f} um leaves no tapped row between the halos")
    if planned and abs(channel - planned) > SITE_WIDTH + 0.001:
        faults.append(f"the ring channel is {channel:.3f} um, not the planned {planned:g} um")
    if abs(banks[0]["y"] - banks[1]["y"]) > 0.001:
        faults.append("the two ring RAMs do not stand level")
    # Prefix RAMs hang below the ring RAMs with their pin edges on the channel's sides
    ring_bottom = banks[0]["y"]
    edges = {"S": "east", "FS": "west"}
    sides = {"east": banks[0]["x"] + width, "west": banks[1]["x"]}
    for item in slots:
        slot_width, slot_height = sizes[item["master"]]
        if item["orient"] not in edges:
            faults.append(f"{item['name']} is {item['orient']}, so its clock pin is not at the bottom")
            continue
        pin_edge = item["x"] + slot_width if edges[item["orient"]] == "east" else item["x"]
        if abs(pin_edge - sides[edges[item["orient"]]]) > 0.001:
            faults.append(f"{item['name']} does not face the channel's mouth with its pin edge")
        gap = ring_bottom - (item["y"] + slot_height)
        if not SLOT_GAP_TRACKS * M4_PITCH - 0.001 <= gap < (SLOT_GAP_TRACKS + 1) * M4_PITCH + 0.001:
            faults.append(f"{item['name']} is not {SLOT_GAP_TRACKS} M4 tracks below the ring RAMs")
    return faults


def layer_span(text):
    low, high = text.split("-")
    return ROUTING_LAYERS.index(low), ROUTING_LAYERS.index(high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--config", action="append", required=True, help="flow settings, later files taking precedence")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    faults = []
    config = {}
    for path in args.config:
        config.update(settings(path))
    shape = outline(args.outline)
    rules = json.loads(read(args.rules))
    sizes = lef_sizes(args.lef)
    die, components, pins, blockages = parse_def(args.def_file)

    # Start utilization
    core = shape["core_area"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100.0 * (shape["cell_area"][0] + shape["macro_area"][0]) / core_area
    if float(config.get("CORE_UTILIZATION", 0)) != START_UTILIZATION:
        faults.append(f"the flow starts at {config.get('CORE_UTILIZATION')}% utilization, not {START_UTILIZATION:g}%")
    if abs(start - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"start utilization {start:.2f}% is off {START_UTILIZATION:g}% by more than {UTILIZATION_TOLERANCE:g}")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if abs(ratio - 1.6) > 0.01:
        faults.append(f"the outline is {ratio:.3f}:1, not 1.6:1")

    # Macros: the ring as R180 and MX pairs along the north edge, the prefix RAMs just below it
    unplaced = [item["name"] for item in components if item["x"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")
    placed = [item for item in components if item["x"] is not None]
    wide = [item for item in placed if item["master"] == WIDE_RAM]
    ring = [item for item in placed if item["master"] == "fakeram_256x64"]
    slots = [item for item in placed if item["master"] == "fakeram7_64x28"]
    halo = float(config.get("MACRO_HALO", 0))
    if wide:
        faults += ring_pair(wide, ring, slots, sizes, core, die, pins, halo, config)
    elif len(ring) != 8 or len(slots) != 2:
        faults.append(f"found {len(ring)} ring RAMs and {len(slots)} prefix RAMs, not 8 and 2")
    ring_bottom = None
    for item in ([] if wide else ring):
        match = re.search(r"g_bank\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]", item["name"])
        if not match:
            faults.append(f"ring RAM {item['name']} has no bank and slice in its name")
            continue
        bank, slice_index = int(match.group(1)), int(match.group(2))
        width, height = sizes[item["master"]]
        if item["orient"] != RING_ORIENTATION[bank]:
            faults.append(f"{item['name']} is {item['orient']}, not {RING_ORIENTATION[bank]}")
        # The row may drop by less than one M4 pitch to put the RAM pins on tracks
        if not -0.001 <= core[3] - (item["y"] + height) < M4_PITCH + 0.001:
            faults.append(f"{item['name']} is not at the top of the core")
        ring_bottom = item["y"]
        if bank == 0:
            partner = [other for other in ring if re.search(rf"g_bank\\?\[1\\?\]\.g_slice\\?\[{slice_index}\\?\]", other["name"])]
            if partner and partner[0]["x"] <= item["x"] + width:
                faults.append(f"slice {slice_index}: the bank 1 RAM does not face the bank 0 RAM across a channel")
    for item in ([] if wide else slots):
        width, height = sizes[item["master"]]
        if item["orient"] not in ("S", "FS"):
            faults.append(f"{item['name']} is {item['orient']}, so its clock pin is not at the bottom")
        # Ten M4 tracks under the ring row, and less than one more to put the pins on tracks
        gap = ring_bottom - (item["y"] + height) if ring_bottom is not None else None
        if gap is not None and not SLOT_GAP_TRACKS * M4_PITCH - 0.001 <= gap < (SLOT_GAP_TRACKS + 1) * M4_PITCH + 0.001:
            faults.append(f"{item['name']} is not {SLOT_GAP_TRACKS} M4 tracks below the ring row")

    # Keep-outs around the macros
    macros = wide + ring + slots
    for item in placed:
        if item in macros or item["master"] not in sizes:
            continue
        width, height = sizes[item["master"]]
        for macro in macros:
            macro_width, macro_height = sizes[macro["master"]]
            if (item["x"] < macro["x"] + macro_width + halo - 1e-3 and item["x"] + width > macro["x"] - halo + 1e-3
                    and item["y"] < macro["y"] + macro_height + halo - 1e-3 and item["y"] + height > macro["y"] - halo + 1e-3):
                faults.append(f"{item['name']} lies in the keep-out of {macro['name']}")
                break

    # Pins by edge and layer
    edges = {"west": lambda pin: pin["x"] <= die[0] + 0.5, "east": lambda pin: pin["x"] >= die[2] - 0.5,
             "south": lambda pin: pin["y"] <= die[1] + 0.5}
    for pin in pins:
        for pattern, edge, layer in PIN_SIDES:
            if re.search(pattern, pin["name"]):
                if not edges[edge](pin) or pin["layer"] != layer:
                    faults.append(f"pin {pin['name']} is not on the {edge} edge on {layer}")
                break
        else:
            faults.append(f"pin {pin['name']} has no assigned edge")
    # Pin pitch and the west band
    # Where the settings ask for it, pins along each side edge keep that many M4 tracks apart, and with
    # the band bounded by the ring row the west pins end 2 um below the ring row's keep-out.
    min_tracks = int(config.get("PIN_MIN_TRACKS") or 0)
    for edge in ("west", "east") if min_tracks else ():
        heights = sorted(pin["y"] for pin in pins if edges[edge](pin))
        gaps = [upper - lower for lower, upper in zip(heights, heights[1:])]
        if gaps and min(gaps) < min_tracks * M4_PITCH - 0.001:
            faults.append(f"{edge} pins stand {min(gaps):.3f} um apart, under {min_tracks} M4 tracks")
    if config.get("WEST_PIN_TOP") == "ring":
        west = [pin["y"] for pin in pins if edges["west"](pin)]
        band_top = ring_bottom - halo - 2.0 if ring_bottom is not None else None
        if band_top is None:
            faults.append("the west pin band is bounded by the ring row, but no ring row was found")
        elif west and max(west) > band_top + 0.001:
            faults.append(f"a west pin stands at {max(west):.3f} um, above the band's top at {band_top:.3f} um")
    clock = [pin for pin in pins if pin["name"] == "clk"]
    middle = (die[0] + die[2]) / 2
    if not clock or abs(clock[0]["x"] - middle) > 0.05 * (die[2] - die[0]):
        faults.append("clk is not at the middle of the south edge")

    # Scan flops
    scan = sum(1 for item in components if item["master"].startswith("SDFH"))
    plain = [item["name"] for item in components if item["master"].startswith("DFFHQN")]
    if scan == 0:
        faults.append("no scan flops")
    if plain:
        faults.append(f"{len(plain)} plain flops were not swapped, such as {plain[0]}")

    # Routing layers and reserved tracks
    for key, allowed in (("SIGNAL_LAYERS", ROUTING_LAYERS), ("CLOCK_LAYERS", rules["clock_layers"])):
        try:
            low, high = layer_span(config[key])
        except (KeyError, ValueError):
            faults.append(f"{key} is not a layer range within M1 to M7")
            continue
        if ROUTING_LAYERS[low] not in allowed or ROUTING_LAYERS[high] not in allowed:
            faults.append(f"{key} {config[key]} leaves {allowed[0]} to {allowed[-1]}")
    for layer, tracks in rules["reserved"].items():
        if blockages.count(layer) < len(tracks["coordinates"]):
            faults.append(f"{blockages.count(layer)} blockages on {layer} for {len(tracks['coordinates'])} reserved tracks")

    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: start utilization {start:.2f}%, {scan} scan flops, {len(pins)} pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
