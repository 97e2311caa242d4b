#!/usr/bin/env python3
"""Pin orders of the engine's interfaces, from its DEF, as reStructuredText tables."""

import argparse
import os
import re
import sys

# Interfaces, in the order of the document, by port name
INTERFACES = [
    ('Descriptor port (parser)', re.compile(r'desc_')),
    ('Verdict port (packet buffer)', re.compile(r'verdict_')),
    ('Punt port (slow path)', re.compile(r'punt_')),
    ('Register port (AXI4-Lite)', re.compile(r's_axi_')),
    ('Clocks and resets', re.compile(r'(clk|rst_n|axi_clk|axi_rst_n)$')),
    ('Scan', re.compile(r'scan_')),
]

# Rotation of a pin shape about its placement point, by DEF orientation
ORIENTATIONS = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
}


def points(tokens, start):
    """Coordinate pairs written as ( x y ) from start on, and the index after them."""
    found = []
    index = start
    while index + 3 < len(tokens) and tokens[index] == '(' and tokens[index + 3] == ')':
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


def read_pin(statement):
    """Name, use and shapes of one statement of the PINS section. A shape is
    (layer, x1, y1, x2, y2) in database units, placed."""
    tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    name = tokens[1].replace('\\', '')
    use = 'SIGNAL'
    ports = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == 'USE':
            use = tokens[index + 1]
        elif token == 'PORT':
            ports.append({'shapes': [], 'origin': None})
        elif token in ('LAYER', 'POLYGON'):
            if not ports:
                ports.append({'shapes': [], 'origin': None})
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                index += 2
            corners, index = points(tokens, index)
            ports[-1]['shapes'].append((layer, corners))
            continue
        elif token in ('FIXED', 'PLACED', 'COVER'):
            if not ports:
                ports.append({'shapes': [], 'origin': None})
            origin, after = points(tokens, index + 1)
            ports[-1]['origin'] = (origin[0], tokens[after])
            index = after + 1
            continue
        index += 1

    shapes = []
    for port in ports:
        if port['origin'] is None:
            continue
        (origin_x, origin_y), orientation = port['origin']
        turn = ORIENTATIONS[orientation]
        for layer, corners in port['shapes']:
            turned = [turn(x, y) for x, y in corners]
            xs = [origin_x + x for x, _ in turned]
            ys = [origin_y + y for _, y in turned]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, use, shapes


def read_def(path):
    """Die box, notch box (or None), distance units and the pins of a DEF."""
    die = None
    units = None
    notch = None
    pins = []
    section = None
    statement = ''
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    units = int(words[3])
                elif words[0] == 'DIEAREA':
                    corners, _ = points(line.replace('(', ' ( ').replace(')', ' ) ').split(), 1)
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ('PINS', 'BLOCKAGES'):
                    section = words[0]
                elif words[0] in ('SPECIALNETS', 'NETS') and pins:
                    break
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += ' ' + line.strip()
            if not statement.rstrip().endswith(';'):
                continue
            if section == 'PINS':
                pins.append(read_pin(statement.strip()))
            else:
                # The notch is the placement blockage in the die's north-east corner
                tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
                if 'PLACEMENT' in tokens and 'RECT' in tokens:
                    corners, _ = points(tokens, tokens.index('RECT') + 1)
                    box = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                    if die and box[2] == die[2] and box[3] == die[3]:
                        notch = box
            statement = ''
    return die, notch, units, pins


def edge_of(shape, die, notch):
    """Edge of the outline that a pin shape stands on, and its position along it."""
    _, x1, y1, x2, y2 = shape
    middle_x = (x1 + x2) / 2
    middle_y = (y1 + y2) / 2
    if x1 == die[0]:
        return 'west', middle_y
    if x2 == die[2]:
        return 'east', middle_y
    if y1 == die[1]:
        return 'south', middle_x
    if y2 == die[3]:
        return 'north', middle_x
    if notch and y2 == notch[1] and notch[0] <= middle_x <= notch[2]:
        return 'notch south', middle_x
    if notch and x2 == notch[0] and notch[1] <= middle_y <= notch[3]:
        return 'notch west', middle_y
    return None, None


