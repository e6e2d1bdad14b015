#!/usr/bin/env python3
"""Inputs of the scan shift simulation: cell models, chain tables and the list of files."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
RAM_MODELS = [ROOT / "rtl" / "models" / "fakeram_256x64.v", ROOT / "rtl" / "models" / "fakeram7_64x28.v"]
CHAIN_COUNT = 16
CLOCKS = ["clk", "hclk"]
VARIANTS = ["L", "SL"]
KIT_VARIANT = "R"


class ChainError(Exception):
    pass


def read_chains(path):
    """Chains by port index, each a dict with clock, length, out_parity and flops [(name, parity)]."""
    chains = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "chain" and len(words) == 5:
            port, clock, length, parity = int(words[1]), words[2], int(words[3]), int(words[4])
            if port in chains or not 0 <= port < CHAIN_COUNT:
                raise ChainError(f"{where}: chain {port} repeated or out of range")
            if parity not in (0, 1):
                raise ChainError(f"{where}: scan_out parity must be 0 or 1")
            if clock not in CLOCKS:
                raise ChainError(f"{where}: clock {clock} is neither of {CLOCKS}")
            chain = {"clock": clock, "length": length, "out_parity": parity, "flops": []}
            chains[port] = chain
        elif words[0] == "flop" and len(words) == 4 and chain is not None:
            position, parity, name = int(words[1]), int(words[2]), words[3]
            if position != len(chain["flops"]) or parity not in (0, 1):
                raise ChainError(f"{where}: flop position or parity out of order")
            chain["flops"].append((name, parity))
        else:
            raise ChainError(f"{where}: cannot read '{line}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ChainError(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")
    for port, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise ChainError(f"{path}: chain {port} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def verilog_name(name):
    """Escaped Verilog identifier of a layout instance name (its bracket escapes dropped)."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def netlist_instances(path):
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def write_cell_models(kit_dir, out):
    """The kit models its cells in one threshold flavour only, so each module is copied for ours."""
    # Every file repeats the shared primitives, so each definition is kept once by name.
    definitions = {}
    for path in sorted(Path(kit_dir).glob(f"asap7sc7p5t_*_{KIT_VARIANT}VT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^(primitive|module) (\w+).*?^end\1", text, re.M | re.S):
            definitions.setdefault((match.group(1), match.group(2)), match.group(0))
    modules = [text for (kind, _), text in definitions.items() if kind == "module"]
    if not modules:
        raise ChainError(f"no cell models found in {kit_dir}")
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += [text for (kind, _), text in definitions.items() if kind == "primitive"]
    suffix = f"_ASAP7_75t_{KIT_VARIANT}"
    for variant in VARIANTS:
        lines += [module.replace(suffix, f"_ASAP7_75t_{variant}") for module in modules]
    lines.append("`endcelldefine")
    out.write_text("\n\n".join(lines) + "\n")


def write_tables(chains, out):
    longest = max(chain["length"] for chain in chains.values())
    lengths = ", ".join(str(chains[port]["length"]) for port in range(CHAIN_COUNT))
    parities = ", ".join(str(chains[port]["out_parity"]) for port in range(CHAIN_COUNT))
    domains = ", ".join(str(CLOCKS.index(chains[port]["clock"])) for port in range(CHAIN_COUNT))
    lines = [
        f"localparam int LONGEST = {longest};",
        f"localparam int LENGTH [{CHAIN_COUNT}] = '{{{lengths}}};",
        f"localparam bit OUT_PARITY [{CHAIN_COUNT}] = '{{{parities}}};",
        f"localparam bit ON_HCLK [{CHAIN_COUNT}] = '{{{domains}}};",
        "",
        "task automatic check_flops(input int edges);",
    ]
    for port in range(CHAIN_COUNT):
        for position, (name, parity) in enumerate(chains[port]["flops"]):
            lines.append(f"  check_flop({port}, {position}, 1'b{parity}, edges, dut.{verilog_name(name)}.QN);")
    lines.append("endtask")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain description from the stitch stage")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--ram-model", action="append", help="behavioural model of a RAM, in place of the narrow ring RAM's and the prefix RAM's")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ram_models = [Path(name).resolve() for name in args.ram_model] if args.ram_model else RAM_MODELS
    try:
        chains = read_chains(args.chains)
        instances = netlist_instances(args.netlist)
        missing = [name for chain in chains.values() for name, _ in chain["flops"]
                   if name.replace("\\", "") not in instances]
        if missing:
            raise ChainError(f"{len(missing)} chain flops are not in {args.netlist}, first {missing[0]}")
        write_cell_models(args.cell_models, out / "cells.v")
    except ChainError as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1

    write_tables(chains, out / "scan_chains.svh")
    files = [out / "cells.v", *ram_models, Path(args.netlist).resolve(), TESTBENCH]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "".join(f"{path}\n" for path in files))
    counts = [chains[port]["length"] for port in range(CHAIN_COUNT)]
    print(f"scan_shift: {sum(counts)} flops in {CHAIN_COUNT} chains, lengths {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
