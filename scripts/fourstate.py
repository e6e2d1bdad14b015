#!/usr/bin/env python3
"""Inputs of the four-state reset simulation: cell models and the list of files."""

import argparse
import sys
from pathlib import Path

from scan_shift import RAM_MODELS, ChainError, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "fourstate" / "fourstate_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--ram-model", action="append", help="behavioural model of a RAM, in place of the narrow ring RAM's and the prefix RAM's")
    parser.add_argument("--bench", action="append",
                        help="testbench files in place of the four-state testbench (the power runs)")
    parser.add_argument("design", nargs="+", help="RTL files, or the netlist")
    args = parser.parse_args()
    ram_models = [Path(name) for name in args.ram_model] if args.ram_model else RAM_MODELS

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    benches = [Path(name) for name in args.bench] if args.bench else [TESTBENCH]
    missing = [str(name) for name in [*args.design, *ram_models, *benches] if not Path(name).is_file()]
    if missing:
        print(f"fourstate: cannot read {missing[0]}", file=sys.stderr)
        return 1
    try:
        write_cell_models(args.cell_models, out / "cells.v")
    except ChainError as error:
        print(f"fourstate: {error}", file=sys.stderr)
        return 1

    files = [out / "cells.v", *ram_models, *(Path(name).resolve() for name in args.design), *benches]
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"fourstate: {len(args.design)} design files, list in {out / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
