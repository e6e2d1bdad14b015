#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: utilization, SLVT share, clk insertion delay,
placed instances, hold buffers by the pins that they serve, spare groups, decap share and scan chains."""

import argparse
import bisect
import csv
import math
import re
import sys
from collections import namedtuple

from scan_chains import ChainError, read_chains

START_UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 1.0
SLVT_SHARE_MAX = 25.0
INSERTION_MAX_PS = 350.0
PLACED_INSTANCES_MAX = 70000
SCAN_HOLD_BUFFERS_MAX = 500
CORNERS = ["slow", "fast"]
SPARE_GROUPS_MIN = 30
SPARE_RADIUS_UM = 20.0
DECAP_SHARE_MIN = 0.40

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


Row = namedtuple("Row", "site x y orient columns lines step_x step_y")
Component = namedtuple("Component", "name master status x y orient")

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_def(path):
    """Distance units, rows and components of a DEF; reading stops at the end of the components."""
    units = None
    rows = []
    components = []
    in_components = False
    statement = ""
    for line in read_lines(path):
        if in_components:
            text = line.strip()
            if not statement and text.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {text}" if statement else text
            if statement.endswith(";"):
                components.append(def_component(path, statement))
                statement = ""
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO columns BY lines STEP step_x step_y
            columns = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
            lines = int(words[9]) if len(words) > 9 and words[8] == "BY" else 1
            step_x = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0
            step_y = float(words[12]) if len(words) > 12 and words[10] == "STEP" else 0.0
            rows.append(Row(words[2], float(words[3]), float(words[4]), words[5], columns, lines, step_x, step_y))
        elif words[0] == "COMPONENTS":
            in_components = True
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if statement:
        raise CheckError(f"{path}: unfinished component '{statement[:60]}'")
    return units, rows, components


def def_component(path, statement):
    words = statement.split()
    if words[0] != "-" or len(words) < 3:
        raise CheckError(f"{path}: unparsed component '{statement[:60]}'")
    match = PLACEMENT.search(statement)
    if not match:
        return Component(words[1], words[2], "UNPLACED", None, None, None)
    status, x, y, orient = match.groups()
    return Component(words[1], words[2], status, int(x), int(y), orient)


def def_contents(path):
    """Distance units, rows (site, x, y, count, step) and the master of every component."""
    units, rows, components = read_def(path)
    if not rows:
        raise CheckError(f"{path}: no rows")
    if not components:
        raise CheckError(f"{path}: no components")
    return units, [(row.site, row.x, row.y, row.columns, row.step_x) for row in rows], \
        [component.master for component in components]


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
    if args.start_max is not None:
        print(f"utilization: start {start:.2f}% ({args.start_def}), at most {args.start_max:g}%")
        print(f"utilization: placed {placed:.2f}% ({args.def_file})")
        if start > args.start_max:
            return [f"start utilization {start:.2f}% is over {args.start_max:g}%"]
        return []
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


# Spare groups and decap


ROTATED = {"E", "W", "FE", "FW"}
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_(\w+)_(0|[1-9]\d*)$")
FAULTS_SHOWN = 20


def limited(faults):
    """The first faults in full and a count of the rest, so that a broken input stays readable."""
    if len(faults) <= FAULTS_SHOWN:
        return faults
    return faults[:FAULTS_SHOWN] + [f"{len(faults) - FAULTS_SHOWN} more faults like these"]


def known_masters(path, components, masters):
    unknown = sorted({component.master for component in components if component.master not in masters})
    if unknown:
        raise CheckError(f"{path}: {len(unknown)} masters are in no LEF, such as {unknown[0]}")


def placed(path, components):
    unplaced = [component.name for component in components if component.status == "UNPLACED"]
    if unplaced:
        raise CheckError(f"{path}: {len(unplaced)} components are not placed, such as {unplaced[0]}")
    return components


def box(component, masters, units):
    """Lower-left and upper-right corner of a placed component in database units."""
    width, height, _ = masters[component.master]
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + round(width * units), component.y + round(height * units))


def is_logic(component, masters):
    cell_class = masters[component.master][2]
    return (cell_class[:1] == ["CORE"] and not NO_LOGIC_CLASSES.intersection(cell_class)
            and not component.name.startswith("spare_"))


def read_mix(path, masters):
    """Spare group mix as {role: (cell, count)} in file order."""
    mix = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not re.fullmatch(r"\w+", words[0]) or not re.fullmatch(r"[1-9]\d*", words[2]):
            raise CheckError(f"{path}:{number}: unparsed line")
        role, cell, count = words
        if role in mix:
            raise CheckError(f"{path}:{number}: role {role} is given twice")
        if cell not in masters:
            raise CheckError(f"{path}:{number}: cell {cell} of role {role} is in no LEF")
        mix[role] = (cell, int(count))
    if not mix:
        raise CheckError(f"{path}: no roles")
    return mix


def group_faults(group, members, mix):
    """Faults of one group against the mix; members are {(role, index): component}."""
    faults = []
    for (role, index), component in sorted(members.items()):
        if role not in mix:
            faults.append(f"spare group {group}: {component.name} has role {role}, which is not in the mix")
            continue
        cell, count = mix[role]
        if index >= count:
            faults.append(f"spare group {group}: {component.name} is extra, the mix has {count} {role}")
        elif component.master != cell:
            faults.append(f"spare group {group}: {component.name} is a {component.master}, not {cell}")
    for role, (cell, count) in mix.items():
        present = {index for member_role, index in members if member_role == role}
        if not present:
            faults.append(f"spare group {group}: no {role} cell")
            continue
        for index in range(count):
            if index not in present:
                faults.append(f"spare group {group}: spare_g{group}_{role}_{index} is missing")
    return faults


def spare_connections(path):
    """The nets on each spare instance's pins, from the NETS section of a DEF."""
    pins = {}
    inside = False
    found = False
    statement = ""
    for line in read_lines(path):
        text = line.strip()
        if not inside:
            if text.startswith("NETS "):
                inside = found = True
            continue
        if not statement and text.startswith("END NETS"):
            break
        statement = f"{statement} {text}" if statement else text
        if not statement.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: unparsed net '{' '.join(words)[:60]}'")
        net = words[1]
        for instance, pin in NET_PIN.findall(" ".join(words).split(" + ")[0]):
            if instance.startswith("spare_"):
                pins.setdefault(instance, {})[pin] = net
    if not found:
        raise CheckError(f"{path}: no NETS section")
    return pins


