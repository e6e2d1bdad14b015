#!/usr/bin/env python3
"""Cells, area and power of a flat gate netlist, by unit of the design."""

import argparse
import csv
import re
import sys
import time
from collections import defaultdict

LEF_FOLDER = "/opt/orfs/flow/platforms/asap7/lef/"
DEFAULT_LEFS = [LEF_FOLDER + name for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x28.lef",
)]

# Units in the order of the data flow
UNITS = [
    "u_ingest", "u_desc_table", "lanes", "u_level_track", "u_scope_stack", "u_recend_fifo",
    "u_packer", "u_ring", "u_prefix_slots", "u_splice", "u_egress", "u_ahb_regs", "u_ctrl_clk",
    "resets",
]
CLOCK_TREE = "clock tree"
SPARES = "spares"
SCAN = "scan"
OTHER = "other"
EXTRA_UNITS = [CLOCK_TREE, SPARES, SCAN, OTHER]

FIRST_LEVEL = {name: name for name in UNITS if name.startswith("u_")}
FIRST_LEVEL.update({"u_clk_reset": "resets", "u_hclk_reset": "resets"})
HIERARCHY = re.compile(r"[./]")
LANE = re.compile(r"^g_lane\[\d+\]$")
SPARE = re.compile(r"^spare_")

OUTPUT_PORTS = [
    ("s_axis_", "u_ingest"),
    ("m_axis_", "u_egress"),
    ("ahb_", "u_ahb_regs"),
    ("scan_out", SCAN),
]

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}
NET_TYPES = {"wire", "reg", "logic", "signed"}


