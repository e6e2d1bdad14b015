#!/usr/bin/env python3
"""Estimate the capacitance and leakage of the ASAP7 decap cells with ngspice and the kit's transistor models."""

import argparse
import gzip
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path


SIZES = (1, 2, 4, 6, 10)
FLAVOURS = ("L", "SL", "R")
CHECK_CELL = "INVx1_ASAP7_75t_L"
FREQUENCY = 1e6
GATE_TOLERANCE = 1e-6

# Conditions: label, model card, supply (V), temperature (C)
CONDITIONS = (
    ("tt25", "TT", 0.70, 25),
    ("tt100", "TT", 0.70, 100),
    ("ss100", "SS", 0.63, 100),
)
CAPACITANCE_CONDITIONS = ("tt25", "ss100")


class EstimateError(Exception):
    pass


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return Path(path).read_text()
    except OSError as error:
        raise EstimateError(f"cannot read {path}: {error.strerror or error}") from error


# Netlists
def read_subcircuits(path):
    """Every subcircuit of a CDL or extracted SPICE file as {name: (pins, body lines)}."""
    lines = []
    for line in read_text(path).splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        elif line.strip() and not line.startswith("*"):
            lines.append(line)

    subcircuits = {}
    name = None
    for line in lines:
        line = line.split("$")[0].strip()
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name, pins, body = words[1], words[2:], []
        elif keyword == ".ends":
            subcircuits[name] = (pins, body)
            name = None
        elif name:
            body.append(line)
    if not subcircuits:
        raise EstimateError(f"{path}: no subcircuits")
    return subcircuits


def device_line(line):
    """A MOSFET line as an instance of the OSDI model: N prefix, and no W, since BSIM-CMG sizes by NFIN."""
    words = line.split()
    if len(words) < 6:
        raise EstimateError(f"unparsed device line: {line}")
    parameters = [word for word in words[6:] if not word.lower().startswith("w=")]
    if not any(word.lower().startswith("nfin=") for word in parameters):
        raise EstimateError(f"device without nfin: {line}")
    return " ".join(["N" + words[0][1:]] + words[1:6] + parameters)


def is_short(line):
    try:
        return float(line.split()[3]) < 1e-3
    except (IndexError, ValueError):
        return False


def cell_netlist(subcircuits, cell):
    """The cell's subcircuit and those that it calls, ready for ngspice, and the cell's own devices."""
    if cell not in subcircuits:
        raise EstimateError(f"{cell} is not in the netlist")
    text = []
    devices = []
    pending = [cell]
    done = set()
    while pending:
        name = pending.pop()
        if name in done:
            continue
        done.add(name)
        pins, body = subcircuits[name]
        text.append(f".subckt {name} {' '.join(pins)}")
        for line in body:
            first = line[0].lower()
            if first == "m":
                text.append(device_line(line))
                if name == cell:
                    devices.append(line.split())
            elif first == "r" and is_short(line):
                # The extraction joins some nodes with 10 uOhm resistors. On these the operating
                # point of the DECAPx2 cells failed or came out wrong, so they become 0 V sources.
                text.append("V" + " ".join(line.split()[:3]) + " 0")
            elif first == "x":
                pending.append(line.split()[-1])
                text.append(line)
            else:
                text.append(line)
        text.append(".ends")
    return "\n".join(text), subcircuits[cell][0], devices


def instance(name, cell, pins, nodes):
    try:
        return f"X{name} {' '.join(nodes[pin.upper()] for pin in pins)} {cell}"
    except KeyError as error:
        raise EstimateError(f"{cell} has an unexpected pin {error}") from error


# Decks
def deck_head(label, condition, kit):
    _, card, _, temperature = condition
    return [f"Decap estimate, {label}", f".include {kit}/models/ngspice/7nm_{card}.pm", f".temp {temperature}"]


