#!/usr/bin/env python3
"""Layers whose drawn geometry differs between two GDS files of one block."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# Names from the ASAP7 KLayout layer properties of the installed kit. The .PIN and .LABEL
# suffixes and DIEAREA follow the LEF/DEF layer map of the kit's KLayout technology.
LAYER_NAMES = {
    (1, 0): "WELL",
    (1, 251): "WELL.PIN",
    (2, 0): "FIN",
    (3, 251): "P_SUB.PIN",
    (7, 0): "GATE",
    (10, 0): "GCUT",
    (11, 0): "ACTIVE",
    (12, 0): "NSELECT",
    (13, 0): "PSELECT",
    (16, 0): "LIG",
    (17, 0): "LISD",
    (18, 0): "V0",
    (19, 0): "M1",
    (19, 251): "M1.PIN",
    (20, 0): "M2",
    (20, 251): "M2.PIN",
    (21, 0): "V1",
    (25, 0): "V2",
    (30, 0): "M3",
    (35, 0): "V3",
    (40, 0): "M4",
    (40, 2): "M4.LABEL",
    (40, 251): "M4.PIN",
    (45, 0): "V4",
    (50, 0): "M5",
    (50, 2): "M5.LABEL",
    (50, 251): "M5.PIN",
    (55, 0): "V5",
    (60, 0): "M6",
    (65, 0): "V6",
    (70, 0): "M7",
    (75, 0): "V7",
    (80, 0): "M8",
    (85, 0): "V8",
    (88, 0): "SDT",
    (90, 0): "M9",
    (90, 2): "M9.LABEL",
    (90, 251): "M9.PIN",
    (97, 0): "SLVT",
    (98, 0): "LVT",
    (100, 0): "BOUNDARY",
    (235, 0): "DIEAREA",
}


class CompareError(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    return layout


def find_top(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CompareError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, name one with --top")
    return tops[0]


def placements(top):
    """How often each cell appears in the flattened top cell: {cell index: count}."""
    layout = top.layout()
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return {index: count for index, count in counts.items() if count}


def layer_pairs(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def shape_count(top, counts, layer_index):
    if layer_index is None:
        return 0
    layout = top.layout()
    return sum(count * layout.cell(index).shapes(layer_index).size() for index, count in counts.items())


def region(top, layer_index, store):
    if layer_index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layer_index), store)


def count_labels(labels, top, counts, layer_index, step):
    if layer_index is None:
        return
    layout = top.layout()
    if not any(next(iter(layout.cell(index).shapes(layer_index).each(db.Shapes.STexts)), None) for index in counts):
        return
    shapes = top.begin_shapes_rec(layer_index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        shape = shapes.shape()
        position = (shapes.trans() * shape.text_trans).disp
        labels[(shape.text_string, position.x, position.y)] += step
        shapes.next()


def compare(before, after, top_before, top_after):
    # Deep-mode XOR of the flattened top cell on every layer/datatype, so a change inside a cell counts too
    store = db.DeepShapeStore()
    counts_before = placements(top_before)
    counts_after = placements(top_after)
    pairs_before = layer_pairs(before)
    pairs_after = layer_pairs(after)

    rows = []
    for pair in sorted(set(pairs_before) | set(pairs_after)):
        index_before = pairs_before.get(pair)
        index_after = pairs_after.get(pair)
        difference = region(top_before, index_before, store) ^ region(top_after, index_after, store)

        # Labels as (string, x, y), counted up for before and down for after
        labels = Counter()
        count_labels(labels, top_before, counts_before, index_before, 1)
        count_labels(labels, top_after, counts_after, index_after, -1)
        label_changes = sum(abs(value) for value in labels.values())

        xor_shapes = difference.count()
        rows.append({
            "name": LAYER_NAMES.get(pair),
            "layer": pair[0],
            "datatype": pair[1],
            "shapes_before": shape_count(top_before, counts_before, index_before),
            "shapes_after": shape_count(top_after, counts_after, index_after),
            "xor_shapes": xor_shapes,
            "xor_area_um2": difference.area() * before.dbu * before.dbu,
            "label_changes": label_changes,
            "changed": xor_shapes > 0 or label_changes > 0,
        })
    return rows


def is_allowed(name, allow):
    return name in allow or name.split(".")[0] in allow


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the earlier revision")
    parser.add_argument("--after", required=True, help="GDS of the later revision")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--allow", default="",
                        help="comma-separated layers that may change; M4 also covers M4.PIN and M4.LABEL")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    try:
        allow = {name.strip() for name in args.allow.split(",") if name.strip()}
        known = set(LAYER_NAMES.values()) | {name.split(".")[0] for name in LAYER_NAMES.values()}
        unknown = sorted(allow - known)
        if unknown:
            raise CompareError("unknown layers in --allow: " + ", ".join(unknown))
        before = read_layout(args.before)
        after = read_layout(args.after)
        if before.dbu != after.dbu:
            raise CompareError(f"database units differ: {before.dbu} and {after.dbu} um")
        top_before = find_top(before, args.before, args.top)
        top_after = find_top(after, args.after, args.top)
        rows = compare(before, after, top_before, top_after)

        lines = [f"before {args.before} top {top_before.name}", f"after  {args.after} top {top_after.name}", ""]
        lines.append(f"{'layer':<10} {'gds':>7} {'before':>10} {'after':>10} {'xor':>8} {'xor_um2':>12} {'labels':>7}  changed")
        for row in rows:
            gds = f"{row['layer']}/{row['datatype']}"
            lines.append(f"{row['name'] or 'unnamed':<10} {gds:>7} {row['shapes_before']:>10} {row['shapes_after']:>10} "
                         f"{row['xor_shapes']:>8} {row['xor_area_um2']:>12.4f} {row['label_changes']:>7}  "
                         + ("yes" if row["changed"] else "no"))

        changed = [row["name"] or f"{row['layer']}/{row['datatype']}" for row in rows if row["changed"]]
        unnamed = [f"{row['layer']}/{row['datatype']}" for row in rows if row["name"] is None]
        failed = [row["name"] for row in rows if row["changed"] and row["name"] and not is_allowed(row["name"], allow)]
        failed += [f"{pair} unnamed" for pair in unnamed]
        lines.append("")
        lines.append("changed layers: " + (", ".join(changed) or "none"))
        if unnamed:
            lines.append("unnamed layers: " + ", ".join(unnamed))
        lines.append("GDS LAYERS FAIL: " + ", ".join(failed) if failed else "GDS LAYERS PASS")
        report = "\n".join(lines) + "\n"

        if args.out:
            Path(args.out).write_text(report)
        if args.json:
            Path(args.json).write_text(json.dumps({
                "before": args.before,
                "after": args.after,
                "top": [top_before.name, top_after.name],
                "allow": sorted(allow),
                "layers": rows,
                "changed": changed,
                "unnamed": unnamed,
                "failed": failed,
                "pass": not failed,
            }, indent=1) + "\n")
        print(report, end="")

    # A failed comparison must never read as a pass, so every error stops the run here
    except Exception as error:
        print(f"gds_layers: error: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