class NetlistError(Exception):
    pass


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = {"name": words[1], "class": None, "area": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                    if macro["area"] is None:
                        raise NetlistError("%s:%d: macro %s has no SIZE" % (path, number, macro["name"]))
                    macro = None
                elif keyword == "PIN" and pin is None:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif pin is not None:
                    if keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                        pin = None
                    elif keyword == "DIRECTION":
                        pin["direction"] = words[1]
                    elif keyword == "USE":
                        pin["use"] = words[1]
                elif keyword == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif keyword == "SIZE":
                    macro["area"] = float(words[1]) * float(words[3])
    return masters


def pin_table(master):
    """Direction and clock flag by pin name, with bus bits folded onto the bus name."""
    table = {}
    for name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        clock = pin["use"] == "CLOCK" or base.lower() == "clk"
        table[base] = (pin["direction"] or "INPUT", clock)
    return table


# Verilog

def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError("line %d: unexpected character %r" % (line, match.group()))
        if kind == "escaped" or kind == "name":
            found.append(("id", match.group(kind)))
        else:
            found.append((kind, match.group(kind)))
    return found


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, kind=None, text=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("netlist ends early")
        if (kind and item[0] != kind) or (text and item[1] != text):
            raise NetlistError("expected %s, found %r near token %d" % (text or kind, item[1], self.position))
        self.position += 1
        return item[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take(text="[")
        high = int(self.take("number"))
        self.take(text=":")
        low = int(self.take("number"))
        self.take(text="]")
        return high, low

    def skip_balanced(self):
        depth = 0
        while True:
            text = self.take()
            if text == "(":
                depth += 1
            elif text == ")":
                depth -= 1
                if depth == 0:
                    return


def bits(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


class Module:
    def __init__(self, name):
        self.name = name
        self.buses = {}
        self.outputs = []
        self.inputs = []
        self.instances = []
        self.aliases = []

    def expand(self, parser):
        """Net bits of one connection expression, constants as None."""
        kind, text = parser.peek()
        if text == "{":
            parser.take(text="{")
            found = []
            while True:
                found.extend(self.expand(parser))
                if parser.peek()[1] == ",":
                    parser.take(text=",")
                    continue
                parser.take(text="}")
                return found
        if kind in ("constant", "number"):
            parser.take()
            width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
            return [None] * width
        name = parser.take("id")
        if parser.peek()[1] == "[":
            parser.take(text="[")
            high = int(parser.take("number"))
            if parser.peek()[1] == ":":
                parser.take(text=":")
                low = int(parser.take("number"))
                parser.take(text="]")
                return ["%s[%d]" % (name, bit) for bit in bits(high, low)]
            parser.take(text="]")
            return ["%s[%d]" % (name, high)]
        if name in self.buses:
            return ["%s[%d]" % (name, bit) for bit in bits(*self.buses[name])]
        return [name]


def read_verilog(path, top=None):
    with open(path) as handle:
        parser = Parser(tokens(handle.read()))
    modules = {}
    module = None
    while parser.peek()[0] != "end":
        word = parser.take()
        if module is None:
            if word != "module":
                raise NetlistError("%s: expected module, found %r" % (path, word))
            module = Module(parser.take("id"))
            while parser.peek()[1] != ";":
                if parser.take() in DECLARATIONS:
                    raise NetlistError("%s: module %s declares its ports in the header, which is not read" % (path, module.name))
            parser.take(text=";")
            continue
        if word == "endmodule":
            modules[module.name] = module
            module = None
        elif word in DECLARATIONS:
            while parser.peek()[1] in NET_TYPES:
                parser.take()
            span = parser.range()
            while True:
                name = parser.take("id")
                if span:
                    module.buses[name] = span
                netbits = ["%s[%d]" % (name, bit) for bit in bits(*span)] if span else [name]
                if word == "output":
                    module.outputs.extend(netbits)
                elif word == "input":
                    module.inputs.extend(netbits)
                if parser.take() == ";":
                    break
        elif word == "assign":
            left = module.expand(parser)
            parser.take(text="=")
            right = module.expand(parser)
            parser.take(text=";")
            if len(left) != len(right):
                raise NetlistError("%s: assign of %d bits from %d bits" % (path, len(left), len(right)))
            module.aliases.extend(zip(left, right))
        else:
            master = word
            if parser.peek()[1] == "#":
                parser.take(text="#")
                parser.skip_balanced()
            name = parser.take("id")
            if parser.peek()[1] == "[":
                raise NetlistError("%s: instance array %s is not read" % (path, name))
            parser.take(text="(")
            pins = []
            while parser.peek()[1] != ")":
                if parser.peek()[1] != ".":
                    raise NetlistError("%s: instance %s connects by position" % (path, name))
                parser.take(text=".")
                pin = parser.take("id")
                parser.take(text="(")
                netbits = module.expand(parser) if parser.peek()[1] != ")" else []
                parser.take(text=")")
                pins.append((pin, netbits))
                if parser.peek()[1] == ",":
                    parser.take(text=",")
            parser.take(text=")")
            parser.take(text=";")
            module.instances.append((master, name, pins))
    if module is not None:
        raise NetlistError("%s: module %s has no endmodule" % (path, module.name))
    if top:
        if top not in modules:
            raise NetlistError("%s: no module %s" % (path, top))
        return modules[top]
    if len(modules) != 1:
        raise NetlistError("%s: %d modules; name the top with --top" % (path, len(modules)))
    return next(iter(modules.values()))


# Units by name

def named_unit(instance):
    """Unit of a hierarchical instance name, None for a name that the tools made up."""
    parts = HIERARCHY.split(instance, 1)
    if len(parts) == 1:
        return None
    first = parts[0]
    if first in FIRST_LEVEL:
        return FIRST_LEVEL[first]
    if LANE.match(first):
        return "lanes"
    raise NetlistError("instance %s is in no known unit (%s)" % (instance, first))


def port_unit(port):
    for prefix, unit in OUTPUT_PORTS:
        if port.startswith(prefix):
            return unit
    raise NetlistError("output port %s belongs to no known unit" % port)


# Attribution

class Design:
    def __init__(self, module, masters, clock_tree=True):
        self.units = UNITS + EXTRA_UNITS
        self.bit = {unit: 1 << index for index, unit in enumerate(self.units)}
        self.clock_tree = clock_tree
        self.cycles = 0

        # Nets, with assign aliases merged
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)

        # Cells and their pins
        self.names = []
        self.masters = []
        self.kinds = []
        self.outputs = []
        self.loads = defaultdict(list)
        tables = {}
        for master, name, pins in module.instances:
            if master not in masters:
                raise NetlistError("instance %s: master %s is in none of the LEFs" % (name, master))
            if master not in tables:
                tables[master] = pin_table(masters[master])
            table = tables[master]
            index = len(self.names)
            outputs = []
            for pin, netbits in pins:
                if pin not in table:
                    raise NetlistError("instance %s: master %s has no pin %s" % (name, master, pin))
                direction, clock = table[pin]
                for net in netbits:
                    if net is None:
                        continue
                    if direction == "OUTPUT":
                        outputs.append(root(net))
                    else:
                        self.loads[root(net)].append((index, clock))
            if masters[master]["class"] == "BLOCK":
                kind = "macro"
            elif any(clock and direction != "OUTPUT" for direction, clock in table.values()):
                kind = "register"
            else:
                kind = "logic"
            self.names.append(name)
            self.masters.append(master)
            self.kinds.append(kind)
            self.outputs.append(outputs)
        self.ports = defaultdict(list)
        for port in module.outputs:
            self.ports[root(port)].append(port_unit(port))

        # Units of registers and macros
        self.sink_unit = {}
        for index, name in enumerate(self.names):
            if self.kinds[index] == "logic":
                continue
            unit = named_unit(name)
            if unit is None:
                if SPARE.match(name):
                    unit = SPARES
                else:
                    raise NetlistError("register %s (%s) has no hierarchical name" % (name, self.masters[index]))
            self.sink_unit[index] = unit

    def direct(self, index):
        """Units that one cell's outputs reach at once, and the logic cells that they drive."""
        mask = 0
        following = []
        for net in self.outputs[index]:
            for unit in self.ports.get(net, ()):
                mask |= self.bit[unit]
            for load, clock in self.loads.get(net, ()):
                if self.kinds[load] == "logic":
                    following.append(load)
                elif clock and self.clock_tree:
                    mask |= self.bit[CLOCK_TREE]
                else:
                    mask |= self.bit[self.sink_unit[load]]
        return mask, following

    def reach(self):
        """Units reached by every logic cell through logic alone, found once per cell."""
        reached = {}
        state = {}
        for start in range(len(self.names)):
            if self.kinds[start] != "logic" or start in reached:
                continue
            stack = [start]
            while stack:
                index = stack[-1]
                if index in reached:
                    stack.pop()
                    continue
                if index not in state:
                    mask, following = self.direct(index)
                    state[index] = (mask, following)
                    stack.extend(cell for cell in following if cell not in reached and cell not in state)
                    continue
                mask, following = state[index]
                for cell in following:
                    if cell in reached:
                        mask |= reached[cell]
                    else:
                        # A combinational loop: the cell still open on the stack adds nothing here.
                        self.cycles += 1
                reached[index] = mask
                del state[index]
                stack.pop()
        return reached

    def shares(self):
        """Unit shares of every cell, as a list of (unit, fraction)."""
        reached = self.reach()
        result = []
        for index, name in enumerate(self.names):
            if self.kinds[index] != "logic":
                unit = self.sink_unit[index]
                if self.clock_tree and self.kinds[index] == "register":
                    mask, following = self.direct(index)
                    for cell in following:
                        mask |= reached[cell]
                    if mask == self.bit[CLOCK_TREE]:
                        unit = CLOCK_TREE
                result.append([(unit, 1.0)])
                continue
            unit = named_unit(name)
            if unit is not None:
                result.append([(unit, 1.0)])
                continue
            units = [unit for unit in self.units if reached[index] & self.bit[unit]]
            if not units:
                result.append([(OTHER, 1.0)])
            else:
                result.append([(unit, 1.0 / len(units)) for unit in units])
        return result


# Power report

def read_power(path, names, masters, added):
    power = {}
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise NetlistError("%s: no instance and total_w columns" % path)
        instance_column = header.index("instance")
        total_column = header.index("total_w")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            power[fields[instance_column]] = float(fields[total_column])
    known = set(names)
    missing = [name for name in names if name not in power]
    if missing:
        raise NetlistError("%s lacks %d instances of the netlist, such as %s" % (path, len(missing), missing[0]))
    outside = [(name, value) for name, value in power.items() if name not in known]
    stray = [name for name, value in outside if value != 0.0]
    if stray:
        raise NetlistError("%s has %d instances with power that the netlist lacks, such as %s" % (path, len(stray), stray[0]))
    values = [power[name] + added.get(master, 0.0) for name, master in zip(names, masters)]
    return values, len(outside)


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist in Verilog")
    parser.add_argument("--lef", action="append", help="cell and macro LEFs (default: the kit's L and SL cells and the two RAMs)")
    parser.add_argument("--top", help="module to read when the file holds several")
    parser.add_argument("--power", help="power per instance (instance, cell, ..., total_w) on this netlist")
    parser.add_argument("--add-power", action="append", default=[], metavar="MASTER=MW",
                        help="power added to every instance of a master, such as a RAM's figure for the IR analysis")
    parser.add_argument("--clock-cells", choices=("tree", "sinks"), default="tree",
                        help="clock buffers and gates in a unit of their own, or shared by the units that they clock")
    parser.add_argument("--csv", help="write the table here as well")
    args = parser.parse_args()
    if args.add_power and not args.power:
        parser.error("--add-power needs --power")
    started = time.time()

    try:
        masters = read_lef(args.lef or DEFAULT_LEFS)
        module = read_verilog(args.netlist, args.top)
        design = Design(module, masters, clock_tree=args.clock_cells == "tree")
        shares = design.shares()
        power = None
        if args.power:
            added = {}
            for item in args.add_power:
                master, _, value = item.partition("=")
                added[master] = float(value) / 1000.0
            unknown = set(added) - set(design.masters)
            if unknown:
                raise NetlistError("--add-power names %s, which the netlist does not use" % ", ".join(sorted(unknown)))
            power, outside = read_power(args.power, design.names, design.masters, added)
    except (NetlistError, OSError, ValueError) as error:
        print("unit_cells: %s" % error, file=sys.stderr)
        return 1

    # Sums by unit
    cells = defaultdict(float)
    area = defaultdict(float)
    watts = defaultdict(float)
    macros = defaultdict(int)
    macro_area = 0.0
    shared = 0
    for index, parts in enumerate(shares):
        master = masters[design.masters[index]]
        if design.kinds[index] == "macro":
            macros[design.masters[index]] += 1
            macro_area += master["area"]
        if len(parts) > 1:
            shared += 1
        for unit, fraction in parts:
            cells[unit] += fraction
            area[unit] += fraction * master["area"]
            if power is not None:
                watts[unit] += fraction * power[index]

    total_cells = len(design.names)
    total_area = sum(masters[name]["area"] for name in design.masters)
    total_power = sum(power) if power is not None else 0.0
    rows = []
    for unit in design.units:
        if cells[unit] == 0 and watts[unit] == 0:
            continue
        row = {"unit": unit, "cells": cells[unit], "area_um2": area[unit]}
        if power is not None:
            row["power_mw"] = watts[unit] * 1000.0
            row["share"] = watts[unit] / total_power if total_power else 0.0
        rows.append(row)

    # Table
    heading = "%-16s %10s %11s" % ("Unit", "Cells", "Area um2")
    if power is not None:
        heading += " %10s %7s" % ("Power mW", "Share")
    print(heading)
    for row in rows + [{"unit": "total", "cells": total_cells, "area_um2": total_area,
                        "power_mw": total_power * 1000.0, "share": 1.0}]:
        line = "%-16s %10.1f %11.3f" % (row["unit"], row["cells"], row["area_um2"])
        if power is not None:
            line += " %10.3f %6.1f%%" % (row["power_mw"], 100.0 * row["share"])
        print(line)
    registers = sum(1 for kind in design.kinds if kind == "register")
    print()
    print("netlist %s: %d cells, %d registers and clock gates, %s" % (
        args.netlist, total_cells, registers,
        ", ".join("%d %s" % (count, name) for name, count in sorted(macros.items())) or "no macros"))
    print("standard cells %d, %.3f um2; macros %.3f um2 by their LEF" % (
        total_cells - sum(macros.values()), total_area - macro_area, macro_area))
    print("%d logic cells shared between units, %.0f reaching no unit" % (shared, cells[OTHER]))
    if design.cycles:
        print("%d combinational loop edges left out of the reach" % design.cycles)
    if power is not None:
        print("power %.3f mW, with %s; %d report rows without power are not in the netlist" % (
            total_power * 1000.0, ", ".join(args.add_power) or "nothing added", outside))
    print("run time %.1f s" % (time.time() - started))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            fields = ["unit", "cells", "area_um2"] + (["power_mw", "share"] if power is not None else [])
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            for row in rows:
                writer.writerow({key: ("%.6f" % value if isinstance(value, float) else value)
                                 for key, value in row.items()})
    return 0


if __name__ == "__main__":
    sys.exit(main())
