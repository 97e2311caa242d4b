#!/usr/bin/env python3
"""Hand-off views of one level: present, not empty, and with the same pins in the LEF and every Liberty file."""

import argparse
import os
import re
import sys

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;?'
    r'|(?P<attribute>\w+)\s*:\s*(?P<value>[^;\n]*);?'
    r'|(?P<close>\}))')


def names(args):
    return [name.strip().strip('"') for name in args.split(',') if name.strip()]


def lef_pins(path, cell):
    """Signal pins of the macro with their directions, and its supply pins."""
    pins = {}
    supplies = set()
    macro = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif macro != cell:
                continue
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = None
            elif words[0] == 'END' and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == macro:
                    return pins, supplies
                pin = None
            elif pin and words[0] == 'DIRECTION':
                pins[pin] = words[1].lower()
            elif pin and words[0] == 'USE' and words[1] in ('POWER', 'GROUND'):
                supplies.add(pin)
    return None, None


def liberty_pins(path, cell):
    """Pins of the cell with their directions. A pin in a bus takes the bus's
    direction unless it has its own, and a bus without pin groups stands for
    every bit of its type."""
    with open(path) as file:
        text = re.sub(r'/\*.*?\*/', '', file.read(), flags=re.S)
    bus_types = {}
    stack = []
    pins = {}
    found = False
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f'{path}: cannot read the Liberty text near "{text[position:position + 40].strip()}"')
            break
        position = match.end()
        if match.group('group'):
            stack.append({'kind': match.group('group'), 'names': names(match.group('args')),
                          'attributes': {}, 'pins': []})
        elif match.group('attribute') and stack:
            stack[-1]['attributes'][match.group('attribute')] = match.group('value').strip().strip('"')
        elif match.group('close'):
            if not stack:
                raise ValueError(f'{path}: unbalanced braces')
            group = stack.pop()
            parent = stack[-1] if stack else None
            kind = group['kind']
            attributes = group['attributes']
            if kind == 'type' and group['names']:
                bus_types[group['names'][0]] = attributes
            elif kind == 'pin' and parent:
                for name in group['names']:
                    parent['pins'].append((name, attributes.get('direction')))
            elif kind == 'bus' and parent:
                members = group['pins']
                if not members:
                    bits = bus_types.get(attributes.get('bus_type'), {})
                    if 'bit_from' not in bits or 'bit_to' not in bits:
                        raise ValueError(f'{path}: bus {group["names"]} has no pins and no known type')
                    low, high = sorted((int(bits['bit_from']), int(bits['bit_to'])))
                    members = [(f'{group["names"][0]}[{bit}]', None) for bit in range(low, high + 1)]
                for name, direction in members:
                    parent['pins'].append((name, direction or attributes.get('direction')))
            elif kind == 'cell' and cell in group['names']:
                found = True
                for name, direction in group['pins']:
                    pins[name] = direction
    return pins if found else None


def listed(items, limit=5):
    items = sorted(items)
    text = ', '.join(items[:limit])
    if len(items) > limit:
        text += f' and {len(items) - limit} more'
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cell', required=True, help='the level, named as its LEF macro and Liberty cell')
    parser.add_argument('views', nargs='+', help='every view that the hand-off must hold')
    args = parser.parse_args()
    cell = args.cell
    faults = []

    # Files
    readable = set()
    for view in args.views:
        if not os.path.exists(view):
            faults.append(f'{view} is missing')
        elif os.path.getsize(view) == 0:
            faults.append(f'{view} is empty')
        else:
            readable.add(view)
    lefs = [view for view in args.views if view.endswith('.lef')]
    libraries = [view for view in args.views if view.endswith('.lib')]
    if len(lefs) != 1 or not libraries:
        faults.append(f'expected one LEF and at least one Liberty file, got {len(lefs)} and {len(libraries)}')

    # Pins
    # Supply pins are those that the LEF uses for power or ground, and they
    # are left out of both sides.
    signals = 0
    if len(lefs) == 1 and lefs[0] in readable:
        lef, supplies = lef_pins(lefs[0], cell)
        if lef is None:
            faults.append(f'{lefs[0]} has no macro {cell}')
        else:
            lef = {name: direction for name, direction in lef.items() if name not in supplies}
            signals = len(lef)
            for library in libraries:
                if library not in readable:
                    continue
                try:
                    model = liberty_pins(library, cell)
                except ValueError as error:
                    faults.append(str(error))
                    continue
                if model is None:
                    faults.append(f'{library} has no cell {cell}')
                    continue
                model = {name: direction for name, direction in model.items() if name not in supplies}
                name = os.path.basename(library)
                only_lef = set(lef) - set(model)
                only_model = set(model) - set(lef)
                turned = {pin for pin in set(lef) & set(model) if lef[pin] != model[pin]}
                if only_lef:
                    faults.append(f"{name} lacks {len(only_lef)} of the LEF's pins: {listed(only_lef)}")
                if only_model:
                    faults.append(f'the LEF lacks {len(only_model)} of the pins in {name}: {listed(only_model)}')
                for pin in sorted(turned)[:5]:
                    faults.append(f'pin {pin} is {lef[pin]} in the LEF and {model[pin]} in {name}')
                if len(turned) > 5:
                    faults.append(f'{len(turned) - 5} more pins differ in direction in {name}')

    for fault in faults:
        print(f'handoff: FAIL {cell}: {fault}')
    if faults:
        return 1
    print(f'handoff: {cell}: {len(args.views)} views, {signals} signal pins alike in the LEF and '
          f'{len(libraries)} Liberty files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