def read_fix(path):
    """Spare instances that a fix uses, by gate: lines of gate, role, cluster and instance."""
    uses = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise CheckError(f"{path}:{number}: unparsed line")
        uses[words[3].replace("\\", "")] = words[0]
    return uses


def check_spares(args):
    masters, _ = lef_masters(args.lef)
    mix = read_mix(args.mix, masters)
    units, _, components = read_def(args.def_file)
    start_units, _, start_components = read_def(args.start_def)
    known_masters(args.def_file, components, masters)
    faults = []

    # Spares in use: an input off its group's tie net, or a driven output; clock pins do not count
    connections = spare_connections(args.def_file)
    fix = read_fix(args.fix) if args.fix else {}
    used = {}
    for instance, pins in connections.items():
        match = SPARE_NAME.match(instance)
        if not match or match.group(2) in ("tielo", "tiehi"):
            continue
        tie = connections.get(f"spare_g{match.group(1)}_tielo_0", {}).get("L")
        wired = sorted(f"{pin}={net}" for pin, net in pins.items() if pin != "CLK" and net != tie)
        if wired:
            used[instance] = wired
    for instance in sorted(used):
        if instance in fix:
            print(f"spares: {instance} used by the fix as {fix[instance]}, {' '.join(used[instance])}")
        else:
            faults.append(f"{instance} is wired ({' '.join(used[instance])}) but no fix names it")
    for instance in sorted(set(fix) - set(used)):
        faults.append(f"{instance} is named by the fix as {fix[instance]} but is not wired")

    # Groups by name
    groups = {}
    spares = []
    for component in components:
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        if not match:
            faults.append(f"{component.name} does not follow spare_gNN_ROLE_I")
            continue
        group, role, index = match.group(1), match.group(2), int(match.group(3))
        groups.setdefault(group, {})[(role, index)] = component
        spares.append((group, role, index, component))
    complete = []
    for group in sorted(groups, key=int):
        found = group_faults(group, groups[group], mix)
        faults += found
        if not found and not any(component.name in used for component in groups[group].values()):
            complete.append(group)

    # Places kept since the start DEF
    def where(component, scale):
        return f"({component.x / scale:.3f}, {component.y / scale:.3f}) {component.orient}"

    start = {component.name: component for component in start_components if component.name.startswith("spare_")}
    for _, _, _, component in spares:
        if component.status != "FIXED":
            faults.append(f"{component.name} is {component.status}, not FIXED")
        before = start.get(component.name)
        if before is None:
            faults.append(f"{component.name} is not in the start DEF")
        elif before.master != component.master:
            faults.append(f"{component.name} changed from {before.master} to {component.master}")
        elif where(before, start_units) != where(component, units):
            faults.append(f"{component.name} moved from {where(before, start_units)} to {where(component, units)}")
    routed = {component.name for _, _, _, component in spares}
    for name in sorted(set(start) - routed):
        faults.append(f"{name} of the start DEF is missing from the routed DEF")

    # Distance from every logic cell to the nearest complete group
    logic = placed(args.def_file, [component for component in components if is_logic(component, masters)])
    if not logic:
        raise CheckError(f"{args.def_file}: no logic cells")
    centres = []
    for group in complete:
        boxes = [box(component, masters, units) for component in groups[group].values()]
        centres.append((group, (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / units,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / units))
    print(f"spares: {len(groups)} groups, {len(complete)} complete, {len(spares)} spare instances, "
          f"{len(used)} used, at least {args.min_groups} complete groups")
    if len(complete) < args.min_groups:
        faults.append(f"{len(complete)} complete spare groups, fewer than {args.min_groups}")
    if centres:
        worst = (-1.0, None, None, None, None)
        total = 0.0
        for component in logic:
            left, bottom, right, top = box(component, masters, units)
            x = (left + right) / 2 / units
            y = (bottom + top) / 2 / units
            distance, group = min((math.hypot(x - group_x, y - group_y), group) for group, group_x, group_y in centres)
            total += distance
            if distance > worst[0]:
                worst = (distance, component, group, x, y)
        distance, component, group, x, y = worst
        # The radius holds the reserve before any fix; a fix uses up groups, so it is only reported then.
        limit = f"limit {args.radius:g} um" if not fix else "not held to a limit after a fix"
        print(f"spares: worst distance {distance:.3f} um from {component.name} ({component.master}) at "
              f"({x:.3f}, {y:.3f}) to group {group}, {limit}")
        print(f"spares: mean distance {total / len(logic):.3f} um over {len(logic)} logic cells")
        if distance > args.radius and not fix:
            faults.append(f"{component.name} at ({x:.3f}, {y:.3f}) is {distance:.3f} um from the nearest "
                          f"complete spare group, over {args.radius:g} um")
    else:
        print("spares: no complete group to measure distances to")

    # Hand-off list, from a passing layout only
    if args.list and not faults:
        order = {role: position for position, role in enumerate(mix)}
        spares.sort(key=lambda spare: (int(spare[0]), order.get(spare[1], len(order)), spare[1], spare[2]))
        try:
            with open(args.list, "w", newline="") as handle:
                handle.write("# Spare cells of the routed block, generated by scripts/own_checks.py "
                             "from the routed DEF\n")
                table = csv.writer(handle)
                table.writerow(["instance", "cell", "group", "x_um", "y_um", "orientation", "use"])
                for group, _, _, component in spares:
                    table.writerow([component.name, component.master, group, f"{component.x / units:.3f}",
                                    f"{component.y / units:.3f}", component.orient,
                                    fix.get(component.name, "free")])
        except OSError as error:
            raise CheckError(f"cannot write {args.list}: {error.strerror}")
        print(f"spares: {len(spares)} spares listed in {args.list}")
    return limited(faults)


class RowArea:
    """Row rectangles in database units, sorted by their bottom edge for overlap queries."""

    def __init__(self, rows, units, sites):
        self.rectangles = []
        self.area = 0.0
        for row in rows:
            if row.site not in sites:
                raise CheckError(f"site {row.site} is in no LEF")
            width, height = (round(size * units) for size in sites[row.site])
            right = row.x + (row.columns - 1) * row.step_x + width
            top = row.y + (row.lines - 1) * row.step_y + height
            self.rectangles.append((row.y, row.x, right, top))
            self.area += row.columns * row.lines * width * height
        self.rectangles.sort()
        self.bottoms = [rectangle[0] for rectangle in self.rectangles]
        self.tallest = max((top - bottom for bottom, _, _, top in self.rectangles), default=0)

    def overlap(self, left, bottom, right, top):
        first = bisect.bisect_left(self.bottoms, bottom - self.tallest)
        last = bisect.bisect_left(self.bottoms, top)
        area = 0
        for row_bottom, row_left, row_right, row_top in self.rectangles[first:last]:
            width = min(right, row_right) - max(left, row_left)
            height = min(top, row_top) - max(bottom, row_bottom)
            if width > 0 and height > 0:
                area += width * height
        return area


def read_cap_table(path):
    """Capacitance per decap master in fF, the second field of each line; later fields are other figures."""
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) < 2:
                raise ValueError
            table[words[0]] = float(words[1])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line")
    return table


