#!/usr/bin/env python3
"""Nets whose extracted parasitics do not join all of their pins.

Reads a SPEF written by the flow's extraction and, for each *D_NET, joins
the nodes of its *RES section; a net with two or more *CONN pins that do
not all fall in one resistive component (or that has no *RES section at
all) is open in the layout as extracted. Prints one line per open net
("open NET pins P components C") and a summary line, and exits 1 when a
net is open, 0 when none is, and 2 when the file can't be read or a
section can't be parsed.

    spef_opens.py FILE.spef [--nets-out FILE]

--nets-out writes the open nets' names, one a line, for the flow's
reroute of them (flow/ptw_top/trunk_reroute.tcl).
"""
import argparse
import sys


def parse(path):
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map' and line.startswith('*') and not line.startswith('*D_NET') \
                    and not line.startswith('*PORTS') and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = name
                continue
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f'line {number}: *D_NET without name and capacitance')
                net = {'name': fields[1], 'pins': [], 'edges': []}
                nets.append(net)
                section = 'net'
                continue
            if net is None:
                continue
            if line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
                net = None
            elif section == 'conn' and line[:2] in ('*I', '*P'):
                net['pins'].append(line.split()[1])
            elif section == 'res':
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f'line {number}: resistor line with {len(fields)} fields: {line[:80]}')
                net['edges'].append((fields[1], fields[2]))
    return names, nets


def components(pins, edges):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        parent[find(first)] = find(second)
    return len({find(pin) for pin in pins})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('spef')
    parser.add_argument('--nets-out')
    args = parser.parse_args()
    try:
        names, nets = parse(args.spef)
    except (OSError, ValueError) as error:
        print(f'spef_opens: {args.spef}: {error}', file=sys.stderr)
        return 2
    if not nets:
        print(f'spef_opens: {args.spef}: no *D_NET section', file=sys.stderr)
        return 2
    opens = []
    for net in nets:
        if len(net['pins']) < 2:
            continue
        count = components(net['pins'], net['edges'])
        if count > 1 or not net['edges']:
            name = names.get(net['name'], net['name'])
            opens.append(name)
            print(f'open {name} pins {len(net["pins"])} components {count}')
    print(f'{len(opens)} of {len(nets)} extracted nets open')
    if args.nets_out:
        with open(args.nets_out, 'w') as handle:
            handle.write(''.join(f'{name}\n' for name in opens))
    return 1 if opens else 0


if __name__ == '__main__':
    sys.exit(main())
