#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: utilization, SLVT share and clk insertion delay."""

import argparse
import re
import sys

START_UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 1.0
SLVT_SHARE_MAX = 25.0
INSERTION_MAX_PS = 350.0
CORNERS = ["slow", "fast"]

# Cells without logic: taps, fillers and decaps
NO_LOGIC_CLASSES = {"WELLTAP", "SPACER"}
NO_LOGIC_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def lef_masters(paths):
    """Size and class of every master: {name: (width, height, class words)}, and the site sizes."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        size = None
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            # A SITE line inside a MACRO names the cell's site and opens nothing
            if len(words) > 1 and (words[0] == "MACRO" or (words[0] == "SITE" and name is None)):
                name, kind, size = words[1], words[0], None
                cell_class = []
            elif name and words[0] == "CLASS":
                cell_class = words[1:]
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    raise CheckError(f"{path}: {kind} {name} has no SIZE")
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name] = (size[0], size[1], cell_class)
                name = None
    return masters, sites


def def_contents(path):
    """Distance units, rows (site, x, y, count, step) and the master of every component."""
    units = None
    rows = []
    components = []
    in_components = False
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO count BY 1 STEP step 0
            count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
            step = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
            rows.append((words[2], float(words[3]), float(words[4]), count, step))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif in_components and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-" and len(words) >= 3:
            components.append(words[2])
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if not rows:
        raise CheckError(f"{path}: no rows")
    if not components:
        raise CheckError(f"{path}: no components")
    return units, rows, components


def core_area(rows, units, sites):
    """Area of the rows' bounding box in um2; rows cut around macros still span the core."""
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, count, step in rows:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        width, height = sites[site]
        left = min(left, x / units)
        bottom = min(bottom, y / units)
        right = max(right, x / units + max(count * step / units, width))
        top = max(top, y / units + height)
    return (right - left) * (top - bottom)


def has_logic(master, cell_class=()):
    return not NO_LOGIC_NAMES.match(master) and not NO_LOGIC_CLASSES.intersection(cell_class)


def utilization(def_path, masters, sites):
    """Cells and macros over the core, in percent; taps and fill are left out."""
    units, rows, components = def_contents(def_path)
    area = 0.0
    unknown = set()
    for master in components:
        if master not in masters:
            unknown.add(master)
            continue
        width, height, cell_class = masters[master]
        if has_logic(master, cell_class):
            area += width * height
    if unknown:
        raise CheckError(f"{def_path}: {len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    return 100.0 * area / core_area(rows, units, sites)


def check_utilization(args):
    masters, sites = lef_masters(args.lef)
    start = utilization(args.start_def, masters, sites)
    placed = utilization(args.def_file, masters, sites)
    print(f"utilization: start {start:.2f}% ({args.start_def}), target {START_UTILIZATION:g}% "
          f"within {UTILIZATION_TOLERANCE:g}")
    print(f"utilization: placed {placed:.2f}% ({args.def_file})")
    if abs(start - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        return [f"start utilization {start:.2f}% is off {START_UTILIZATION:g}% by more than {UTILIZATION_TOLERANCE:g}"]
    return []


def check_slvt(args):
    _, _, components = def_contents(args.def_file)
    cells = [master for master in components if STANDARD_CELL.search(master) and has_logic(master)]
    if not cells:
        raise CheckError(f"{args.def_file}: no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    print(f"slvt_share: {slvt} of {len(cells)} standard cells ({share:.2f}%), limit {SLVT_SHARE_MAX:g}%")
    if share > SLVT_SHARE_MAX:
        return [f"SLVT share {share:.2f}% is over {SLVT_SHARE_MAX:g}%"]
    return []


def check_insertion(args):
    """Latest clk arrival at a register or RAM clock pin, at each corner, from the route stage's report."""
    registers = {}
    ram_offsets = {corner: [] for corner in CORNERS}
    register_line = re.compile(
        rf"^clock: {re.escape(args.clock)} (\w+) registers (\d+) insertion (-?[\d.]+) to (-?[\d.]+) mean (-?[\d.]+)")
    ram_line = re.compile(r"^clock: RAM (\S+)((?: \w+ [-+][\d.]+)+)\s*$")
    for line in read_lines(args.log):
        match = register_line.match(line)
        if match:
            corner, count, low, high, mean = match.groups()
            registers[corner] = (int(count), float(low), float(high), float(mean))
            continue
        match = ram_line.match(line)
        if match and args.clock == "clk":
            for corner, offset in re.findall(r" (\w+) ([-+][\d.]+)", match.group(2)):
                ram_offsets.setdefault(corner, []).append(float(offset))

    faults = []
    for corner in CORNERS:
        if corner not in registers:
            faults.append(f"no {args.clock} insertion delay for the {corner} corner in {args.log}")
            continue
        count, low, high, mean = registers[corner]
        latest = high
        text = f"registers {count} from {low:.1f} to {high:.1f}"
        if ram_offsets[corner]:
            ram_latest = mean + max(ram_offsets[corner])
            latest = max(latest, ram_latest)
            text += f", {len(ram_offsets[corner])} RAMs to {ram_latest:.1f}"
        print(f"insertion_delay: {args.clock} {corner} {latest:.1f} ps ({text}), limit {INSERTION_MAX_PS:g} ps")
        if latest > INSERTION_MAX_PS:
            faults.append(f"{args.clock} insertion delay {latest:.1f} ps at the {corner} corner is over "
                          f"{INSERTION_MAX_PS:g} ps")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)

    parser_utilization = checks.add_parser("utilization", help="start and placed utilization")
    parser_utilization.add_argument("--start-def", required=True, help="DEF of the floorplan")
    parser_utilization.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser_utilization.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser_utilization.set_defaults(run=check_utilization)

    parser_slvt = checks.add_parser("slvt", help="share of SLVT among the standard cells")
    parser_slvt.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser_slvt.set_defaults(run=check_slvt)

    parser_insertion = checks.add_parser("insertion", help="clock insertion delay at each corner")
    parser_insertion.add_argument("--log", required=True, help="log of the route stage")
    parser_insertion.add_argument("--clock", default="clk")
    parser_insertion.set_defaults(run=check_insertion)

    args = parser.parse_args()
    try:
        faults = args.run(args)
    except CheckError as error:
        faults = [str(error)]
    for fault in faults:
        print(f"own_checks {args.check}: {fault}")
    print(f"own_checks {args.check}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