def table(rows):
    header = ('pin', 'edge', 'layer', 'x (um)', 'y (um)', 'order')
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the engine')
    parser.add_argument('--out', required=True, help='reStructuredText file to write')
    args = parser.parse_args()

    die, notch, units, pins = read_def(args.def_file)
    faults = []
    if die is None or units is None or not pins:
        faults.append(f'{args.def_file} has no die area, units or pins')

    # Every signal port has a pin on an edge and belongs to an interface
    placed = []
    for name, use, shapes in pins:
        if use in ('POWER', 'GROUND'):
            continue
        interface = next((title for title, pattern in INTERFACES if pattern.match(name)), None)
        if not shapes:
            faults.append(f'port {name} has no pin')
            continue
        if interface is None:
            faults.append(f'port {name} belongs to no interface')
        for shape in shapes:
            edge, along = edge_of(shape, die, notch)
            if edge is None:
                faults.append(f'pin {name} on {shape[0]} is on no edge of the outline')
                continue
            low, high = (shape[1], shape[3]) if edge.endswith(('south', 'north')) else (shape[2], shape[4])
            placed.append({'name': name, 'interface': interface, 'edge': edge, 'layer': shape[0],
                           'along': along, 'low': low, 'high': high,
                           'x': (shape[1] + shape[3]) / 2 / units, 'y': (shape[2] + shape[4]) / 2 / units})

    # No two pins on one track of a layer and an edge
    groups = {}
    for pin in placed:
        groups.setdefault((pin['edge'], pin['layer']), []).append(pin)
    for (edge, layer), group in sorted(groups.items()):
        group.sort(key=lambda pin: (pin['low'], pin['high']))
        for before, after in zip(group, group[1:]):
            if after['low'] < before['high']:
                axis = 'x' if edge.endswith(('south', 'north')) else 'y'
                if after['along'] == before['along']:
                    where = f'share the {layer} track at {axis} {after["along"] / units:.3f} um'
                else:
                    where = (f'overlap on {layer} at {axis} {before["along"] / units:.3f} and '
                             f'{after["along"] / units:.3f} um')
                faults.append(f'pins {before["name"]} and {after["name"]} {where} on the {edge} edge')

    for fault in faults:
        print(f'pin orders: FAIL {fault}')
    if faults:
        return 1

    # Order along each edge, from its west or south end
    edges = {}
    for pin in placed:
        edges.setdefault(pin['edge'], []).append(pin)
    for group in edges.values():
        group.sort(key=lambda pin: (pin['along'], pin['layer']))
        for order, pin in enumerate(group, 1):
            pin['order'] = order

    lines = [f'.. Written by flow/adf_engine/pin_orders.py from {os.path.basename(args.def_file)}', '',
             'Engine pin orders', '=================', '',
             'Positions are pin centres in um from the south-west corner of the die. The order',
             'counts every signal pin on an edge from 1, from the west end of a south edge and',
             'from the south end of a west edge.', '']
    for title, _ in INTERFACES:
        rows = [(pin['name'], pin['edge'], pin['layer'], f'{pin["x"]:.3f}', f'{pin["y"]:.3f}', pin['order'])
                for pin in sorted(placed, key=lambda pin: (pin['edge'], pin['order']))
                if pin['interface'] == title]
        if not rows:
            continue
        lines += [title, '-' * len(title), ''] + table(rows) + ['']
    with open(args.out, 'w') as file:
        file.write('\n'.join(lines))

    counts = ', '.join(f'{len(group)} on the {edge} edge' for edge, group in sorted(edges.items()))
    print(f'pin orders: {len(placed)} signal pins, {counts}, in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
