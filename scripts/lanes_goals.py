#!/usr/bin/env python3
"""Growth of the eight-lane derivative over revision B from the synthesis pair, and its goals."""

import argparse
import csv
import math
import re
import sys


def read_table(path):
    with open(path, newline="") as handle:
        return {row["unit"]: {key: float(value) for key, value in row.items() if key != "unit"}
                for row in csv.DictReader(handle)}


def synthesis_totals(folder, macros):
    """Cell count, area, and area of the named macros (the RAMs) from a synthesis folder."""
    results = open(f"{folder}/results.txt").read()
    cells = re.search(r"^cells (\d+)$", results, re.M)
    area = re.search(r"^area ([\d.]+)$", open(f"{folder}/area.txt").read(), re.M)
    if not cells or not area:
        raise ValueError(f"{folder}: no cell count in results.txt or no area in area.txt")
    usage = open(f"{folder}/cell_usage.txt").read()
    macro_area = 0.0
    for name in macros:
        row = re.search(r"^\s*(\d+)\s+([\d.]+)\s+" + re.escape(name) + r"\s*$", usage, re.M)
        if not row:
            raise ValueError(f"{folder}: macro {name} not in cell_usage.txt")
        macro_area += float(row.group(2))
    return int(cells.group(1)), float(area.group(1)), macro_area


def floor_to(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--six", required=True, help="synthesis folder of revision B at six lanes")
    parser.add_argument("--eight", required=True, help="synthesis folder of the derivative at eight lanes")
    parser.add_argument("--six-units", required=True, help="unit table of the six-lane netlist (unit_cells.py --csv)")
    parser.add_argument("--eight-units", required=True, help="unit table of the eight-lane netlist")
    parser.add_argument("--power-units", required=True, help="unit table of revision B's routed netlist with power")
    parser.add_argument("--power", type=float, required=True, help="revision B's workload power in mW")
    parser.add_argument("--area-goal", type=float, required=True, help="revision B's cell area goal in um2")
    parser.add_argument("--instance-goal", type=float, required=True, help="revision B's placed instance goal")
    parser.add_argument("--margin", type=float, default=0.02, help="added to the power goal")
    parser.add_argument("--macro", action="append",
                        help="a RAM master, whose area does not grow and which the cell area figure leaves out "
                             "(default: fakeram_256x64 and fakeram7_64x28)")
    args = parser.parse_args()

    try:
        macros = args.macro or ["fakeram_256x64", "fakeram7_64x28"]
        six_cells, six_area, six_macros = synthesis_totals(args.six, macros)
        eight_cells, eight_area, eight_macros = synthesis_totals(args.eight, macros)
        six, eight, power = read_table(args.six_units), read_table(args.eight_units), read_table(args.power_units)
    except (OSError, ValueError, KeyError) as error:
        print(f"lanes_goals: {error}", file=sys.stderr)
        return 1
    reported = sum(row["power_mw"] for row in power.values())
    if abs(reported - args.power) > 0.01:
        print(f"lanes_goals: the unit table's power sums to {reported:.3f} mW, not {args.power:.3f}", file=sys.stderr)
        return 1

    # A unit adds power in proportion to its cell growth; a unit that does not grow adds nothing.
    print(f"{'Unit':16s} {'Cells 6':>9s} {'Cells 8':>9s} {'Growth':>7s} {'Area 6':>9s} {'Area 8':>9s} "
          f"{'Rev B mW':>9s} {'Added mW':>9s}")
    added = 0.0
    for unit in list(dict.fromkeys(list(six) + list(eight) + list(power))):
        cells6 = six.get(unit, {}).get("cells", 0.0)
        cells8 = eight.get(unit, {}).get("cells", 0.0)
        growth = cells8 / cells6 if cells6 else 1.0
        unit_power = power.get(unit, {}).get("power_mw", 0.0)
        unit_added = unit_power * max(growth - 1.0, 0.0)
        added += unit_added
        print(f"{unit:16s} {cells6:9.1f} {cells8:9.1f} {growth:7.3f} {six.get(unit, {}).get('area_um2', 0.0):9.1f} "
              f"{eight.get(unit, {}).get('area_um2', 0.0):9.1f} {unit_power:9.3f} {unit_added:9.3f}")

    cell_growth = eight_cells / six_cells
    area_growth = eight_area / six_area
    # The cell area figure counts standard cells alone, and the RAMs do not grow with the lane count,
    # so the cell area goal scales by the growth of the synthesized area without the RAMs.
    six_std, eight_std = six_area - six_macros, eight_area - eight_macros
    if six_std <= 0.0 or eight_std <= 0.0:
        print(f"lanes_goals: no standard-cell area left without the RAMs", file=sys.stderr)
        return 1
    std_growth = eight_std / six_std
    power_goal = (args.power + added) * (1.0 + args.margin)
    print()
    print(f"synthesis: {six_cells} cells, {six_area:.3f} um2 at six lanes; {eight_cells} cells, {eight_area:.3f} um2 at eight")
    print(f"standard cells: {six_std:.1f} um2 at six lanes, {eight_std:.1f} um2 at eight; RAMs {six_macros:.3f} "
          f"and {eight_macros:.3f} um2")
    print(f"growth: cells {cell_growth:.5f}, area {area_growth:.5f}, standard-cell area {std_growth:.5f}")
    print(f"power goal: ({args.power:.3f} + {added:.3f}) x {1.0 + args.margin:.2f} = {power_goal:.3f} mW, "
          f"goal {floor_to(power_goal, 0.1):.1f} mW")
    print(f"cell area goal: {args.area_goal:.0f} x {std_growth:.5f} = {args.area_goal * std_growth:.2f} um2, "
          f"goal {math.floor(args.area_goal * std_growth + 1e-9):.0f} um2")
    print(f"placed instance goal: {args.instance_goal:.0f} x {cell_growth:.5f} = {args.instance_goal * cell_growth:.0f}, "
          f"goal {floor_to(args.instance_goal * cell_growth, 100):.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
