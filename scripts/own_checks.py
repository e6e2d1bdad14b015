#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: utilization, SLVT share, clk insertion delay,
placed instances and hold buffers by the pins that they serve."""

import argparse
import re
import sys

START_UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 1.0
SLVT_SHARE_MAX = 25.0
INSERTION_MAX_PS = 350.0
PLACED_INSTANCES_MAX = 70000
SCAN_HOLD_BUFFERS_MAX = 500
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


def check_instances(args):
    """Placed standard cells, taps and fillers left out, as the sign-off command counts them."""
    _, _, components = def_contents(args.def_file)
    cells = [master for master in components if STANDARD_CELL.search(master) and has_logic(master)]
    print(f"placed_instances: {len(cells)} standard cells, limit {args.max}")
    if len(cells) > args.max:
        return [f"{len(cells)} placed instances are over {args.max}"]
    return []


# Netlist


def lef_directions(paths):
    """{master: {pin: direction}} from the LEF PIN blocks."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")


def read_netlist(path, directions):
    """Instances {name: (master, {pin: net})}, output ports, and each net's driver and loads."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    inputs = set()
    outputs = set()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        first = statement.split()[0]
        if first == "module":
            modules += 1
            continue
        if first in ("input", "output", "inout", "wire"):
            match = re.match(r"^\w+\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)$", statement, re.S)
            if not match:
                raise CheckError(f"{path}: unparsed declaration '{statement[:60]}'")
            name = net_name(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                names = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            else:
                names = [name]
            if first == "input":
                inputs.update(names)
            elif first == "output":
                outputs.update(names)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement '{statement[:60]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                # A bus pin joined to a concatenation, most significant bit first
                bits = [bit for bit in net[1:-1].split(",") if bit.strip()]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif net.strip():
                pins[pin] = net_name(net)
        if len(re.findall(r"(?:^|[\s,(])\.\w+\s*\(", body)) != len(CONNECTION.findall(body)):
            raise CheckError(f"{path}: unparsed connection in {name}")
        instances[net_name(name)] = (master, pins)
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules, where one flat module is expected")

    drivers = {net: ("port", net) for net in inputs}
    loads = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise CheckError(f"{path}: master {master} of {name} is in no LEF")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise CheckError(f"{path}: pin {pin} of {master} is in no LEF")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port in outputs:
        loads.setdefault(port, []).append(("port", port))
    return instances, drivers, loads


def check_hold_buffers(args):
    """Hold buffers of a netlist by what they serve, followed forward through buffers and inverters."""
    directions = lef_directions(args.lef)
    instances, drivers, loads = read_netlist(args.netlist, directions)

    def passes(name):
        return name != "port" and PASS_THROUGH.match(instances[name][0])

    def output_nets(name):
        master, pins = instances[name]
        return [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]

    def input_net(name):
        master, pins = instances[name]
        nets = [net for pin, net in pins.items() if directions[master][pin] != "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    def endpoints(name):
        found = set()
        pending = list(output_nets(name))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if passes(load):
                    pending.extend(output_nets(load))
                elif load == "port":
                    found.add("output port")
                elif pin == "SI" and instances[load][0].startswith("SDF"):
                    found.add("scan input")
                else:
                    found.add("data input")
        return found

    def kind(found):
        if not found:
            return "no load"
        if len(found) == 1:
            return next(iter(found))
        return "data input" if "data input" in found else "output port"

    hold = [name for name, (master, _) in instances.items()
            if name.startswith(args.prefix) and HOLD_CELL.match(master)]
    hold_set = set(hold)
    by_kind = {}
    for name in hold:
        by_kind.setdefault(kind(endpoints(name)), []).append(name)

    # Chains start at a hold buffer whose input is not driven by another hold buffer.
    chains = {}
    units = {}
    for name in hold:
        net = input_net(name)
        driver = drivers.get(net, ("none", None))[0] if net else "none"
        if driver in hold_set:
            continue
        start = driver
        while start not in ("port", "none") and passes(start) and start not in hold_set:
            net = input_net(start)
            start = drivers.get(net, ("none", None))[0] if net else "none"
        start_kind = "input port" if start == "port" else "cell"
        end_kind = kind(endpoints(name))
        chains[(start_kind, end_kind)] = chains.get((start_kind, end_kind), 0) + 1
        if end_kind == "scan input":
            unit = name_of_unit(next(iter(scan_flops(name, loads, passes, output_nets))))
            units[unit] = units.get(unit, 0) + 1

    print(f"hold_buffers: {len(hold)} hold buffers in {sum(chains.values())} chains")
    for kind_name in ("scan input", "data input", "output port", "no load"):
        print(f"hold_buffers: {len(by_kind.get(kind_name, []))} drive only {kind_name}s"
              if kind_name != "data input" else
              f"hold_buffers: {len(by_kind.get(kind_name, []))} reach a data input")
    for (start_kind, end_kind), count in sorted(chains.items()):
        print(f"hold_buffers: {count} chains from {'an input port' if start_kind == 'input port' else 'a cell'}"
              f" to {end_kind}s")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"hold_buffers: {count} scan input chains in {unit}")
    scan_only = len(by_kind.get("scan input", []))
    print(f"hold_buffers: {scan_only} drive only scan inputs, limit {args.max_scan}")
    if not hold:
        print(f"hold_buffers: note, no instance is named {args.prefix}*")
    if scan_only > args.max_scan:
        return [f"{scan_only} hold buffers drive only scan inputs, over {args.max_scan}"]
    return []


PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
HOLD_CELL = re.compile(r"^(BUF|HB)")


def scan_flops(name, loads, passes, output_nets):
    pending = list(output_nets(name))
    while pending:
        net = pending.pop()
        for load, pin in loads.get(net, []):
            if passes(load):
                pending.extend(output_nets(load))
            elif pin == "SI":
                yield load


def name_of_unit(flop):
    return flop.split(".")[0] if "." in flop else "top"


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

    parser_instances = checks.add_parser("instances", help="placed standard cells")
    parser_instances.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser_instances.add_argument("--max", type=int, default=PLACED_INSTANCES_MAX)
    parser_instances.set_defaults(run=check_instances)

    parser_hold = checks.add_parser("hold-buffers", help="hold buffers by the pins that they serve")
    parser_hold.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser_hold.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser_hold.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    parser_hold.add_argument("--max-scan", type=int, default=SCAN_HOLD_BUFFERS_MAX)
    parser_hold.set_defaults(run=check_hold_buffers)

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
