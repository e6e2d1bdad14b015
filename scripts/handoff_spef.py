#!/usr/bin/env python3
"""Turn the block's SPEF into the SPEF of its flattened context, for flat timing of the port paths.

The context (scripts/handoff_context.py) drives each input of the block from a kit buffer and loads
each output with a capturing register, both standing where the port was. In the block's SPEF each
port is a node of its net; here that node becomes the context cell's pin (the buffer's output or the
register's data input), so that the driver or load sits on the routed wire exactly at the pin, and
the port leaves the *PORTS list. Each such node also gets the context's wire load as a grounded
capacitance (--input-load, --output-load, in fF). Clock ports and every other net are copied as they are.

With --nets-of output it writes instead the block's SPEF cut down to the nets of its output ports,
unchanged, which flow/handoff_model.tcl reads again after each change of the output loads.
"""

import argparse
import sys


def read_ports(path):
    """{port: (direction, 'instance:pin', cell)} of the context's port table"""
    ports = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 7:
                continue
            name, direction, _, _, _, _, cell_pin = fields
            instance, pin = cell_pin.rsplit('/', 1)
            ports[name] = (direction, '%s:%s' % (instance, pin))
    if not ports:
        raise SystemExit('handoff_spef: no ports in %s' % path)
    return ports


def cut(args):
    """Header and the nets that carry an output port (a *P entry of direction O), as they are"""
    found = 0
    with open(args.spef) as spef, open(args.out, 'w') as out:
        block = []
        in_nets = False

        def flush(block):
            for line in block:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == '*P' and fields[2] == 'O':
                    out.writelines(block)
                    return 1
            return 0
        for line in spef:
            if line.startswith('*D_NET'):
                in_nets = True
                found += flush(block)
                block = []
            if in_nets:
                block.append(line)
            else:
                out.write(line)
        found += flush(block)
    if not found:
        raise SystemExit('handoff_spef: %s has no output port net' % args.spef)
    print('handoff_spef: the nets of %d output ports of %s written to %s' % (found, args.spef, args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--spef', required=True)
    parser.add_argument('--ports', help='port table of scripts/handoff_context.py')
    parser.add_argument('--design', help='name of the context design')
    parser.add_argument('--driver', default='BUFx2_ASAP7_75t_L')
    parser.add_argument('--register', default='DFFHQNx1_ASAP7_75t_L')
    parser.add_argument('--input-load', type=float, default=0.0, help='wire load at each input, fF')
    parser.add_argument('--output-load', type=float, default=0.0, help='wire load at each output, fF')
    parser.add_argument('--nets-of', choices=('output',), help='only copy the nets of these ports')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if args.nets_of:
        return cut(args)
    if not args.ports or not args.design:
        raise SystemExit('handoff_spef: give --ports and --design')
    ports = read_ports(args.ports)
    node = {name: pin for name, (direction, pin) in ports.items()}
    cap_unit = None
    stitched = set()
    section = 'header'
    out = open(args.out, 'w')
    block = []

    def flush(block):
        """Write one *D_NET block, stitched if its net carries a data port."""
        if not block:
            return
        port = None
        for line in block:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == '*P' and fields[1] in node:
                port = fields[1]
        lines = []
        where = None
        cap_count = 0
        for line in block:
            fields = line.split()
            if fields and fields[0] in ('*CONN', '*CAP', '*RES', '*END'):
                if where == '*CAP' and port is not None:
                    load = args.input_load if ports[port][0] == 'input' else args.output_load
                    lines.append('%d %s %.6g\n' % (cap_count + 1, node[port], load * 1e-15 / cap_unit))
                where = fields[0]
                lines.append(line)
                continue
            if fields and fields[0] == '*D_NET' and port is not None:
                load = args.input_load if ports[port][0] == 'input' else args.output_load
                fields[2] = '%.6g' % (float(fields[2]) + load * 1e-15 / cap_unit)
                lines.append(' '.join(fields) + '\n')
                continue
            if where == '*CONN' and fields and fields[0] == '*P' and fields[1] in node:
                direction = ports[fields[1]][0]
                if direction == 'input':
                    lines.append('*I %s O *D %s\n' % (node[fields[1]], args.driver))
                else:
                    lines.append('*I %s I *D %s\n' % (node[fields[1]], args.register))
                stitched.add(fields[1])
                continue
            if where in ('*CAP', '*RES') and any(field in node for field in fields[1:]):
                fields = [node.get(field, field) if index > 0 else field for index, field in enumerate(fields)]
                line = ' '.join(fields) + '\n'
            if where == '*CAP' and fields:
                cap_count = max(cap_count, int(fields[0]))
            lines.append(line)
        out.writelines(lines)

    with open(args.spef) as spef:
        for line in spef:
            if section == 'header':
                if line.startswith('*DESIGN '):
                    line = '*DESIGN "%s"\n' % args.design
                elif line.startswith('*C_UNIT'):
                    value, unit = line.split()[1:3]
                    cap_unit = float(value) * {'PF': 1e-12, 'FF': 1e-15}[unit.upper()]
                elif line.startswith('*PORTS'):
                    section = 'ports'
                elif line.startswith('*D_NET'):
                    section = 'nets'
            elif section == 'ports':
                if line.startswith('*D_NET'):
                    section = 'nets'
                elif line.split() and line.split()[0] in node:
                    continue
            if section == 'nets':
                if line.startswith('*D_NET') and block:
                    flush(block)
                    block = []
                block.append(line)
                continue
            out.write(line)
        flush(block)
    out.close()
    if cap_unit is None:
        raise SystemExit('handoff_spef: %s gives no *C_UNIT' % args.spef)
    missing = sorted(set(node) - stitched)
    if missing:
        raise SystemExit('handoff_spef: %d ports of the table have no net in %s, such as %s'
                         % (len(missing), args.spef, ' '.join(missing[:5])))
    print('handoff_spef: %d port nodes of %s made context pins in %s' % (len(stitched), args.spef, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
