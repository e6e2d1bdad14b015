#!/usr/bin/env python3
"""Small chip context around the block, for comparing a timing model with flat timing.

The context is written as a Verilog top and an SDC, both generated from the block's hand-off netlist
and its stand-alone constraints of one mode and corner:

- every signal input of the block is driven by a kit buffer from a top-level port of the same name,
  whose input delay is the stand-alone constraints' own;
- every output of the block drives a top-level net with a load and the data pin of a capturing kit
  register, clocked by the output's clock, whose clock pin has the block's clock arrival as latency
  (the chip's tree balanced to the block);
- the clocks come in at top-level ports of the same names, with the stand-alone periods and
  uncertainties, a source latency as the chip gives and a fixed input slew.

The same SDC serves the flat run (routed netlist and SPEF) and the model run. The derates that differ
between the two views are set by the timing script, not here.
"""

import argparse
import re
import sys


def parse_ports(netlist, module):
    """{name: direction} of the module's bit-level ports, and the list of names in order."""
    text = open(netlist).read()
    start = re.search(r'^module\s+%s\s*\(' % re.escape(module), text, re.M)
    if not start:
        raise SystemExit('handoff_context: no module %s in %s' % (module, netlist))
    end = text.find('endmodule', start.end())
    body = text[start.end():end]
    ports = {}
    order = []
    buses = []
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;', body, re.M):
        direction, msb, lsb, name = match.groups()
        if direction == 'inout':
            raise SystemExit('handoff_context: inout port %s is not supported' % name)
        if msb is None:
            bits = [name]
        else:
            step = -1 if int(msb) >= int(lsb) else 1
            bits = ['%s[%d]' % (name, index) for index in range(int(msb), int(lsb) + step, step)]
        buses.append((name, bits if msb is not None else None))
        for bit in bits:
            ports[bit] = direction
            order.append(bit)
    if not ports:
        raise SystemExit('handoff_context: module %s in %s declares no ports' % (module, netlist))
    return ports, order, buses


def logical_lines(path):
    text = open(path).read().replace('\\\n', ' ')
    return text.split('\n')


PORT_LIST = re.compile(r'\[get_ports \{([^}]*)\}\]')


def ports_of(text):
    names = []
    for group in PORT_LIST.findall(text):
        names.extend(group.split())
    return names


def parse_sdc(path):
    """Clocks, port delays, case analysis, exceptions and clock arrivals of a stand-alone SDC."""
    sdc = {'clocks': [], 'clock_lines': [], 'delays': [], 'cases': {}, 'exceptions': [], 'derates': [],
           'arrivals': {}, 'port_clocks': {}, 'unknown': []}
    for line in logical_lines(path):
        stripped = line.strip()
        arrival = re.match(r'#\s+(\S+) early ([-\d.]+) late ([-\d.]+) ps', stripped)
        if arrival:
            sdc['arrivals'][arrival.group(1)] = (float(arrival.group(2)), float(arrival.group(3)))
            continue
        if not stripped or stripped.startswith('#') or stripped.startswith('current_design'):
            continue
        command = stripped.split()[0]
        if command == 'create_clock':
            name = re.search(r'-name (\S+)', stripped).group(1)
            sdc['clocks'].append(name)
            sdc['clock_lines'].append(stripped)
        elif command in ('set_clock_uncertainty', 'set_propagated_clock'):
            sdc['clock_lines'].append(stripped)
        elif command in ('set_input_delay', 'set_output_delay'):
            clock = re.search(r'-clock \[get_clocks \{([^}]+)\}\]', stripped).group(1)
            for port in ports_of(stripped):
                sdc['port_clocks'].setdefault(port, set()).add(clock)
            if command == 'set_input_delay':
                sdc['delays'].append(stripped)
        elif command == 'set_case_analysis':
            value = stripped.split()[1]
            for port in ports_of(stripped):
                sdc['cases'][port] = value
        elif command in ('set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path'):
            sdc['exceptions'].append(stripped)
        elif command == 'set_timing_derate':
            sdc['derates'].append(stripped)
        elif command in ('set_driving_cell', 'set_load'):
            continue
        else:
            sdc['unknown'].append(stripped)
    if sdc['unknown']:
        raise SystemExit('handoff_context: %s has commands this script does not place: %s'
                         % (path, '; '.join(sdc['unknown'][:5])))
    if not sdc['clocks']:
        raise SystemExit('handoff_context: %s creates no clock' % path)
    return sdc


def escaped(name):
    """Verilog identifier for a bit-level name such as a[3]."""
    if re.fullmatch(r'[A-Za-z_][\w$]*', name):
        return name
    return '\\%s ' % name