def check_decap(args):
    masters, sites = lef_masters(args.lef)
    units, rows, components = read_def(args.def_file)
    if not rows:
        raise CheckError(f"{args.def_file}: no rows")
    known_masters(args.def_file, components, masters)
    placed(args.def_file, components)
    rows = RowArea(rows, units, sites)
    square = units * units

    # Decap cells and what else takes row sites
    decaps = {}
    decap_area = 0.0
    taken = 0
    for component in components:
        if component.master.startswith("FILLER"):
            continue
        if component.master.startswith("DECAP"):
            width, height, _ = masters[component.master]
            decaps[component.master] = decaps.get(component.master, 0) + 1
            decap_area += width * height
            continue
        taken += rows.overlap(*box(component, masters, units))
    row_area = rows.area / square
    free_area = row_area - taken / square
    if free_area <= 0:
        raise CheckError(f"{args.def_file}: no free row area")
    share = decap_area / free_area

    for master, count in sorted(decaps.items()):
        print(f"decap: {count} {master}")
    print(f"decap: {sum(decaps.values())} decap cells, decap area {decap_area:.3f} um2")
    print(f"decap: row area {row_area:.3f} um2, free row area {free_area:.3f} um2")
    print(f"decap: share {share:.3f} of the free row area, at least {args.min_share:g}")
    faults = []
    if not decaps:
        faults.append("no decap cells (DECAP*) are placed")
    elif share < args.min_share:
        faults.append(f"decap share {share:.3f} is under {args.min_share:g}")

    if args.cap_table:
        table = read_cap_table(args.cap_table)
        missing = sorted(master for master in decaps if master not in table)
        for master in missing:
            faults.append(f"decap master {master} has no entry in {args.cap_table}")
        total = sum(count * table.get(master, 0.0) for master, count in decaps.items())
        print(f"decap: capacitance estimate {total / 1000:.4g} pF from {args.cap_table}"
              f"{', leaving out masters without an entry' if missing else ''}")
    return faults


