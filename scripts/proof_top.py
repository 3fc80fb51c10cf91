#!/usr/bin/env python3
"""Writes a top that holds a few units of the block, for an equivalence proof on a cut of the design.

A port that one unit drives and another reads under the same name and width is joined, as rdo_top
joins them. Every other port becomes a port of the cut, so a proof on the cut holds in any surroundings.
"""
import argparse
import os
import re
import sys

PORT = re.compile(r'^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(?://.*)?$')
PARAM = re.compile(r'^\s*parameter\s+(\w+)\s*=\s*([^,)\s]+)')


def read_module(path, name):
    if not os.path.exists(path):
        sys.exit('proof_top: no file %s' % path)
    text = open(path).read()
    start = text.find('module %s' % name)
    if start < 0:
        sys.exit('proof_top: no module %s in %s' % (name, path))
    header = text[start:text.index(');', start)]
    params = {}
    ports = []
    for line in header.splitlines():
        match = PARAM.match(line)
        if match:
            params[match.group(1)] = match.group(2)
            continue
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2), match.group(3)))
    if not ports:
        sys.exit('proof_top: no port of %s read from %s' % (name, path))
    return params, ports


def width(rng, params):
    if not rng:
        return 1
    high, low = rng[1:-1].split(':')
    try:
        values = {key: int(value) for key, value in params.items()}
        return eval(high, {}, values) - eval(low, {}, values) + 1
    except Exception as error:
        sys.exit('proof_top: range %s not read: %s' % (rng, error))


def read_units(specs, rtl):
    units = []
    for spec in specs:
        fields = spec.split(':')
        if len(fields) < 2:
            sys.exit('proof_top: unit %s is not INSTANCE:MODULE' % spec)
        instance, module = fields[:2]
        params, ports = read_module(os.path.join(rtl, module + '.v'), module)
        given = {}
        for item in filter(None, (fields[2] if len(fields) > 2 else '').split(',')):
            key, value = item.split('=')
            if key not in params:
                sys.exit('proof_top: %s has no parameter %s' % (module, key))
            given[key] = value
        params.update(given)
        sized = [(direction, width(rng, params), port) for direction, rng, port in ports]
        units.append((instance, module, given, sized))
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--rtl', required=True, help='folder of the RTL, one file a module')
    parser.add_argument('--unit', action='append', required=True, help='INSTANCE:MODULE[:PARAM=VALUE,...]')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()
    units = read_units(args.unit, args.rtl)

    # drivers and readers of each port name
    drivers = {}
    readers = {}
    for instance, _, _, ports in units:
        for direction, bits, port in ports:
            side = drivers if direction == 'output' else readers
            side.setdefault(port, []).append(bits)

    def joined(port):
        driven = drivers.get(port, [])
        return len(driven) == 1 and all(bits == driven[0] for bits in readers.get(port, []))

    def shared_input(port):
        return port not in drivers and len(set(readers[port])) == 1

    ports = []
    wires = []
    connections = {}
    for instance, _, _, unit_ports in units:
        for direction, bits, port in unit_ports:
            rng = '[%d:0] ' % (bits - 1) if bits > 1 else ''
            if port in readers and port in drivers and joined(port):
                net = port
                if direction == 'output':
                    wires.append('    wire %s%s;' % (rng, net))
            elif direction == 'input' and shared_input(port):
                net = port
                if ('input', rng, net) not in ports:
                    ports.append(('input', rng, net))
            else:
                named_twice = len(drivers.get(port, [])) + len(readers.get(port, [])) > 1
                net = '%s_%s' % (instance, port) if named_twice else port
                ports.append((direction, rng, net))
            connections.setdefault(instance, []).append('        .%s(%s)' % (port, net))

    lines = ['// Cut of rdo_top for an equivalence proof, written by scripts/proof_top.py', '']
    lines.append('module %s (' % args.name)
    lines.append(',\n'.join('    %s wire %s%s' % port for port in ports))
    lines.append(');')
    lines.append('')
    lines.extend(wires)
    for instance, module, given, _ in units:
        lines.append('')
        settings = ' #(%s)' % ', '.join('.%s(%s)' % item for item in given.items()) if given else ''
        lines.append('    %s%s %s (' % (module, settings, instance))
        lines.append(',\n'.join(connections[instance]))
        lines.append('    );')
    lines.append('')
    lines.append('endmodule')
    with open(args.output, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('proof_top: %s holds %s, with %d joined nets and %d ports' %
          (args.name, ', '.join(unit[0] for unit in units), len(wires), len(ports)))


if __name__ == '__main__':
    main()