def safe(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--netlist', required=True, help='hand-off netlist of the block')
    parser.add_argument('--module', default='gaeta_ser')
    parser.add_argument('--instance', default='u_block')
    parser.add_argument('--sdc', required=True, help='stand-alone SDC of the mode and corner')
    parser.add_argument('--free', default='', help='comma-separated inputs whose case analysis the model leaves off')
    parser.add_argument('--launch-clock', action='append', default=[],
                        help='PORT=CLOCK[+CLOCK]: clocks of an input that the SDC gives no delay')
    parser.add_argument('--driver', default='BUFx2_ASAP7_75t_L', help='kit cell driving each input (pins A, Y)')
    parser.add_argument('--register', default='DFFHQNx1_ASAP7_75t_L',
                        help='kit register capturing each output (pins CLK, D, QN)')
    parser.add_argument('--source-latency', type=float, default=100.0, help='clock source latency in ps')
    parser.add_argument('--clock-slew', type=float, default=20.0, help='input slew of the clock ports in ps')
    parser.add_argument('--out-model-verilog', required=True, help='context around the timing model')
    parser.add_argument('--out-flat-verilog', required=True, help='context around the routed netlist, flattened')
    parser.add_argument('--out-sdc', required=True)
    parser.add_argument('--out-ports', required=True, help='port table: name direction clocks')
    args = parser.parse_args()

    ports, order, buses = parse_ports(args.netlist, args.module)
    sdc = parse_sdc(args.sdc)
    free = [name for name in args.free.split(',') if name]
    for name in free:
        if name not in ports or ports[name] != 'input':
            raise SystemExit('handoff_context: --free names %s, which is no input of the block' % name)
    launch = {}
    for entry in args.launch_clock:
        port, _, clocks = entry.partition('=')
        launch[port] = clocks.split('+')
        for clock in launch[port]:
            if clock not in sdc['clocks']:
                raise SystemExit('handoff_context: --launch-clock %s names an unknown clock' % entry)

    clocks = [name for name in order if name in sdc['clocks']]
    missing = [name for name in sdc['clocks'] if name not in ports]
    if missing:
        raise SystemExit('handoff_context: clocks %s are not ports of the block' % ' '.join(missing))

    # Each port's clocks: from its delays, or from --launch-clock for inputs without one
    table = []
    extra_delays = []
    for name in order:
        direction = ports[name]
        if name in clocks:
            continue
        held = name in sdc['cases'] and name not in free
        port_clocks = sorted(sdc['port_clocks'].get(name, set()))
        if direction == 'input' and not port_clocks and not held:
            if name not in launch:
                raise SystemExit('handoff_context: input %s has no delay in %s; give --launch-clock' % (name, args.sdc))
            port_clocks = launch[name]
            for clock in port_clocks:
                early, late = sdc['arrivals'][clock]
                extra_delays.append('set_input_delay %.4f -clock [get_clocks {%s}] -max -add_delay [get_ports {%s}]'
                                    % (late, clock, name))
                extra_delays.append('set_input_delay %.4f -clock [get_clocks {%s}] -min -add_delay [get_ports {%s}]'
                                    % (early, clock, name))
        if direction == 'output' and len(port_clocks) != 1:
            raise SystemExit('handoff_context: output %s has %d clocks in %s' % (name, len(port_clocks), args.sdc))
        table.append((name, direction, port_clocks, held))

    # Names: each data input comes in at a top-level port of its own, and each port of the block hangs
    # on a context net (model view) or on its own net inside the flattened block (flat view).
    top_name = {}
    wire = {}
    cell_pin = {}
    for index, (name, direction, port_clocks, held) in enumerate(table):
        wire[name] = 'ctx_w_%s' % safe(name)
        if direction == 'input':
            top_name[name] = 'in_%s' % safe(name)
            cell_pin[name] = ('ctx_drive_%d' % index, 'A', 'Y')
        else:
            cell_pin[name] = ('ctx_capture_%d' % index, 'D', None)
    top_ports = clocks + [top_name[name] for name, direction, _, _ in table if direction == 'input']
    header = ['module %s_context (%s);' % (args.module, ', '.join(top_ports))]
    header.extend('  input %s;' % name for name in top_ports)

    def context_cells(net_of):
        lines = []
        for index, (name, direction, port_clocks, held) in enumerate(table):
            instance = cell_pin[name][0]
            if direction == 'input':
                lines.append('  %s %s (.A(%s), .Y(%s));' % (args.driver, instance, top_name[name], net_of(name)))
            else:
                lines.append('  %s %s (.CLK(%s), .D(%s), .QN());' % (args.register, instance, port_clocks[0], net_of(name)))
        return lines

    # Model view: the block is one cell, its ports on context wires
    lines = ['// Context of %s around its timing model, generated by scripts/handoff_context.py' % args.module,
             '// from %s and %s' % (args.netlist, args.sdc)] + header
    lines.extend('  wire %s;' % wire[name] for name, _, _, _ in table)
    lines.extend(context_cells(lambda name: wire[name]))
    connections = []
    for name, bits in buses:
        if bits is None:
            connections.append('.%s(%s)' % (name, name if name in clocks else wire[name]))
        else:
            connections.append('.%s({%s})' % (name, ', '.join(wire[bit] for bit in bits)))
    lines.append('  %s %s (%s);' % (args.module, args.instance, ', '.join(connections)))
    lines.append('endmodule')
    with open(args.out_model_verilog, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    # Flat view: the block's own netlist with its ports turned into nets, so that the SPEF's port nodes
    # become the context cells' pins (scripts/handoff_spef.py)
    text = open(args.netlist).read()
    start = re.search(r'^module\s+%s\s*\(' % re.escape(args.module), text, re.M)
    head_end = text.index(';', start.end()) + 1
    end = text.index('endmodule', head_end)
    body = text[head_end:end]

    def declaration(match):
        kind, rng, name = match.group(1), match.group(2) or '', match.group(3)
        if name in clocks:
            return ''
        return ' wire %s%s;' % (rng, name)
    body = re.sub(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;', declaration, body, flags=re.M)
    flat_lines = ['// Context of %s around its routed netlist, generated by scripts/handoff_context.py' % args.module,
                  '// from %s and %s' % (args.netlist, args.sdc)] + header
    flat_lines.append(body.rstrip('\n'))
    flat_lines.extend(context_cells(lambda name: escaped(name) if '[' not in name else name))
    flat_lines.append('endmodule')
    with open(args.out_flat_verilog, 'w') as out:
        out.write(text[:start.start()] + '\n'.join(flat_lines) + '\n' + text[end + len('endmodule'):])

    # SDC
    def renamed(line):
        return PORT_LIST.sub(lambda match: '[get_ports {%s}]' % ' '.join(top_name.get(port, port)
                                                                       for port in match.group(1).split()), line)

    sdc_lines = ['# Context constraints for the model comparison, generated by scripts/handoff_context.py',
                 '# from %s: its clocks, input delays, case analysis (less %s), clock exceptions' % (args.sdc, ','.join(free) or 'nothing'),
                 '# and derates; a source latency of %.1f ps and a clock slew of %.1f ps; each capturing register'
                 % (args.source_latency, args.clock_slew),
                 '# clocked at the block\'s clock arrival. Port exceptions other than hold false paths are left out.',
                 '# The block\'s inputs are driven from the top-level ports in_*.']
    sdc_lines.extend(sdc['clock_lines'])
    for clock in sdc['clocks']:
        sdc_lines.append('set_clock_latency -source %.4f [get_clocks {%s}]' % (args.source_latency, clock))
        sdc_lines.append('set_input_transition %.4f [get_ports {%s}]' % (args.clock_slew, clock))
    for name, value in sorted(sdc['cases'].items()):
        if name not in free:
            sdc_lines.append('set_case_analysis %s [get_ports {%s}]' % (value, top_name[name]))
    sdc_lines.extend(renamed(line) for line in sdc['delays'])
    sdc_lines.extend(renamed(line) for line in extra_delays)
    # A port timed against two clocks is checked against each at its own registers only.
    for name, direction, port_clocks, held in table:
        if direction == 'input' and len(port_clocks) > 1:
            for launch_clock in port_clocks:
                for capture_clock in port_clocks:
                    if launch_clock != capture_clock:
                        sdc_lines.append('set_false_path -from [get_clocks {%s}] -through [get_ports {%s}] -to [get_clocks {%s}]'
                                         % (launch_clock, top_name[name], capture_clock))
    for line in sdc['exceptions']:
        if '[get_ports' not in line:
            sdc_lines.append(line)
        elif line.startswith('set_false_path -hold -from'):
            sdc_lines.append(renamed(line))
    sdc_lines.extend(sdc['derates'])
    for index, (name, direction, port_clocks, held) in enumerate(table):
        if direction == 'output':
            early, late = sdc['arrivals'][port_clocks[0]]
            sdc_lines.append('set_clock_latency -min %.4f [get_pins {%s/CLK}]' % (early, cell_pin[name][0]))
            sdc_lines.append('set_clock_latency -max %.4f [get_pins {%s/CLK}]' % (late, cell_pin[name][0]))
    with open(args.out_sdc, 'w') as out:
        out.write('\n'.join(sdc_lines) + '\n')

    # Port table: name direction clocks held|timed start context-wire cell/pin
    with open(args.out_ports, 'w') as out:
        for name, direction, port_clocks, held in table:
            instance, data_pin, out_pin = cell_pin[name]
            start = top_name[name] if direction == 'input' else '%s/%s' % (instance, data_pin)
            pin = '%s/%s' % (instance, out_pin or data_pin)
            out.write('%s %s %s %s %s %s %s\n' % (name, direction, '+'.join(port_clocks) or '-', 'held' if held else 'timed',
                                                 start, wire[name], pin))
    return 0


if __name__ == '__main__':
    sys.exit(main())
