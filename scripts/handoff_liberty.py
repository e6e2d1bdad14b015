#!/usr/bin/env python3
"""Write the block's Liberty timing model from the measurements of flow/handoff_model.tcl.

The model is one cell with the block's ports. Each input has a setup and a hold arc to each clock
whose registers it reaches, as tables over clock slew and input slew; each output has two
clock-to-output arcs to its clock, the late one and the early one, as tables over clock slew and
output load (a timer takes the larger for late paths and the smaller for early ones), and the same
pair of combinational arcs from each input that reaches it without a register; each clock
has minimum and maximum clock tree path arcs, the earliest and the latest arrival at its registers.
Every time carries the block's derates and no clock uncertainty. The library's units, thresholds and
operating conditions are those of the kit library named by --kit-lib, so that slews mean the same.
"""

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_context import parse_ports  # noqa: E402

HEADER_ATTRIBUTES = (
    'capacitive_load_unit', 'current_unit', 'leakage_power_unit', 'pulling_resistance_unit', 'time_unit',
    'voltage_unit', 'input_threshold_pct_fall', 'input_threshold_pct_rise', 'output_threshold_pct_fall',
    'output_threshold_pct_rise', 'slew_derate_from_library', 'slew_lower_threshold_pct_fall',
    'slew_lower_threshold_pct_rise', 'slew_upper_threshold_pct_fall', 'slew_upper_threshold_pct_rise',
    'nom_process', 'nom_temperature', 'nom_voltage', 'voltage_map', 'default_operating_conditions')


def kit_header(path):
    """Header lines of the kit library, up to its first table template or cell."""
    opener = gzip.open if path.endswith('.gz') else open
    lines = []
    with opener(path, 'rt') as lib:
        text = lib.read(200000)
    start = text.find('library')
    body = text[text.find('{', start) + 1:]
    conditions = re.search(r'operating_conditions\s*\([^)]*\)\s*\{[^}]*\}', body)
    for line in body.split('\n'):
        stripped = line.strip()
        if stripped.startswith(('lu_table_template', 'cell', 'operating_conditions')):
            if stripped.startswith(('lu_table_template', 'cell')):
                break
            continue
        name = re.split(r'[\s:(]', stripped, 1)[0]
        if name in HEADER_ATTRIBUTES:
            lines.append(stripped)
    if conditions:
        lines.insert(0, re.sub(r'\s+', ' ', conditions.group(0)))
    if not any(line.startswith('time_unit') for line in lines):
        raise SystemExit('handoff_liberty: no time_unit in %s' % path)
    return lines


def number(text):
    return None if text == 'none' else float(text)


def read_measurements(path):
    data = {'cap': {}, 'period': {}, 'check': {}, 'delay': {}, 'tree': {}, 'comb': {}}
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == 'cap' and len(fields) == 3:
                    data['cap'][fields[1]] = float(fields[2])
                elif kind == 'period' and len(fields) == 3:
                    data['period'][fields[1]] = float(fields[2])
                elif kind == 'check' and len(fields) == 9:
                    clock, port = fields[1], fields[2]
                    key = (float(fields[3]), float(fields[4]))
                    data['check'].setdefault((clock, port), {})[key] = [number(value) for value in fields[5:]]
                elif kind == 'delay' and len(fields) == 13:
                    clock, port = fields[1], fields[2]
                    key = (float(fields[3]), float(fields[4]))
                    data['delay'].setdefault((clock, port), {})[key] = [number(value) for value in fields[5:]]
                elif kind == 'comb' and len(fields) == 13:
                    key = (float(fields[3]), float(fields[4]))
                    data['comb'].setdefault((fields[1], fields[2]), {})[key] = [number(value) for value in fields[5:]]
                elif kind == 'tree' and len(fields) == 5:
                    data['tree'].setdefault(fields[1], {})[float(fields[2])] = (number(fields[3]), number(fields[4]))
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit('handoff_liberty: %s line %d is not a measurement: %s' % (path, count, line.rstrip()))
    return data


def axes(table):
    rows = sorted({key[0] for key in table})
    columns = sorted({key[1] for key in table})
    if len(table) != len(rows) * len(columns):
        raise SystemExit('handoff_liberty: a table lacks points')
    return rows, columns


def table_text(name, template, rows, columns, table, index, indent):
    """A Liberty table of one value column of the measurements, or None if no point is timed."""
    values = [[table[(row, column)][index] for column in columns] for row in rows]
    flat = [value for row in values for value in row]
    if all(value is None for value in flat):
        return None
    if any(value is None for value in flat):
        raise SystemExit('handoff_liberty: %s is timed at some table points only' % name)
    pad = ' ' * indent
    body = (',\\\n' + pad + '  ').join('"%s"' % ', '.join('%.3f' % value for value in row) for row in values)
    return '%s%s (%s) {\n%s  values (%s);\n%s}' % (pad, name, template, pad, body, pad)