# Scan chains


# The timing repair also links scan flops through inverter pairs, whose first inverter can drive logic
# as well, so an even number of inverters counts as a buffer.
SCAN_BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
FIRST_STAGE = re.compile(r"^(.*sync.*)stage1(.*)$")
SECOND_STAGE = re.compile(r"^(.*sync.*)stage2(.*)$")
CELL_TYPE_SUFFIX = re.compile(r"\$_\w+_$")


def synchronizer(name, stage):
    """Name of the synchronizer of a first or second stage flop, without the stage and the cell type suffix."""
    match = (FIRST_STAGE if stage == 1 else SECOND_STAGE).match(name)
    if not match:
        return None
    return match.group(1) + "stage" + CELL_TYPE_SUFFIX.sub("", match.group(2))


def port_ranges(text):
    """Ports of a list like 0-13 or 0,2,4-6."""
    ports = set()
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part.strip())
        if not match:
            raise CheckError(f"unparsed port list '{text}'")
        low = int(match.group(1))
        high = int(match.group(2)) if match.group(2) else low
        if high < low:
            raise CheckError(f"unparsed port list '{text}'")
        ports.update(range(low, high + 1))
    return ports


def ranges_text(ports):
    parts = []
    for port in sorted(ports):
        if parts and parts[-1][1] == port - 1:
            parts[-1][1] = port
        else:
            parts.append([port, port])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in parts) or "none"