def decap_deck(cell, netlist, condition, kit):
    """The decap on its own supply, with a 0 V source in its VSS lead."""
    text, pins, devices = netlist
    supply = condition[2]
    deck = deck_head(cell, condition, kit) + [
        text,
        instance("decap", cell, pins, {"VDD": "vdd", "VSS": "vss"}),
        f"Vdd vdd 0 dc {supply} ac 1",
        "Vss vss 0 dc 0",
    ]
    control = ["op"]

    # Each gate starts at the rail that turns its device on and is checked after, because a
    # false operating point showed up as gates some microvolts off their rails.
    for number, device in enumerate(devices):
        on = supply if device[5].lower().startswith("nmos") else 0
        deck.append(f".nodeset v(xdecap.{device[2]})={on}")
        control.append(f"let gate{number} = v(xdecap.{device[2]}) - {on}")
        control.append(f'echo "RESULT gate{number} $&gate{number}"')

    # The solver resolves the current of the source at VDD only to a few pA, which is the size of
    # the leakage itself. The grounded VSS lead carries the same current and resolves it well.
    control += [
        "let leakage = i(vss)",
        'echo "RESULT leakage $&leakage"',
        f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
        "let capacitance = -imag(i(vdd)) / (2 * pi * frequency)",
        'echo "RESULT capacitance $&capacitance"',
    ]
    return deck + [".control"] + control + [".endc", ".end"]


def check_deck(netlist, condition, kit):
    """The inverter with its input held low, held high, and driven through a rising edge."""
    text, pins, _ = netlist
    supply = condition[2]
    deck = deck_head(CHECK_CELL, condition, kit) + [text]
    control = ["op"]
    alternating = [f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]
    edge = f"pwl(0 0 100p 0 150p {supply} 300p {supply})"
    for state, level in (("low", "dc 0 ac 1"), ("high", f"dc {supply} ac 1"), ("edge", edge)):
        nodes = {"A": f"a_{state}", "Y": f"y_{state}", "VDD": f"vdd_{state}", "VSS": f"vss_{state}"}
        deck += [
            instance(state, CHECK_CELL, pins, nodes),
            f"Vdd_{state} vdd_{state} 0 dc {supply}",
            f"Vss_{state} vss_{state} 0 dc 0",
            f"Va_{state} a_{state} 0 {level}",
        ]
        if state != "edge":
            control.append(f"let leakage_{state} = i(vss_{state})")
            control.append(f'echo "RESULT leakage_{state} $&leakage_{state}"')
            alternating.append(f"let capacitance_{state} = -imag(i(va_{state})) / (2 * pi * frequency)")
            alternating.append(f'echo "RESULT capacitance_{state} $&capacitance_{state}"')
    alternating += [
        "tran 0.1p 300p",
        "meas tran charge integ i(va_edge) from=90p to=300p",
        "let capacitance_edge = -charge / " + str(supply),
        'echo "RESULT capacitance_edge $&capacitance_edge"',
    ]
    return deck + [".control"] + control + alternating + [".endc", ".end"]


def run_deck(lines, path):
    """Run one deck in batch and return its RESULT values by name."""
    path.write_text("\n".join(lines) + "\n")
    log = path.with_suffix(".log")
    try:
        result = subprocess.run(["ngspice", "-b", path.name], cwd=path.parent, capture_output=True,
                                text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EstimateError(f"ngspice on {path}: {error}") from error
    output = result.stdout + result.stderr
    log.write_text(output)
    errors = [line.strip() for line in output.splitlines() if re.match(r"\s*error", line, re.I)]
    if result.returncode != 0 or errors:
        reason = errors[0] if errors else f"exit code {result.returncode}"
        raise EstimateError(f"ngspice on {path} failed: {reason} (see {log})")

    values = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "RESULT":
            continue
        try:
            values[words[1]] = float(words[2])
        except ValueError as error:
            raise EstimateError(f"{log}: unparsed value in '{line.strip()}'") from error
    return values


def positive(values, name, path):
    if name not in values or not math.isfinite(values[name]) or values[name] <= 0:
        raise EstimateError(f"{path}: no positive {name} in the ngspice output")
    return values[name]


# Liberty
def liberty_check(path):
    """Pin A capacitance, its range, and the mean leakage (pW) of the check cell."""
    text = read_text(path)
    start = text.find(f"cell ({CHECK_CELL})")
    if start < 0:
        raise EstimateError(f"{path}: no {CHECK_CELL}")
    end = text.find("\n  cell (", start + 1)
    cell = text[start:end if end > 0 else len(text)]
    pin = cell[cell.find("pin (A)"):]
    capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin)
    low = re.search(r"rise_capacitance_range\s*\(\s*([\d.eE+-]+)", pin)
    leakage = [block for block in re.findall(r"leakage_power \(\) \{(.*?)\}", cell, re.S)
               if "when" not in block and "VDD" in block]
    if not capacitance or not low or not leakage:
        raise EstimateError(f"{path}: no pin A capacitance or leakage for {CHECK_CELL}")
    mean = float(re.search(r"value\s*:\s*([\d.eE+-]+)", leakage[0]).group(1))
    return float(capacitance.group(1)), float(low.group(1)), mean