def fmt_index(values):
    return '"%s"' % ', '.join('%g' % value for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--measurements', required=True)
    parser.add_argument('--netlist', required=True, help='hand-off netlist, for the ports and buses')
    parser.add_argument('--module', default='gaeta_ser')
    parser.add_argument('--library', required=True, help='library name')
    parser.add_argument('--kit-lib', required=True, help='kit library whose units and thresholds the model takes')
    parser.add_argument('--comment', default='')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    ports, order, buses = parse_ports(args.netlist, args.module)
    data = read_measurements(args.measurements)
    clocks = sorted(data['period'])
    if not clocks:
        raise SystemExit('handoff_liberty: no clock in %s' % args.measurements)
    for clock in clocks:
        if clock not in ports:
            raise SystemExit('handoff_liberty: clock %s is no port of %s' % (clock, args.module))

    check_axes = None
    delay_axes = None
    for table in data['check'].values():
        found = axes(table)
        if check_axes not in (None, found):
            raise SystemExit('handoff_liberty: check tables differ in their points')
        check_axes = found
    for table in data['delay'].values():
        found = axes(table)
        if delay_axes not in (None, found):
            raise SystemExit('handoff_liberty: delay tables differ in their points')
        delay_axes = found
    if check_axes is None or delay_axes is None:
        raise SystemExit('handoff_liberty: %s has no check or no delay measurements' % args.measurements)

    # Pin groups
    arcs = 0
    pins = {}
    for name in order:
        direction = ports[name]
        lines = ['direction : %s;' % direction]
        if direction == 'input':
            if name not in data['cap']:
                raise SystemExit('handoff_liberty: no capacitance measured for input %s' % name)
            lines.append('capacitance : %.5f;' % data['cap'][name])
        if name in clocks:
            lines.append('clock : true;')
            tree = data['tree'].get(name)
            if not tree:
                raise SystemExit('handoff_liberty: no clock tree arrival measured for %s' % name)
            slews = sorted(tree)
            for kind, index in (('min_clock_tree_path', 0), ('max_clock_tree_path', 1)):
                values = [tree[slew][index] for slew in slews]
                if any(value is None for value in values):
                    raise SystemExit('handoff_liberty: %s has no register arrival at every clock slew' % name)
                row = '"%s"' % ', '.join('%.3f' % value for value in values)
                lines.append('timing () {\n  timing_type : %s;\n  timing_sense : positive_unate;\n'
                             '  cell_rise (model_tree) {\n    values (%s);\n  }\n'
                             '  cell_fall (model_tree) {\n    values (%s);\n  }\n}' % (kind, row, row))
                arcs += 1
        elif direction == 'input':
            lines.append('max_transition : %g;' % check_axes[1][-1])
            for clock in clocks:
                table = data['check'].get((clock, name))
                if table is None:
                    continue
                for kind, rise, fall in (('setup_rising', 0, 1), ('hold_rising', 2, 3)):
                    rise_text = table_text('rise_constraint', 'model_check', *check_axes, table, rise, 2)
                    fall_text = table_text('fall_constraint', 'model_check', *check_axes, table, fall, 2)
                    # A reset's release is checked on one edge only; its assertion is not clocked.
                    parts = [text for text in (rise_text, fall_text) if text is not None]
                    if not parts:
                        continue
                    lines.append('timing () {\n  related_pin : "%s";\n  timing_type : %s;\n%s\n}'
                                 % (clock, kind, '\n'.join(parts)))
                    arcs += 1
        else:
            lines.append('max_capacitance : %g;' % delay_axes[1][-1])
            for clock in clocks:
                table = data['delay'].get((clock, name))
                if table is None:
                    continue
                for label, delay_rise, delay_fall, slew_rise, slew_fall in (('late', 0, 1, 4, 5), ('early', 2, 3, 6, 7)):
                    # Slews are reported for every clock; a clock that launches nothing to the port gives no delay.
                    if all(point[delay_rise] is None and point[delay_fall] is None for point in table.values()):
                        continue
                    parts = [table_text(kind, 'model_delay', *delay_axes, table, index, 2) for kind, index in
                             (('cell_rise', delay_rise), ('rise_transition', slew_rise), ('cell_fall', delay_fall),
                              ('fall_transition', slew_fall))]
                    if any(part is None for part in parts):
                        raise SystemExit('handoff_liberty: %s %s arc from %s lacks an edge' % (name, label, clock))
                    # The early arc carries an sdf_cond, without which a timer takes the two arcs for one.
                    condition = '  sdf_cond : "1\'b1";\n' if label == 'early' else ''
                    lines.append('timing () {\n  /* %s */\n  related_pin : "%s";\n  timing_type : rising_edge;\n%s%s\n}'
                                 % (label, clock, condition, '\n'.join(parts)))
                    arcs += 1
            for (source, target), table in sorted(data['comb'].items()):
                if target != name:
                    continue
                comb_axes = axes(table)
                for label, delay_rise, delay_fall, slew_rise, slew_fall in (('late', 0, 1, 4, 5), ('early', 2, 3, 6, 7)):
                    parts = [table_text(kind, 'model_comb', *comb_axes, table, index, 2) for kind, index in
                             (('cell_rise', delay_rise), ('rise_transition', slew_rise), ('cell_fall', delay_fall),
                              ('fall_transition', slew_fall))]
                    parts = [part for part in parts if part is not None]
                    if not parts:
                        continue
                    condition = '  sdf_cond : "1\'b1";\n' if label == 'early' else ''
                    lines.append('timing () {\n  /* %s */\n  related_pin : "%s";\n  timing_type : combinational;\n'
                                 '  timing_sense : non_unate;\n%s%s\n}' % (label, source, condition, '\n'.join(parts)))
                    arcs += 1
        pins[name] = lines

    def pin_group(name, indent):
        pad = ' ' * indent
        body = '\n'.join(pad + '  ' + line for block in pins[name] for line in block.split('\n'))
        return '%spin ("%s") {\n%s\n%s}' % (pad, name, body, pad)

    out = ['/* Timing model of %s, generated by scripts/handoff_liberty.py from the static timer\'s' % args.module,
           '   measurements of the routed netlist and SPEF (flow/handoff_model.tcl). %s' % args.comment,
           '   Each output has a late and an early clock-to-output arc; the early one carries sdf_cond "1\'b1".',
           '   All times hold the block\'s derates and no clock uncertainty. */',
           'library (%s) {' % args.library,
           '  delay_model : table_lookup;']
    out.extend('  ' + line for line in kit_header(args.kit_lib))
    out.append('  lu_table_template (model_check) {\n    variable_1 : related_pin_transition;\n'
               '    variable_2 : constrained_pin_transition;\n    index_1 (%s);\n    index_2 (%s);\n  }'
               % (fmt_index(check_axes[0]), fmt_index(check_axes[1])))
    out.append('  lu_table_template (model_delay) {\n    variable_1 : input_net_transition;\n'
               '    variable_2 : total_output_net_capacitance;\n    index_1 (%s);\n    index_2 (%s);\n  }'
               % (fmt_index(delay_axes[0]), fmt_index(delay_axes[1])))
    if data['comb']:
        comb_axes = axes(next(iter(data['comb'].values())))
        out.append('  lu_table_template (model_comb) {\n    variable_1 : input_net_transition;\n'
                   '    variable_2 : total_output_net_capacitance;\n    index_1 (%s);\n    index_2 (%s);\n  }'
                   % (fmt_index(comb_axes[0]), fmt_index(comb_axes[1])))
    tree_slews = sorted(next(iter(data['tree'].values())))
    out.append('  lu_table_template (model_tree) {\n    variable_1 : input_net_transition;\n    index_1 (%s);\n  }'
               % fmt_index(tree_slews))
    for name, bits in buses:
        if bits is None:
            continue
        msb = int(re.search(r'\[(\d+)\]$', bits[0]).group(1))
        lsb = int(re.search(r'\[(\d+)\]$', bits[-1]).group(1))
        out.append('  type (%s_bus) {\n    base_type : array;\n    data_type : bit;\n    bit_width : %d;\n'
                   '    bit_from : %d;\n    bit_to : %d;\n    downto : %s;\n  }'
                   % (name, len(bits), msb, lsb, 'true' if msb >= lsb else 'false'))
    out.append('  cell (%s) {' % args.module)
    out.append('    interface_timing : true;')
    for name, bits in buses:
        if bits is None:
            out.append(pin_group(name, 4))
        else:
            out.append('    bus (%s) {\n      bus_type : %s_bus;\n      direction : %s;' % (name, name, ports[bits[0]]))
            for bit in bits:
                out.append(pin_group(bit, 6))
            out.append('    }')
    out.append('  }')
    out.append('}')
    with open(args.out, 'w') as lib:
        lib.write('\n'.join(out) + '\n')
    print('handoff_liberty: %d pins and %d arcs of %s written to %s' % (len(pins), arcs, args.module, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