def read_clock_ports(items):
    """{clock: ports} from items like clk=0-13."""
    clocks = {}
    owner = {}
    for item in items:
        clock, _, text = item.partition("=")
        if not clock or not text:
            raise CheckError(f"unparsed clock ports '{item}', expected CLOCK=PORTS")
        ports = port_ranges(text)
        for port in ports:
            if port in owner:
                raise CheckError(f"scan port {port} is given for {owner[port]} and {clock}")
            owner[port] = clock
        clocks.setdefault(clock, set()).update(ports)
    return clocks


def check_chains(args):
    directions = lef_directions(args.lef)
    fix = read_fix(args.fix) if args.fix else {}
    instances, drivers, loads = read_netlist(args.netlist, directions)
    try:
        chains = read_chains(args.chains)
    except ChainError as error:
        raise CheckError(str(error))
    clocks = read_clock_ports(args.clock_ports)
    faults = []

    def pin_nets(name, direction):
        master, pins = instances[name]
        return [net for pin, net in pins.items() if directions[master].get(pin) == direction]

    def hop(net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters, each with
        the number of inverters on the way modulo two."""
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for load, pin in loads.get(net, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        ends.append((pin, inverted))
                    continue
                master = instances[load][0]
                if pin == "SI" and master.startswith("SDF"):
                    ends.append((load, inverted))
                elif SCAN_BUFFER.match(master):
                    pending.extend((output, inverted) for output in pin_nets(load, "OUTPUT"))
                elif INVERTER.match(master):
                    pending.extend((output, 1 - inverted) for output in pin_nets(load, "OUTPUT"))
        return ends

    def scan_input_source(flop):
        """What drives a flop's SI, looking back through buffers and inverters."""
        net = instances[flop][1].get("SI")
        for _ in range(len(instances) + 1):
            if net is None:
                return "nothing"
            driver = drivers.get(net)
            if driver is None:
                return f"the undriven net {net}"
            name, pin = driver
            if name == "port":
                return f"port {net}"
            master = instances[name][0]
            if not SCAN_BUFFER.match(master) and not INVERTER.match(master):
                return f"{master} {name} ({pin})"
            inputs = pin_nets(name, "INPUT")
            net = inputs[0] if len(inputs) == 1 else None
        return "a loop"

    # Chains traced in the netlist
    listed = {}
    ports = {}
    for chain in chains:
        port = chain["port"]
        if port in ports:
            faults.append(f"chain {port} is listed twice")
            continue
        ports[port] = chain
        if len(chain["flops"]) != chain["length"]:
            faults.append(f"chain {port} lists {len(chain['flops'])} flops, not its length {chain['length']}")
        for flop in chain["flops"]:
            if flop in listed:
                faults.append(f"flop {flop} is on chains {listed[flop]} and {port}")
            listed.setdefault(flop, port)
            if flop not in instances:
                faults.append(f"flop {flop} of chain {port} is not in the netlist")
            elif not instances[flop][0].startswith("SDF"):
                faults.append(f"flop {flop} of chain {port} is a {instances[flop][0]}, not a scan flop")
            if flop.startswith("spare_") and flop not in fix:
                faults.append(f"spare flop {flop} is on chain {port}")

        start = f"scan_in[{port}]"
        if drivers.get(start) != ("port", start):
            faults.append(f"chain {port}: the netlist has no input port {start}")
            continue
        traced = []
        net = start
        source = start
        while True:
            ends = hop(net)
            if len(ends) > 1:
                faults.append(f"chain {port}: {source} reaches {len(ends)} scan inputs or outputs "
                              f"({', '.join(sorted(end for end, _ in ends)[:3])})")
                break
            if not ends:
                text = f"chain {port}: {source} reaches no scan input and no scan_out through buffers and inverters"
                if len(traced) < len(chain["flops"]) and chain["flops"][len(traced)] in instances:
                    expected = chain["flops"][len(traced)]
                    text += f", and the SI of the listed {expected} is driven by {scan_input_source(expected)}"
                faults.append(text)
                break
            end, inverted = ends[0]
            if inverted:
                faults.append(f"chain {port}: {source} reaches {end} through an odd number of inverters")
                break
            if end.startswith("scan_out["):
                if end != f"scan_out[{port}]":
                    faults.append(f"chain {port}: {source} reaches {end}")
                traced.append(None)
                break
            if end in traced:
                faults.append(f"chain {port}: {source} loops back to {end}")
                break
            traced.append(end)
            outputs = [net for pin, net in instances[end][1].items() if pin == "QN"]
            if not outputs:
                faults.append(f"chain {port}: QN of {end} is open")
                break
            net = outputs[0]
            source = end

        # Order against the list; None stands for scan_out
        expected = chain["flops"] + [None]
        for position, flop in enumerate(traced):
            if flop != expected[position]:
                faults.append(f"chain {port}: position {position} is {flop or 'scan_out'} in the netlist and "
                              f"{expected[position] or 'scan_out'} in the chain list")
                break

    # Chains by clock
    by_clock = {}
    for chain in ports.values():
        by_clock.setdefault(chain["clock"], []).append(chain)
    for clock in sorted(set(by_clock) - set(clocks)):
        faults.append(f"chains {ranges_text(chain['port'] for chain in by_clock[clock])} shift on {clock}, "
                      f"for which no ports are given")
    for clock, given in sorted(clocks.items()):
        found = {chain["port"] for chain in by_clock.get(clock, [])}
        if found != given:
            faults.append(f"{clock}: {len(found)} chains on ports {ranges_text(found)}, where {len(given)} ports "
                          f"are given ({ranges_text(given)})")

    # Clock of every chain flop, back through the tree to a port
    sources = {}

    def clock_source(net):
        path = []
        result = None
        while result is None:
            if net in sources:
                result = sources[net]
                break
            if net is None or len(path) > len(instances):
                result = "an open or looped clock net"
                break
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                result = f"the undriven net {net}"
                break
            name, pin = driver
            if name == "port":
                result = f"port {net}"
                break
            master, pins = instances[name]
            if CLOCK_TREE_CELL.match(master):
                inputs = pin_nets(name, "INPUT")
                net = inputs[0] if len(inputs) == 1 else None
            elif master.startswith("ICG") and pin == "GCLK":
                net = pins.get("CLK")
            else:
                result = f"{master} {name}"
        for step in path:
            sources[step] = result
        return result

    wrong_clocks = {}
    for chain in ports.values():
        for flop in chain["flops"]:
            if flop not in instances:
                continue
            source = clock_source(instances[flop][1].get("CLK"))
            if source != f"port {chain['clock']}":
                wrong_clocks.setdefault((chain["clock"], source), []).append(flop)
    for (clock, source), flops in sorted(wrong_clocks.items()):
        faults.append(f"{len(flops)} flops of {clock} chains are clocked from {source}, such as {flops[0]}")

    # Synchronizer pairs and balance
    pairs = {}
    for chain in ports.values():
        flops = chain["flops"]
        for position, flop in enumerate(flops):
            first = synchronizer(flop, 1)
            if first is None:
                continue
            if position == len(flops) - 1:
                faults.append(f"chain {chain['port']} ends on the synchronizer first stage {flop}")
            elif synchronizer(flops[position + 1], 2) != first:
                faults.append(f"chain {chain['port']}: the synchronizer first stage {flop} is followed by "
                              f"{flops[position + 1]}, not by its own second stage")
            else:
                pairs[chain["clock"]] = pairs.get(chain["clock"], 0) + 1
    for clock, clock_chains in sorted(by_clock.items()):
        lengths = [len(chain["flops"]) for chain in clock_chains]
        allowed = 1 + pairs.get(clock, 0)
        print(f"chains: {clock} {len(clock_chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{pairs.get(clock, 0)} synchronizer pairs")
        if max(lengths) - min(lengths) > allowed:
            faults.append(f"{clock}: chain lengths {min(lengths)} to {max(lengths)} differ by more than {allowed}")

    # Every scan flop on a chain, spares left out
    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDF")]
    spares = [name for name in scan_flops if name.startswith("spare_") and name not in listed]
    unchained = [name for name in scan_flops if name not in listed and (name in fix or not name.startswith("spare_"))]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    print(f"chains: {len(listed)} scan flops on {len(ports)} chains, {len(spares)} spare scan flops left out")
    return limited(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)

    parser_utilization = checks.add_parser("utilization", help="start and placed utilization")
    parser_utilization.add_argument("--start-def", required=True, help="DEF of the floorplan")
    parser_utilization.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser_utilization.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser_utilization.add_argument("--start-max", type=float,
                                    help="upper bound on the start utilization in percent, in place of the target")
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

    parser_spares = checks.add_parser("spares", help="spare gate groups for metal-only fixes")
    parser_spares.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser_spares.add_argument("--start-def", required=True, help="DEF of the stage that placed the spares")
    parser_spares.add_argument("--mix", required=True, help="roles, cells and counts of a group")
    parser_spares.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser_spares.add_argument("--min-groups", type=int, default=SPARE_GROUPS_MIN)
    parser_spares.add_argument("--radius", type=float, default=SPARE_RADIUS_UM,
                               help="largest distance in um from a logic cell to a complete group")
    parser_spares.add_argument("--list", help="CSV of the spares for the hand-off")
    parser_spares.add_argument("--fix", help="spares used by a metal-only fix: gate, role, cluster and instance")
    parser_spares.set_defaults(run=check_spares)

    parser_decap = checks.add_parser("decap", help="decap share of the free row area")
    parser_decap.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser_decap.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser_decap.add_argument("--min-share", type=float, default=DECAP_SHARE_MIN)
    parser_decap.add_argument("--cap-table", help="capacitance in fF of each decap master")
    parser_decap.set_defaults(run=check_decap)

    parser_chains = checks.add_parser("chains", help="scan chains traced in the routed netlist")
    parser_chains.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser_chains.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser_chains.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser_chains.add_argument("--clock-ports", action="append", required=True,
                               help="scan ports that shift on a clock, such as clk=0-13")
    parser_chains.add_argument("--fix", help="spares used by a metal-only fix, whose flops join the chains")
    parser_chains.set_defaults(run=check_chains)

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