# Main
def main():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default="/opt/pdk/asap7")
    parser.add_argument("--netlist", choices=("extracted", "schematic"), default="extracted",
                        help="the kit's extracted cell netlists (.sp) or the schematic ones (.cdl)")
    parser.add_argument("--liberty", default=f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    work = arguments.work or Path(tempfile.mkdtemp(prefix="decap_estimate_"))
    work.mkdir(parents=True, exist_ok=True)
    suffix = "sp" if arguments.netlist == "extracted" else "cdl"

    cells = {}
    check = None
    for flavour in FLAVOURS:
        subcircuits = read_subcircuits(f"{arguments.kit}/netlist/asap7sc7p5t_28_{flavour}.{suffix}")
        for size in SIZES:
            cell = f"DECAPx{size}_ASAP7_75t_{flavour}"
            cells[cell] = cell_netlist(subcircuits, cell)
        if CHECK_CELL in subcircuits:
            check = cell_netlist(subcircuits, CHECK_CELL)
    if check is None:
        raise EstimateError(f"{CHECK_CELL} is not in the netlists")

    # Decaps, one deck per cell and condition
    (work / ".spiceinit").write_text(f"osdi {arguments.kit}/models/osdi/bsimcmg.osdi\n")
    rows = []
    for cell, netlist in cells.items():
        capacitance = {}
        leakage = {}
        for condition in CONDITIONS:
            label, _, supply, _ = condition
            path = work / f"{cell}_{label}.sp"
            values = run_deck(decap_deck(cell, netlist, condition, arguments.kit), path)
            for number in range(len(netlist[2])):
                offset = values.get(f"gate{number}")
                if offset is None:
                    raise EstimateError(f"{path}: no gate voltage of device {number} in the ngspice output")
                if abs(offset) > GATE_TOLERANCE:
                    raise EstimateError(f"{path}: device {number} settled with its gate {offset:.3g} V off the rail")
            capacitance[label] = positive(values, "capacitance", path) * 1e15
            leakage[label] = positive(values, "leakage", path) * supply * 1e9
        rows.append([cell] + [f"{capacitance[label]:.3f}" for label in CAPACITANCE_CONDITIONS]
                    + [f"{leakage[label]:.5f}" for label, *_ in CONDITIONS])

    header = ["cell"] + [f"cap_{label}_fF" for label in CAPACITANCE_CONDITIONS] \
        + [f"leak_{label}_nW" for label, *_ in CONDITIONS]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    table = ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in [header] + rows]
    conditions = [f"{label} ({card} model, {supply:.2f} V, {temperature} C)"
                  for label, card, supply, temperature in CONDITIONS]
    lines = [
        "# Generated by scripts/decap_estimate.py from the ASAP7 cell netlists and transistor models."
        " The figures are estimates.",
        f"# Method: ngspice on the {arguments.netlist} netlists, with the VDD-VSS small-signal capacitance at"
        f" {FREQUENCY / 1e6:g} MHz and the leakage as static supply current times VDD,"
        f" at {', '.join(conditions[:-1])} and {conditions[-1]}.",
        "# " + table[0],
    ] + table[1:]
    print("\n".join(lines))

    # Inverter against its Liberty
    condition = CONDITIONS[0]
    path = work / f"{CHECK_CELL}_{condition[0]}.sp"
    values = run_deck(check_deck(check, condition, arguments.kit), path)
    low, high, edge = (positive(values, f"capacitance_{state}", path) * 1e15 for state in ("low", "high", "edge"))
    leakage = (positive(values, "leakage_low", path) + positive(values, "leakage_high", path)) / 2 * condition[2] * 1e12
    library, library_low, library_leakage = liberty_check(arguments.liberty)
    print(f"\n{CHECK_CELL} pin A at {condition[0]} from the {arguments.netlist} netlist, against its Liberty")
    print(f"  small-signal capacitance  {low:.3f} fF with A low, {high:.3f} fF with A high"
          f" (Liberty range from {library_low:.3f} fF)")
    print(f"  charge over a rising edge {edge:.3f} fF (Liberty {library:.3f} fF)")
    print(f"  leakage                   {leakage:.0f} pW, mean of both states (Liberty {library_leakage:.0f} pW)")

    if arguments.out:
        arguments.out.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EstimateError as error:
        print(f"decap_estimate: {error}", file=sys.stderr)
        sys.exit(1)
